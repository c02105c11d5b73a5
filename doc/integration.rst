Palencia-NLC integration
========================

``nlc`` is a hard macro on an L-shaped outline, built flat in ASAP7 with about 59,900 placed cells and six ``fakeram_256x64`` SRAMs. The receiver places four instances, one per fiber port. Each notch is left to that port's channelizer input buffer, which takes the corrected samples from the notch edge.

The hand-off is layout 2: the whole flow run on the frozen RTL with the patches of ECO 1, ECO 2 and ECO 3, so ``cfg_in_tready`` and ``cfg_out_tvalid`` each come from one flop, each SRAM's clock passes a clock gate of its own, and a request behind a deferred ``SWAP_NOW`` waits for its swap, with the cycle behaviour that the interface specification gives (Configuration stream, Resets, SRAM clocks, Where requests meet). Figures on this page come from run 14's database of layout 2, release 1.4 (runs/layout2.rst) unless a figure names another run. Layout 2 keeps release 1.0's outline, pins and power grid, which were read from run 3's final database.

Outline
-------

The outline is the bounding box less its northeast quarter. Nothing of the block is placed or routed in the notch, which belongs to the chip.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bounding box
     - 179.28 × 179.28 um (32,141.3 um²)
   * - notch
     - x ≥ 89.64 um and y ≥ 89.64 um
   * - outline, counterclockwise
     - (0, 0), (179.28, 0), (179.28, 89.64), (89.64, 89.64), (89.64, 179.28), (0, 179.28)
   * - area of the L
     - 24,106 um²
   * - core inset
     - 1.08 um on every edge, notch edges included
   * - rows
     - 656 rows of 0.27 um on the ``asap7sc7p5t`` site (0.054 um wide), the first at y = 1.08 um
   * - layers used
     - signals M2 to M7, supply up to M9

The box is 664 rows high and 3,320 sites wide, and both notch edges fall on row and site boundaries (332 rows, 1,660 sites).

Orientation
-----------

Only the four orientations that keep the rows horizontal are candidates. A quarter turn (R90, R270, MXR90, MYR90) stands the rows and their M1 and M2 rails upright, puts the west pins on vertical M4 stubs and the other pins on horizontal M3 stubs, against the kit's preferred directions, and turns the M9 supply pins horizontal. A chip M9 strap running over them would then cross pins of the other net on the same layer and short VDD to VSS.

The rows themselves allow both mirrors. The first row is R0 with VSS at its foot, and there are 656 rows, an even number, so the last row is MX with VSS on top. A copy flipped in y therefore still has VSS at both ends, and its rows stay in phase with the chip's VSS and VDD alternation when its origin sits on an even row. The block's rails stop 1.08 um inside its edge and do not touch the chip's.

The M9 pins decide between the mirrors. In R0 each VDD strap lies 3.2 um east of its VSS strap. MX keeps all x positions, and one chip mesh feeds R0 and MX copies alike. MY and R180 reverse the order, and a mesh that lands on an R0 copy would put VDD straps on VSS pins. We therefore use R0 and MX only.

.. list-table::
   :header-rows: 1

   * - orientation
     - notch
     - sample inputs
     - sample outputs
     - configuration and scan pins
     - use
   * - R0 (N)
     - northeast
     - west edge, y 8.0 to 36.0 um
     - notch edge, facing north
     - south edge
     - yes
   * - MX (FS)
     - southeast
     - west edge, y 143.3 to 171.3 um
     - notch edge, facing south
     - north edge
     - yes
   * - MY (FN)
     - northwest
     - east edge, y 8.0 to 36.0 um
     - notch edge, facing north
     - south edge, x 114.3 to 159.3 um
     - only with a separate M9 pattern
   * - R180 (S)
     - southwest
     - east edge, y 143.3 to 171.3 um
     - notch edge, facing south
     - north edge, x 114.3 to 159.3 um
     - only with a separate M9 pattern

The signal pins sit on the platform's tracks (M3 at x = 0.009 + 0.036\ *k*, M4 at y = 0.012 + 0.048\ *k*), and a mirror moves them half a pitch unless the origin moves with it. On a chip whose tracks are the platform's, counted from the chip origin, and whose rows start on a multiple of 0.54 um, the block's origin goes here:

.. list-table::
   :header-rows: 1

   * - orientation
     - x of the origin (um)
     - y of the origin (um)
   * - R0
     - 0.108\ *k*
     - 2.16\ *k*
   * - MX
     - 0.108\ *k*
     - 1.08 + 2.16\ *k*

