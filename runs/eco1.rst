ECO 1: registered configuration handshake
=========================================

Release 1.0's Liberty models overstate hold at ``cfg_in_tready`` and ``cfg_out_tvalid`` by up to 201 ps at SS, because both outputs had logic after their flops and a model keeps one clock-to-output table per output. ECO 1 drives each of them from one flop. The released RTL, bench and flow scripts stay as they are, so ``make`` still rebuilds release 1.0's database, and the change is made on that routed database by ``make eco1``.

The patch
---------

The RTL change is ``eco/eco1/rtl.patch``. The ready flop is loaded one cycle ahead from the next value of the FIFO halt and a look-ahead full flag of the request FIFO, and the fabric side of the reset handshake reads each synchronized request and acknowledge one flop later than the ready flop does, so no first synchronizer stage feeds logic. ``cfg_out_tvalid`` is the response valid flop itself, which now clears one cycle before the synchronized fabric reset rises. The interface specification (Configuration stream, Resets) gives the new cycle behaviour, and the design review (Registered configuration handshake) the cases worked through it. The bench change is ``eco/eco1/tb.patch``: it keeps every case and adds the reset cases at the new port timing, with exact-cycle checks on ``cfg_in_tready`` around each reset.

How the ECO is made
-------------------

``make eco1`` applies both patches to a copy of the sources and synthesizes the copy with the flow's own settings. Flat synthesis maps the whole design afresh, so gate and net names differ everywhere even where nothing changed. ``flow/lib/eco_patch.py`` therefore compares the two synthesized netlists by value: every register output, input port and tie gets the same 512 random bits in both, and a register input, clock gate enable or output port whose bits differ has changed. Registers are matched by name, unnamed ones and renamed ones by the values at their inputs. The cones of the changed endpoints are copied from the new netlist down to register outputs and ports, which exist by name in the database.

``flow/nlc/eco1.tcl`` works on release 1.0's routed database. It creates the copied gates and the new registers as scan flops (each placed beside, clocked like and stitched into the chain after a kept register on its clock), reconnects the changed endpoints, and sweeps the gates of the old cones that are left without a load. Every other cell is held firm while the detailed placer legalizes the new cells into the space that the fill gave up. The global router routes the changed nets incrementally. For detailed routing every net that keeps its wires is held as special wiring, so that the router routes only the changed nets and treats the rest as fixed; the held nets' own wires are detached meanwhile and attached again afterwards. Nets whose M1 or M2 wiring passes over a new cell are routed again with the changed ones, since the new cells' pins can only be reached through them. The flow's finishing stage then writes the final database and the GDS.

``signoff/nlc_eco1.toml`` judges the result with the same locked limits, the patched RTL and bench, and the patched synthesis as ``files.synth``. Its ``[frozen]`` table (``signoff/nlc_eco1_frozen.toml``, written by ``flow/lib/eco_frozen.py`` from the cells that the ECO changed) starts from release 1.0's final database and keeps the ports, pins, pin order, outline, placement and clock tree, except the swept gates and the new registers. Goals bound the frozen figures from the size of the patch.

Function
--------

``signoff run signoff/nlc_eco1.toml --only lock,design,bench,coverage,mutants`` on the patched RTL and bench: lock, design, bench (15 of 15 items, the eleven runs together 13.8 s of simulation) and coverage pass. The patched bench fails two runs on the released RTL, ``reset_core`` (``cfg_in_tready`` high in cycle m + 1) and ``reset_fabric`` (high in the fourth cycle after the synchronized reset ends), because the released port opens one fabric cycle earlier than the new timing allows. Each new check was first seen to fail on a faulty copy of the port (tready high in the first cycle of the fabric reset, tvalid a cycle late, the close beat missing or stale, the port not closed during a core reset, the port reopening late, the rest of a cut request not dropped).

The mutant draw on the patched RTL catches 24 of 30 over all modules (80%, bar 85%) and 17 of 20 in control logic (bar 70%). Release 1.0's five survivors are drawn again, and two new ones sit in the patched port:

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - when an output differs
   * - 5 (all modules)
     - ``~fabric_hold`` stuck at 1 in the ready flop's halt look-ahead
     - only with a fabric reset that returns within the release handshake and lasts about 12 ns
   * - 93 (control)
     - ``core_ack_late`` stuck at 1 in the fabric hold flop's release branch
     - only with a fabric reset of 4 fabric cycles or less, which ends before the core's acknowledge arrives

With a reset of at least 16 fabric cycles, ``fabric_request`` and ``fabric_hold`` are both high only in the first cycle after the reset ends, and the core's acknowledge has been seen by then, so neither mutant can change a register. We checked this with a miter of the patched port against each mutant under the reset rules (low from power-up, every low and high stretch at least 15 fabric edges, the core's acknowledge modelled one to two fabric cycles behind the request), which k-induction proved equivalent from zeros and from unequal starts, and by 9 seeds of 300 us with random resets, beats and ``tready``, whose outputs matched the design's line for line. With free resets of 2 to 22 ns both mutants show within 56 fabric cycles. The miter and that bench are scratch work and are not kept. Sign-off's own proof starts from zeros with every input free, so it cannot use the reset rules and keeps both as survivors. ``nlc_eco1:mutants:all`` stands in ``signoff/pending`` for that reason.

