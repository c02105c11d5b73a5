Hand-off views
==============

``make views`` writes the views that the receiver chip needs to place the ``nlc`` macro four times, and ``make view-check`` reads them back. Both were run on the final database of run 3 (commit ``f778034``, runs/first_signoff.rst), read in place, with the outputs under a build folder of their own. Every openroad session ran with four threads or fewer.

From release 1.2 on, ``make views`` reads ECO 1's final database by default, and ``VIEW_DB`` names another. The views of each release and their check are in that release's record.

What is made
------------

Everything goes to ``$(BUILD)/views`` and is never committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - GDS
     - ``gds/nlc.gds``
     - copy of the flow's ``6_final.gds``, in which the SRAMs are the kit's abstract ``fakeram_256x64`` cells
   * - LEF abstract
     - ``lef/nlc.lef``
     - ``write_abstract_lef``, then ``scripts/views_lef.py``
   * - Liberty models, SS, TT and FF
     - ``lib/nlc_SS.lib`` and so on
     - ``write_timing_model``, one openroad session per corner (``scripts/views_corner.tcl``)
   * - Liberty hold models, SS, TT and FF
     - ``lib/nlc_SS_hold.lib`` and so on
     - ``scripts/views_hold_lib.py``, from the corner's model and the early arrivals at the outputs that its session writes (section Hold models)
   * - netlists
     - ``verilog/nlc.v``, ``verilog/nlc_physical.v``
     - ``write_verilog``, without and with taps, fill and decap
   * - SPEF per corner
     - ``spef/nlc_SS.spef`` and so on
     - ``extract_parasitics`` with the platform's ``rcx_patterns.rules``, in the corner's session
   * - SDC per mode and corner
     - ``sdc/nlc_func_SS.sdc`` and ``sdc/nlc_func_SS_boundary.sdc``, and so on
     - ``scripts/views_sdc.tcl``, one session per mode and corner

The LEF keeps the abstract's pins as placed and replaces its obstructions. M1 to M7 are blocked over the L only, as a polygon, M8 keeps the mesh straps of the block, and M9 carries only the VDD and VSS pins. An ``OVERLAP`` polygon gives the L to placers, so that a neighbour's cells can go into the notch. The kit's technology LEF leaves the ``OVERLAP`` layer commented out, so OpenROAD reports ``ODB-0176`` and skips that one shape. It is written last, because OpenROAD drops every obstruction that follows it.

ASAP7 has one set of RC rules, so the three SPEF files are the same extraction. On run 3 they equal sign-off's extracted parasitics apart from the date line. The views are extracted afresh and not copied from sign-off, so that ``make views`` does not depend on a sign-off run.

Each model comes from the functional SDC with the clock tree propagated and two changes. ``set_driving_cell`` is left out, because ``write_timing_model`` would add the clock port's driver into every arc, and ``scan_en`` is left free (as in the flow), so that it has its own setup and hold checks. Every port has its arcs or checks against ``core_clk`` or ``fabric_clk``. ``scan_in`` has hold checks only, since the functional SDC removes their setup check. The area is OpenSTA's sum of the instances, 13,547.4 um², and not the footprint of the L (24,106 um²).

The SDC files are the sign-off SDC with its ``at_mean_arrival`` budgets resolved to numbers, so that they stand alone. A delay that counted from the reference register's clock now counts from the clock port, and the register's early arrival is used for ``-min`` and its late arrival for ``-max``. An input delay adds it and an output delay subtracts it. The ``_boundary`` file keeps only what names ports and clocks, which is what an integrator applies at the macro. The internal exceptions and the derates stay with the full file.

.. code-block:: text

   views_sdc: SS core_clk mean 315.17 ps, reference g_lane[1].g_tap[1].u_order2.s5_sum[13]$_DFF_P_/CLK early 288.82 late 341.55 ps
   views_sdc: SS fabric_clk mean 170.32 ps, reference u_request_fifo.g_entry[6].entry[22]$_DFF_P_/CLK early 153.07 late 187.60 ps
   views_sdc: TT core_clk mean 235.60 ps, reference g_lane[1].g_tap[1].u_order2.negative[6]$_DFF_P_/CLK early 217.17 late 254.02 ps
   views_sdc: FF core_clk mean 192.35 ps, reference g_lane[1].u_lane_sum.g_transport[0].tap_sum[27]$_DFF_P_/CLK early 177.38 late 207.31 ps

These means equal sign-off's ``clock_arrival`` figures of run 3 to 0.01 ps. With the resolved SDC, the flat block's worst setup and hold slack at every port at SS matched those of the source SDC to within 0.01 ps.

Read-back
---------

``make view-check`` runs three checks.