The LEF abstract has no ``SYMMETRY`` statement. A chip flow that enforces LEF symmetry needs ``SYMMETRY X`` added before it will place MX copies.

Pins
----

Each signal pin is a stub 0.5 um long on the outline. West pins are M4 (0.024 um wide) from x = 0, south pins are M3 (0.018 um wide) from y = 0, and the output pins are M3 ending on the notch's inner horizontal edge at y = 89.64 um. Positions are pin centres in R0. Bus bits rise with the coordinate from bit 0.

Budgets are counted from the mean clock arrival over the registers of that clock. "Outside" is the chip's share of the period and "inside" the block's, after 27 ps of setup uncertainty. Inputs are timed as driven by a ``BUFx2_ASAP7_75t_R`` and outputs into 5 fF, and the clocked ports have a hold budget of 0 outside.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - edge and layer
     - centre (um)
     - clock
     - outside
     - inside
   * - ``in_valid``
     - in
     - west, M4
     - y 8.028
     - core_clk
     - 355 ps
     - 506 ps
   * - ``in_pilot``
     - in
     - west, M4
     - y 9.084
     - core_clk
     - 355 ps
     - 506 ps
   * - ``in_data[11:0]``
     - in
     - west, M4
     - y 10.092 to 21.468
     - core_clk
     - 355 ps
     - 506 ps
   * - ``core_clk``
     - in
     - west, M4
     - y 22.524
     -
     -
     -
   * - ``core_rst_n``
     - in
     - west, M4
     - y 23.532
     - asynchronous
     - none
     - 888 ps to the synchronizer
   * - ``in_data[23:12]``
     - in
     - west, M4
     - y 24.588 to 35.964
     - core_clk
     - 355 ps
     - 506 ps
   * - ``out_valid``
     - out
     - notch, M3
     - x 107.577
     - core_clk
     - 355 ps
     - 506 ps
   * - ``out_pilot``
     - out
     - notch, M3
     - x 109.377
     - core_clk
     - 355 ps
     - 506 ps
   * - ``out_data[23:0]``
     - out
     - notch, M3
     - x 111.177 to 152.361
     - core_clk
     - 355 ps
     - 506 ps
   * - ``cfg_in_tvalid``, ``cfg_in_tlast``
     - in
     - south, M3
     - x 20.025, 20.457
     - fabric_clk
     - 2.0 ns
     - 1.97 ns
   * - ``cfg_in_tready``
     - out
     - south, M3
     - x 20.889
     - fabric_clk
     - 2.0 ns
     - 1.97 ns
   * - ``cfg_in_tdata[31:0]``
     - in
     - south, M3
     - x 21.321 to 34.713
     - fabric_clk
     - 2.0 ns
     - 1.97 ns
   * - ``fabric_clk``
     - in
     - south, M3
     - x 35.145
     -
     -
     -
   * - ``fabric_rst_n``
     - in
     - south, M3
     - x 35.577
     - asynchronous
     - none
     - 888 ps to the synchronizer
   * - ``cfg_out_tdata[31:0]``
     - out
     - south, M3
     - x 36.009 to 49.437
     - fabric_clk
     - 2.0 ns
     - 1.97 ns
   * - ``cfg_out_tvalid``, ``cfg_out_tlast``
     - out
     - south, M3
     - x 49.869, 50.301
     - fabric_clk
     - 2.0 ns
     - 1.97 ns
   * - ``cfg_out_tready``
     - in
     - south, M3
     - x 50.733
     - fabric_clk
     - 2.0 ns
     - 1.97 ns
   * - ``scan_en``
     - in
     - south, M3
     - x 51.165
     - static
     - none
     - none
   * - ``scan_in[15:0]``
     - in
     - south, M3
     - x 51.597 to 58.077
     - [14:0] core_clk, [15] fabric_clk
     - 4.0 ns in shift
     - 5.97 ns in shift
   * - ``scan_out[15:0]``
     - out
     - south, M3
     - x 58.509 to 64.989
     - [14:0] core_clk, [15] fabric_clk
     - 4.0 ns in shift
     - 5.97 ns in shift

The behaviour of each port is in the interface specification (Ports). All budgets were met in run 14's slack check at SS, TT and FF, with 5% OCV inside the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - mean arrival at SS, TT, FF (run 14)
   * - ``core_clk``
     - 888.8 ps (1.125 GHz)
     - 322.6, 231.5, 183.3 ps
   * - ``fabric_clk``
     - 4.0 ns (250 MHz)
     - 171.7, 123.2, 96.5 ps