Views: setup at the sample outputs
----------------------------------

Release 1.0's models read setup at the 26 sample outputs 10.6 to 11.4 ps worse than the flat block at TT and FF, against the check's 10 ps. We traced ``out_data[0]`` at TT on run 5's database. The model's clock-to-output arc at the wrapper's 5.12 fF is 298.66 ps, and the flat path from the clock pin to the port, with the clock ideal and no load set, is 289.5 ps. ``scripts/views_corner.tcl`` sources the SDC before ``write_timing_model`` and leaves its ``set_load 5`` on the outputs, so every clock-to-output arc is characterized with the 5 fF already on the port and gets it again from the integrator's SDC: the arcs of a model written without the load are 14.7 ps shorter at SS and 9 ps at TT, and ``out_data[0]`` then reads 2.0 ps from the flat block at TT.

Writing the models without the load is not enough on its own. On run 5's database it brings TT and FF within the tolerance at every output, but at SS the configuration outputs then read 11.3 to 14.2 ps better in the model than flat (37 of 276 checks fail). The arcs depend on the output load only, so the slow edge that the clock port's driving cell gives at SS, which slows the first clock buffer in the flat block, is then in no arc. The release keeps the models as they were. A fix needs the clock ports' transition in the characterization while the driver's delay stays out of the arcs, and is left open in ``view_liberty_hold``.

The database before routing
---------------------------

The patch has 40 changed endpoints: the two outputs, the ready flop and the two new handshake flops, the fabric port's state and response flops, the request FIFO's write pointer and entry gates, and the response FIFO's read pointer. Three registers are added and none removed. Synthesis named the merged top bit of each FIFO's read pointer after its Gray count this time and after its binary count in release 1.0, and named the response valid flop after the output port; those keep their released names. The ECO copies 141 gates, sweeps 84, and touches 206 nets. The legalizer moved no kept cell, and the new cells moved 1.6 um at most from where they were put.

``signoff run`` of ECO 1's configuration on the placed database (``5_5_eco1_placed.odb``, with ``files.odb`` pointed at it in a scratch copy of the configuration):

.. code-block:: text

   PASS  structure    6 of 6 items passed, 35 s
   PASS  crossings    7 of 7 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  rtl          6 of 6 items passed, 443 s
   PASS  frozen       7 of 7 items passed, 73 s
           note: placement: frozen.except allows 84 changes
           note: clock_tree: frozen.except allows 3 changes

So the database with the copied cones is equivalent to the patched synthesis and to the patched RTL, register by register, and nothing outside the patch moved. The frozen figures are 144 cells added, 84 removed, none resized or moved. The goals allow 216, 126 and 0, half as much again as the patch for the hold buffers and resizing that timing may add, and 412 rerouted nets, twice the 206 that the patch touches. Timing estimated from the placement reads the new fabric paths with at least 1,570 ps of setup at SS and 18.5 ps of hold at FF (the scan inputs of the new flops), and hold at the two outputs of 65 and 69 ps.

Routing
-------

Each attempt ran on release 1.0's routed database with the patch above:

.. list-table::
   :header-rows: 1

   * - attempt
     - outcome
   * - the flow's ``detailed_route`` on the patched database (a trial patch of 13 cells)
     - it works over every net again: 793 violations after the first iteration (14.5 minutes, 22 GB), 750 after 27 minutes, stopped
   * - every untouched net held as special wiring, 59,059 nets
     - only the changed nets are routed (1,355 um and 2,755 vias, 6.5 GB), from 119 violations down to 2 shorts on M2 between new wires and held ones, which later iterations cannot clear; the router then stops with signal 11 in ``dbITerm::setAccessPoint`` while it writes access points back
   * - pin access run before the nets are held, then ``-no_pin_access``
     - the router keeps the nets as they were at pin access and works over every net again (366 violations at 30% of the first iteration, 20 GB), stopped
   * - the held nets with ``-no_pin_access`` alone
     - the router aborts reading pin access
   * - the held nets, with the released access points cleared first
     - the router finishes with the 2 shorts, but the held nets come back without their own wires (202 nets still had wires afterwards), because the router rewrites the wiring of the nets that it holds
   * - as above, with each held net's wire detached from it during routing and attached again afterwards
     - the held wires survive, but the second round, which routes the two shorted nets again, stops on their copied guides (DRT-0218)
   * - as above, and every net whose M1 or M2 wiring passes within 0.2 um of a new cell routed again with its own guides instead of held
     - 458 nets routed (5,496 um and 9,909 vias), 506, 90, 66 and then no violation in the first round; the database is written