* The LEF, read by OpenROAD into the floorplan database, against that database: the size, every signal pin's layer, box and edge (west, south or notch), VDD and VSS on M9 only, obstructions on M1 to M7 that cover exactly the L and nothing in the notch, and the text of the ``OVERLAP`` polygon.
* The two netlists against the final database's instance count.
* Timing at each port in functional mode, for each corner. The flat block with the corner's SPEF and the full resolved SDC is compared with the model in a wrapper netlist under the boundary SDC, in OpenSTA. Both sides are run without derates, since ``write_timing_model`` leaves them out by design. Setup slack must agree within 10 ps. Hold slack had to agree within 45 ps either way until the hold models came in. Now the model side reads the corner's model with ``-max`` and its hold model with ``-min``, and the model may read hold at most 10 ps better than the flat block and at most 45 ps worse (section Hold models). The two reset ports are not compared, because their bound is a ``set_max_delay`` to the synchronizers inside, which the boundary SDC cannot name.

Figures
-------

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - largest setup difference, model minus flat
     - −8.6 ps (``out_valid``)
     - −6.0 ps (``out_pilot``)
     - −4.7 ps (``out_data[16]``)
   * - largest hold difference, model minus flat
     - +168.1 ps (``cfg_in_tready``)
     - +120.1 ps (``cfg_in_tready``)
     - +92.8 ps (``cfg_in_tready``)
   * - ports outside the tolerance
     - 2 of 276 checks
     - 2 of 276
     - 2 of 276

The LEF check passed with 159 signal pins compared, and the netlist check with 63,520 instances (147,744 with taps, fill and decap). ``make views`` took 6 minutes and ``make view-check`` 2 minutes.

The timing check fails on hold at ``cfg_in_tready`` and ``cfg_out_tvalid`` at every corner:

.. code-block:: text

   view_compare: SS FAIL, cfg_in_tready hold: flat 186.92 ps, model 355.02 ps, +168.10 ps (tolerance 45)
   view_compare: SS FAIL, cfg_out_tvalid hold: flat 155.98 ps, model 283.98 ps, +128.00 ps (tolerance 45)

``write_timing_model`` gives each output one clock-to-output table, which holds the late path, and uses it for hold too. Where an output has a much shorter path than its longest one, as these two do, the model overstates hold slack at the top. The other outputs read 21 to 44 ps better in the model for the same reason (the ``scan_out`` ports most), and the inputs 1 to 8 ps. Until the model carries the early paths, the top must not take hold at these ports from the model (the hold models below now carry them). The macro's hold slack at the boundary is then best read from the flat block with the resolved SDC.

Derates are the second gap. The flat block is signed off with 5% early and late derates, and the model has none. Applied at the top, a global derate scales the model's clock-to-output arcs but not its setup and hold checks, so input ports read about 10 to 20 ps better in a derated wrapper than in the derated flat block at SS.

Failing inputs
--------------

Each check was run once on a bad copy of its input:

.. code-block:: text

   view_check_lef: FAIL, pin in_valid is {M3 south 30009 0 30027 500} in the LEF, M4 west 0 8016 500 8040 in the floorplan
   view_check_netlist: FAIL, nlc_one_less.v has 63519 instances, the database 63520
   view_compare: SS FAIL, out_data[0] setup: flat 390.25 ps, model 321.75 ps, -68.50 ps (tolerance 10)

The first moved ``in_valid`` from the west edge to the south edge, the second removed one inverter, and the third added 60 ps to one ``out_data[0]`` clock-to-output table of the SS model.

Hold models
-----------

Release 1.3's view check (run 8) passed hold within its 45 ps, but at every output the model read hold better than the flat block, by up to 39.0 ps at ``scan_out[14]`` at SS. A chip closes hold on the model, so that error hides a violation at the boundary. ``write_timing_model`` cannot write early arcs. Its clock-to-output tables are built on the late arrival alone, and neither its options nor its Liberty output carry a second table. Even a single path from one flop has two arrivals, because the kit's cells give a range of pin capacitance and the early analysis takes the low end. At ``scan_out[14]`` at SS, from the clock edge and without derates, the early arrival is 483.88 ps and the late one 510.59 ps.

We now write a second model for each corner, ``nlc_SS_hold.lib`` beside ``nlc_SS.lib``. After ``write_timing_model``, the corner's session removes the derates and writes the early and late arrival at each output for each clock edge and output edge, with the SDC's output load, into ``logs/arrivals_SS.tsv``. ``scripts/views_hold_lib.py`` then copies the model under the library name ``nlc_SS_hold`` and moves each clock-to-output table, so that it passes through the early arrival at the port's own capacitance plus that load, with the late table's slope. Read at the port's own capacitance, the late table gives the late arrival with the 5 fF load already on the port, so the setup model counts that load again when the chip's SDC adds it (ECO 1, Views: setup at the sample outputs). The hold model counts it once. The script stops if a table and the late arrival differ by more than 0.5 ps, if an arrival has no table or a table no arrival, or if it meets a delay arc of another type. The setup models are unchanged, byte for byte.

The tables move by these amounts, with the largest at ``scan_out[8]``:

.. code-block:: text

   views_hold_lib: SS 154 tables moved by -25.18 to -41.62 ps (most at scan_out[8] rise), written to .../views/lib/nlc_SS_hold.lib
   views_hold_lib: TT 154 tables moved by -17.12 to -27.57 ps (most at scan_out[8] rise), written to .../views/lib/nlc_TT_hold.lib
   views_hold_lib: FF 154 tables moved by -12.41 to -20.11 ps (most at scan_out[8] fall), written to .../views/lib/nlc_FF_hold.lib

A first version, tried on the same database, moved each table by the early arrival less the late one and so kept the load twice. It left the outputs up to 12.35 ps (SS), 13.75 ps (TT) and 12.62 ps (FF) optimistic, and 40, 67 and 67 checks outside the new bound.

``make views view-check`` was run with the release 1.3 database of run 8 (``VIEW_DB`` on ECO 1's final database, ``VIEW_FLOORPLAN_DB`` on the base floorplan), views into a build folder of their own, four threads for the views and three for the check. ``make views`` took about 6.5 minutes and ``make view-check`` 2 minutes. Model minus flat slack, where a positive hold figure means that the model reads hold better:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - hold at the outputs, release 1.3's models
     - +17.86 to +38.99 ps
     - +12.91 to +31.72 ps
     - +10.13 to +25.30 ps
   * - hold at the outputs, with the hold models
     - −7.32 to −1.54 ps
     - −4.20 to +4.16 ps
     - −2.28 to +6.05 ps
   * - largest hold optimism, with the hold models
     - +8.24 ps (``scan_in[15]``)
     - +4.40 ps (``scan_in[15]``)
     - +6.05 ps (``out_valid``)
   * - largest hold pessimism, with the hold models
     - −7.32 ps (``cfg_in_tready``)
     - −4.45 ps (``in_data[16]``)
     - −6.50 ps (``scan_in[11]``)
   * - largest setup difference (both)
     - −8.99 ps (``out_data[0]``)
     - −11.43 ps (``out_data[0]``)
     - −11.34 ps (``out_valid``)
   * - checks outside the bounds, with the hold models
     - 0 of 276
     - 26 of 276
     - 26 of 276

The inputs keep their figures, since their hold checks are the same in both models. At ``scan_out[14]`` the model now reads hold 1.80 ps worse than flat at SS, 4.07 ps better at TT and 5.41 ps better at FF. The 26 misses at TT and FF are still the setup misses at the sample outputs, 10.62 to 11.43 ps (TT) and 10.64 to 11.34 ps (FF) worse in the model, with the same cause as before (ECO 1, Views: setup at the sample outputs).

.. code-block:: text

   view_compare: SS hold, largest model minus flat slack +8.24 ps at scan_in[15]
   view_compare: SS hold, smallest model minus flat slack -7.32 ps at cfg_in_tready
   view_compare: SS PASS, 276 port checks, model minus flat within 10 ps for setup and -45 to +10 ps for hold; not compared: core_rst_n fabric_rst_n
   view_compare: TT FAIL, 26 of 276 checks
   view_compare: FF FAIL, 26 of 276 checks

The one-sided bound fails on release 1.3's models. ``make view-check VIEW_HOLD_SUFFIX=``, with ``VIEWS`` on run 8's views and ``VIEW_CHECK`` on a folder of its own, reads each corner's one model for both checks:

.. code-block:: text

   view_compare: SS hold, largest model minus flat slack +38.99 ps at scan_out[14]
   view_compare: SS FAIL, scan_out[14] hold: flat 235.19 ps, model 274.18 ps, +38.99 ps (bounds -45 to +10)
   view_compare: SS FAIL, 77 of 276 checks
   view_compare: TT FAIL, 103 of 276 checks
   view_compare: FF FAIL, 103 of 276 checks

At each corner the failures are hold at all 77 outputs, and at TT and FF also the 26 setup misses. The script was also run once on two bad copies of the SS arrivals, one with 2 ps added to a late arrival and one without ``out_valid``, and the model side of the check once on a view folder without hold models:

.. code-block:: text

   views_hold_lib: SS FAIL, scan_out[14] core_clk rise rise: late table gives 510.59 ps at 0.0906 fF, late arrival 512.59 ps
   views_hold_lib: SS FAIL, no early arrival for out_valid core_clk rise rise
   view_timing: FAIL, no model .../views/lib/nlc_SS_hold.lib

The hold model keeps the setup model's transition tables, which come from the late analysis. The check cannot see them, because nothing in the wrapper follows the port.

Not checked
-----------

The GDS is a copy and was not read back. Shift mode was written but not compared through the model, and the models were not loaded into a full-chip tool. The TT models use the RVT, LVT and SLVT TT libraries, with the SRAM's one typical view at every corner. The ``ODB-0176`` warning on ``OVERLAP`` stands with the kit's technology LEF.