The two clocks are asynchronous. All crossings are inside the block, through Gray-pointer FIFOs and two-flop synchronizers, and the chip needs no phase or frequency relation between the clocks. In scan shift both run at 10 ns. Because the port budgets start at the mean arrival, the chip's clock tree should treat each clock pin as a sink with the insertion delay above. The boundary SDC among the views restates the budgets from the clock pins for each corner. At SS in run 14, for example, sample inputs may arrive up to 706.8 ps after the ``core_clk`` edge at the pin (355 ps after the reference register's late arrival of 351.8 ps).

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous at the pins. Each enters a three-flop synchronizer in its own domain. A reset then takes effect and ends on the block's clock edges, and both clocks must run while it is held. The rules, from the interface specification (Resets), are these:

* Both resets must be asserted at power-up. The flops of the reset handshake have no reset of their own and settle from the held resets and the other side's acknowledge.
* A reset lasts at least 64 ns (16 fabric cycles), alone or together with the other.
* After a reset ends, it stays released for at least 64 ns before it is asserted again.

The block orders the release itself. When ``core_rst_n`` rises, the core logic leaves reset first, the core halves of the configuration FIFOs reopen when the fabric side drops its acknowledge, and only then does the fabric side accept beats. ``cfg_in_tready`` stays low until both sides are out of reset, and rises within 40 fabric cycles after either reset ends. At power-up the bench releases both resets at the same instant, and the chip should do the same, because a staggered release at power-up was not simulated. The derivation of the 64 ns is in the plan (Clocks and resets).

Power pins and grid
-------------------

The block's mesh runs on M8 (horizontal) and M9 (vertical), with 1.6 um straps, 1.6 um spacing and a 21.6 um pitch. Only the M9 straps are pins, and M9 carries nothing else of the block.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - centres x (um)
     - extent y (um)
   * - VSS
     - 9
     - 5.08 + 21.6\ *k*, *k* = 0 to 8
     - 1.071 to 178.68 for *k* ≤ 3, 1.071 to 88.64 for *k* ≥ 4
   * - VDD
     - 8
     - 8.28 + 21.6\ *k*, *k* = 0 to 7
     - 1.071 to 178.209 for *k* ≤ 3, 1.071 to 88.64 for *k* ≥ 4

The chip grid must reach all 17 straps. The simplest hookup is a chip M9 mesh of the same width, spacing and pitch, offset so that each chip strap lies on the block's strap of the same net, which in R0 and MX means an origin x equal to the chip's VSS strap centre less 5.08 um, modulo 21.6 um. M8 inside the L holds the block's straps, which the abstract shows as obstructions 4.8 um tall at y = 4.28 + 21.6\ *k* (a VSS and VDD pair each) and one strap at y = 177.08 um in the west arm. Chip M8 straps may cross the L only in the 16.8 um gaps between them, at the kit's M8 spacing, and can drop vias onto the chip's M9 straps there. Over the notch only the chip's grid runs.

Static drop
-----------

Sign-off's static analysis of run 14 fed each net over all of its M9 pin shapes as ideal sources, at 53.6 mW and 0.63 V at SS. The result is an estimate. 30.8 mW of that power is the SRAMs' typical model plus the assumed 5 mW per SRAM, and both worst points are at SRAMs in the column beside the notch.

.. list-table::
   :header-rows: 1

   * - net
     - drop (run 14)
     - worst point (run 14)
     - share of the 3% limit
     - left for the chip
   * - VDD
     - 1.23% (7.7 mV)
     - ``ref_b`` at (80.2, 157.3) um
     - 41%
     - 1.77% (11.2 mV)
   * - VSS
     - 1.30% (8.2 mV)
     - ``cap1_a`` at (80.2, 114.0) um
     - 43%
     - 1.70% (10.7 mV)

The specification's limit is 3% of the supply per rail. The chip's grid from its bumps to the M9 pins must stay within what is left, at about 85 mA per instance at full load at SS. The block's figure holds only if each strap is fed along its length, as a coincident chip M9 strap does. Fewer or shorter contacts will raise it.

Power
-----

Full load is the bench's sustained workload, two samples a cycle with the estimator on every window. Partial load runs the same samples with order 3 off and the estimator on one pilot window in eight. Idle has both clocks running, no samples and status reads only.

.. list-table::
   :header-rows: 1

   * - mode
     - standard cells, SS
     - total, SS
     - total by SRAM access rate, SS
     - standard cells, TT
     - total, TT
     - total by SRAM access rate, TT
   * - idle
     - 2.81 mW
     - 33.6 mW
     - 3.6 mW
     - 2.28 mW
     - 33.1 mW
     - 3.1 mW
   * - partial load, order 3 off
     - 11.54 mW
     - 42.3 mW
     - 12.4 mW
     - 13.26 mW
     - 44.0 mW
     - 14.1 mW
   * - full load
     - 22.49 mW
     - 53.3 mW
     - 23.4 mW
     - 26.91 mW
     - 57.7 mW
     - 27.9 mW