The last is what ``make eco1`` does now. One more attempt also routed again every net whose M1 to M4 wiring passes within 0.2 um of a changed net's global route (2,155 nets, 25 minutes for the stage). It ended with no router violation too, but sign-off's deck then found 41 corner-to-corner markers instead of 24 (below), since the border between routed and held wires only grew, so it was not kept. The whole stage took 15 minutes on four threads: netlist comparison, cone copy and placement 4, pin access and routing 7, and the flow's finishing stage and GDS 4, without the 2.5 minutes of synthesis.

Sign-off of the routed database
-------------------------------

``signoff run signoff/nlc_eco1.toml`` on the ECO's final database (development build, 16 minutes):

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 726 s
           fail rule/M2.S.6: 4 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (27.28, 13.06) in nlc, ... ; stock blocks have none
           fail rule/M3.S.6: 20 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (24.51, 15.87) in nlc, ... ; stock blocks have none
   FAIL  routing      5 of 7 items passed, 802 s
           fail rules/Corner_Spacing/M2: 11 ...: _004179_ and eco1_net_126 at 39.804 23.085 um, ...
           fail rules/Corner_Spacing/M3: 35 ...: _000397_ and clknet_4_12_0_u_estimator.u_mac1.accumulator_clk at 27.243 40.980 um, ...
   FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 493 (at most 412)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for nlc_eco1: run once with --record, and commit it
   SIGNOFF FAIL nlc_eco1 (not signed off): 25 passed; failed: routing, drc, goals, record; open: mutants; not applicable: antenna, rebuilt, levels, faults

Everything else passes: equivalence with the patched synthesis, the RTL check against the patched RTL, the bench on both netlists from random starts, crossings, frozen (7 of 7), timing in both modes at SS, TT and FF, clocks, electrical, power, drop and LVS by tracing. Setup WNS is +13.6 ps at SS (+13.5 in release 1.0), and hold WNS +4.1 ps at FF (+10.2 in release 1.0); the path that lost the 6 ps was not read yet. The figures: 59,515 placed cells, 144 added, 84 removed, none resized or moved, 493 nets rerouted, static drop 2.05%, 71.5 mW.

The router held the untouched nets as fixed shapes and kept ordinary spacing to them, but not corner-to-corner spacing, so 46 such pairs between new or rerouted wires and their neighbours reach sign-off. They need a last round of the router that sees the neighbours as wires, not fixed shapes. The 493 rerouted nets are the 206 that the patch touches and the nets that pass over a new cell, so the goal of 412, set from the patch alone, is missed. ``make eco`` was not run again: timing passes. The record needs its first ``--record`` run once the database is clean.

The project's own checks pass on the ECO's database with the patched RTL and bench: SLVT 8.0%, utilization 53.5%, power ratios 12.6% and 51.9%, the scan flush through 16 chains of 345 to 492 flops (the three new flops are stitched into chain 15), scan order, the four-state reset check (``cfg_in_tready`` up 27.4 ns after reset), and the clock report (insertion 342.4 ps and skew 86.0 ps at SS, sample port registers −28.8, +24.9 and +23.7 ps from the mean).

Views of the ECO's database
---------------------------

``make views`` and ``make view-check`` with ``VIEW_DB`` set to the ECO's final database: the LEF and netlist checks pass, and the models now agree with the flat block at both handshake outputs at every corner. SS passes whole, and TT and FF fail only on the known setup at the 26 sample outputs.

.. list-table::
   :header-rows: 1

   * - port, hold, model minus flat
     - release 1.0
     - ECO 1
   * - ``cfg_in_tready`` at SS, TT, FF
     - +201.4, +145.6, +113.1 ps
     - +18.6, +14.2, +11.4 ps
   * - ``cfg_out_tvalid`` at SS, TT, FF
     - +161.4, +118.1, +90.0 ps
     - +17.8, +12.9, +10.1 ps

.. code-block:: text

   view_compare: SS PASS, 276 port checks within 10 ps (setup) and 45 ps (hold); not compared: core_rst_n fabric_rst_n
   view_compare: TT FAIL, 26 of 276 checks
   view_compare: FF FAIL, 26 of 276 checks

Still open
----------

* The corner-to-corner spacing between new and held wires (24 deck markers, 46 router rule pairs), so the ECO's database is not releasable yet, and ``make signoff`` still builds and judges release 1.0's database only; ``make signoff-eco1`` judges the ECO's.
* The goal on rerouted nets (493 against 412) and the ECO configuration's first record run.
* The mutant score on the patched RTL, 24 of 30 (``nlc_eco1:mutants:all``).
* The views' setup at the sample outputs at TT and FF (10.6 to 11.4 ps, the output load counted twice), and the fix that keeps SS within tolerance.
* Release 1.2, which needs the above and one ``make signoff`` from a fresh clone with the ECO in it.