The figures come from run 14's database of layout 2, read by the power check with its SRAM access count (``make power-ratio``), on the final netlist with extracted parasitics, at SS and, for information, at TT. Every total is an estimate. Sign-off judges power at SS only, and its simulation of the full load in run 14 reads 53.6 mW. That is the figure the drop analysis uses. Four instances at full load draw about 214 mW at SS.

In the plain totals the six SRAMs add 30.8 mW in all three modes and at both corners. 0.77 to 0.84 mW of it is the kit's typical Liberty model, since each SRAM's clock gate lets an edge through only when the SRAM is enabled, and 30 mW is the specification's assumption of 5 mW per SRAM at one access a cycle, which sign-off adds on top of the model. The totals by access rate scale each SRAM's 5 mW by its accesses per ``core_clk`` cycle in the bench's window (cycles with ``ce_in`` high at the clock edge). The bench enables each SRAM on at most 0.58% of cycles at full load, 0.12% at partial load and never in idle, so the SRAMs come to 0.94 mW at full load, 0.81 mW at partial load and 0.77 mW in idle. Power by mode (section "SRAM accesses") gives the rate of each SRAM. Idle and partial load draw 12.5% and 51.3% of the full-load standard-cell power at SS, against the specification's 15% and 60%.

Scan
----

Scan is mux-D with the kit's ``SDFH`` flops, 7,714 of them in 16 chains (7,711 in release 1.0; ECO 1's patch adds three to chain 15). ``scan_en`` is 0 in functional operation, and the chip must hold it there. In test the tester switches ``scan_en`` only while both clocks are stopped or between bursts, and holds it constant through each capture. The block times only the buffer tree of ``scan_en``, with no budget outside. While ``scan_en`` is 1 all clock gates pass the clock. Shift runs at 10 ns on both clocks, and loading the longest chain takes 492 shift cycles (4.92 us).

Chains 0 to 14 are clocked by ``core_clk`` and chain 15 by ``fabric_clk``. An ``SDFH`` has only the inverted output ``QN``, so the bit shifted in at ``scan_in`` is stored true and inverted in turn along a chain. In run 14 only buffers sit between the flops, and a chain gives its ``scan_in`` bit at ``scan_out`` inverted exactly when it holds an odd number of flops. The table below is written by ``make scan-order`` from the final netlist of layout 2 in run 14.

.. include:: scan_chains.rst

The flow reorders the flops within each chain after the clock tree. Pattern generation takes the order and polarity of the chains from the per-flop table that ``make scan-order`` writes from the final netlist of the database that is taped out (``scan_chains.tsv`` in ``build/own/layout2/scan_order``, next to the table above). For layout 2 that is run 14's table, kept in the repository as ``doc/scan_chains.tsv``. It has one line per flop in shift order, with position 1 next to ``scan_in``. Each line gives the flop's instance name, its clock as traced through the clock tree, and the polarity of the bit that the flop stores relative to the bit shifted in at ``scan_in``, counting each ``SDFH`` and inverter passed on the way. The flop's own ``QN`` shows the opposite value. For example, the first bit shifted into chain 0 sits at position 492 after 492 shift cycles and is stored inverted, since 491 flops lie before it. The target stops with ``scan_order: FAIL`` if a chain is broken, starts at another port, passes a flop twice, or passes a cell other than a buffer or an inverter, or if a flop is left out of every chain or sits on the other clock.

The scan ports keep their hold checks in functional mode. Each chain now starts at its earliest clock leaf, so that ``scan_in`` meets early flops, and the whole block's worst hold slack in run 14 is +30.3 ps at SS and +10.3 ps at FF. The chip must not launch ``scan_in`` earlier than the block's mean clock arrival.

Views
-----

``make views`` writes the hand-off views from the final database into ``build/views``, and ``make view-check`` reads them back. Both targets are described in the README, and their method and results in Hand-off views. The views and the figures below come from run 14's database of layout 2, with a setup and a hold model for each corner.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - GDS, with the SRAMs as the kit's abstract cells
     - ``gds/nlc.gds``
   * - LEF abstract of the L
     - ``lef/nlc.lef``
   * - Liberty models at SS, TT and FF, for setup
     - ``lib/nlc_SS.lib``, ``nlc_TT.lib``, ``nlc_FF.lib``
   * - Liberty models at SS, TT and FF, for hold
     - ``lib/nlc_SS_hold.lib``, ``nlc_TT_hold.lib``, ``nlc_FF_hold.lib``
   * - netlists, without and with physical-only cells
     - ``verilog/nlc.v``, ``verilog/nlc_physical.v``
   * - SPEF per corner
     - ``spef/nlc_SS.spef`` and so on
   * - SDC per mode and corner, full and boundary
     - ``sdc/nlc_func_SS.sdc``, ``sdc/nlc_func_SS_boundary.sdc`` and so on

The abstract blocks M1 to M7 over the L as a polygon, keeps the block's M8 straps as obstructions, carries only VDD and VSS on M9, and gives the L to placers as an ``OVERLAP`` polygon. With the kit's technology LEF, OpenROAD reports ``ODB-0176`` and skips that shape, and a chip flow in OpenROAD must not rely on it to open the notch. The Liberty models are made by ``write_timing_model`` from the functional SDC with the clock tree propagated and ``scan_en`` left free, which gives ``scan_en`` setup and hold checks in the models. The models carry no derates. The boundary SDC keeps only what names ports and clocks, and is what the chip applies at the macro. ASAP7 has one set of RC rules, and the three SPEF files are the same extraction.

Each corner has two models of the cell ``nlc``, and the chip must read both. ``write_timing_model`` builds every clock-to-output table on the late arrival, so ``nlc_SS.lib`` is right for setup and reads hold too well at the outputs. ``nlc_SS_hold.lib`` is the same library (named ``nlc_SS_hold``) with each clock-to-output table moved to the early arrival of its port and edge. The setup and hold checks at the inputs are the same in both files. In OpenSTA, for example, the SS models are read as follows:

.. code-block:: tcl

   read_liberty -max nlc_SS.lib
   read_liberty -min nlc_SS_hold.lib

A tool that takes one library per analysis should time hold on the hold model. Note that the hold model counts the chip's output load once, while the setup model counts 5 fF of it twice (see below).

The view check of run 14 passed the LEF (159 signal pins against the floorplan) and both netlists (59,953 and 145,010 instances). The timing comparison reads both models and compares each port with the flat block in functional mode. Setup must agree within 10 ps. The model may read hold at most 10 ps better than the flat block, because the chip closes hold on it, and at most 45 ps worse. Setup and hold stay inside those bounds at every port and corner:

.. list-table::
   :header-rows: 1

   * - model minus flat
     - SS
     - TT
     - FF
   * - setup, largest difference
     - −5.97 ps (``out_pilot``)
     - −9.10 ps (``out_pilot``)
     - −8.93 ps (``out_data[12]``)
   * - hold, largest, model better
     - +8.14 ps (``cfg_in_tdata[27]``)
     - +4.40 ps (``cfg_in_tdata[27]``)
     - +3.51 ps (``out_valid``)
   * - hold, smallest, model worse
     - −7.26 ps (``out_valid``)
     - −4.09 ps (``cfg_in_tready``)
     - −3.91 ps (``scan_in[10]``)

The models read setup at the sample outputs up to 9 ps worse than the flat block, on the safe side. Part is the SDC's 5 fF output load, which the models' arcs carry and the chip's SDC adds again; the rest is the clock port's 17 fF of wire to the tree's root buffer, which a model can give only as a lumped pin capacitance (runs/eco1.rst, Views: setup at the sample outputs).

Not checked or estimated
------------------------

* The SRAMs have only the kit's typical model. They are timed from it at all corners with a 10% derate in place of 5%, and their power is that model plus 5 mW each, or plus 5 mW times the access rate. The power and drop figures on this page are estimates for that reason.
* Glitch power is not counted, because the activity comes from simulation without cell delays.
* ASAP7 has no LVS deck. LVS in run 14 traced the GDS to the cells' pins and found no open or short, with the SRAMs as black boxes with their LEF pins.
* DRC used the kit's deck on 65 of the die's 324 windows in run 14, with the SRAMs as black boxes. It found no violation there, and 60,083 markers in 16 rules that stock blocks also break were not judged.
* The hold models keep the transition tables of the setup models, which come from the late analysis. The view check cannot compare them, because nothing follows the port in its wrapper.
* A global derate applied at the top scales the model's clock-to-output arcs but not its setup and hold checks. Inputs then read 10 to 20 ps better in a derated wrapper than in the derated flat block at SS.
* No flat timing of the chip with four instances was run, and the models were not loaded into a full-chip tool. Shift mode was not compared through the models, and the GDS copy among the views was not read back.
* Shift power was not measured.
