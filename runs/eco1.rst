ECO 1: registered configuration handshake
=========================================

Release 1.0's Liberty models overstate hold at ``cfg_in_tready`` and ``cfg_out_tvalid`` by up to 201 ps at SS, because both outputs had logic after their flops and a model keeps one clock-to-output table per output. ECO 1 drives each of them from one flop. The released RTL, bench and flow scripts stay as they are, so ``make`` still rebuilds release 1.0's database, and the change is made on that routed database by ``make eco1``.

The patch
---------

The RTL change is ``eco/eco1/rtl.patch``. The ready flop is loaded one cycle ahead from the next value of the FIFO halt and a look-ahead full flag of the request FIFO, and the fabric side of the reset handshake reads each synchronized request and acknowledge one flop later than the ready flop does, so no first synchronizer stage feeds logic. ``cfg_out_tvalid`` is the response valid flop itself, which now clears one cycle before the synchronized fabric reset rises. The interface specification (Configuration stream, Resets) gives the new cycle behaviour, and the design review (Registered configuration handshake) the cases worked through it. The bench change is ``eco/eco1/tb.patch``: it keeps every case and adds the reset cases at the new port timing, with exact-cycle checks on ``cfg_in_tready`` around each reset.

How the ECO is made
-------------------

``make eco1_source`` applies both patches to a copy of the sources in ``build/eco1``, and ``make eco1_synth`` synthesizes the copy with the flow's own settings. ``make eco1`` runs both stages first where their inputs have changed. Flat synthesis maps the whole design afresh, so gate and net names differ everywhere even where nothing changed. ``flow/lib/eco_patch.py`` therefore compares the two synthesized netlists by value: every register output, input port and tie gets the same 512 random bits in both, and a register input, clock gate enable or output port whose bits differ has changed. Registers are matched by name, unnamed ones and renamed ones by the values at their inputs. The cones of the changed endpoints are copied from the new netlist down to register outputs and ports, which exist by name in the database.

``flow/nlc/eco1.tcl`` works on release 1.0's routed database. It creates the copied gates and the new registers as scan flops (each placed beside, clocked like and stitched into the chain after a kept register on its clock), reconnects the changed endpoints, and sweeps the gates of the old cones that are left without a load. Every other cell is held firm while the detailed placer legalizes the new cells into the space that the fill gave up. The global router routes the changed nets incrementally. For detailed routing every net that keeps its wires is held as special wiring, so that the router routes only the changed nets and treats the rest as fixed; the held nets' own wires are detached meanwhile and attached again afterwards. The router keeps ordinary spacing to the held wires but not corner-to-corner spacing, and a held wire can run over a new cell. ``flow/nlc/eco1_check.tcl`` therefore runs the router's own checker on the written database, each pass in a session of its own, around the nets that the ECO routed last. A marker between an ECO net and a held wire sends the ECO net back to the router with an obstruction over the marker, which the router keeps ordinary spacing to and which every later pass places again. A short, a marker between ECO nets and a marker against a cell send every net in them back. No other net moves. The passes stop when no marker is left, or after ten (``ECO1_CHECK_PASSES``). The flow's finishing stage then writes the final database and the GDS. The procedures that route and check are in ``flow/lib/eco_route.tcl``.

``signoff/nlc_eco1.toml`` judges the result with the same locked limits, the patched RTL and bench, and the patched synthesis as ``files.synth``. Its ``[frozen]`` table (``signoff/nlc_eco1_frozen.toml``, written by ``flow/lib/eco_frozen.py`` from the cells that the ECO changed) starts from release 1.0's final database and keeps the ports, pins, pin order, outline, placement and clock tree, except the swept gates and the new registers. Goals bound the frozen figures from the size of the patch. ``make signoff-eco1`` builds ECO 1 where needed and runs this configuration and the own checks on its database alone.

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

Writing the models without the load is not enough on its own. On run 5's database it brings TT and FF within the tolerance at every output, but at SS the configuration outputs then read 11.3 to 14.2 ps better in the model than flat (37 of 276 checks fail). The arcs depend on the output load only, so the slow edge that the clock port's driving cell gives at SS, which slows the first clock buffer in the flat block, is then in no arc.

A second trial, on a development database of ECO 1, wrote the models without the load and gave each clock port the slew that the SDC's driving cell gives it in the flat block (found in a session of its own under the full SDC: 170 to 179 ps at ``core_clk`` at SS, 109 to 114 at TT, 76 to 79 at FF). That made it worse: at SS the sample inputs read 15.4 to 16.0 ps better in the model than flat, the configuration inputs 8.7 to 11.9 ps better, and ``out_valid`` 12.4 ps worse (43 of 276 checks fail), and TT failed too. Tracing ``out_data[0]`` at TT showed why. The clock port sits on the west edge and the tree's root buffer 90 um in, so the port's net carries 17 fF of wire, and the model gives its clock pin 22.17 fF. The flat block's driving cell drives that wire as a resistive net: 61.96 ps to the port, and a 142.8 ps edge at the root buffer. In the wrapper the same driving cell drives a lumped 22.17 fF: 45.58 ps and a 100.2 ps edge. A Liberty model's clock pin can carry only a lumped capacitance, and ``write_timing_model`` writes arcs that depend on the output load only, so neither way of writing the models that was tried agrees with the flat block at all three corners. With the load in the arcs, as released, the errors offset each other at SS and leave the sample outputs 10.6 to 11.4 ps pessimistic at TT and FF, on the safe side. The layout's own fix is a clock input buffer beside the port, so that the port's net is short; ECO 1 keeps the clock tree as it is, so the views stay as released and the miss is listed in ``signoff/pending`` (``view_liberty_setup``) with this cause. The trial's script change was not kept.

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

That last attempt was release 1.1's script. One more attempt also routed again every net whose M1 to M4 wiring passes within 0.2 um of a changed net's global route (2,155 nets, 25 minutes for the stage). It ended with no router violation too, but sign-off's deck then found 41 corner-to-corner markers instead of 24 (below), since the border between routed and held wires only grew, so it was not kept. The whole stage took 15 minutes on four threads: netlist comparison, cone copy and placement 4, pin access and routing 7, and the flow's finishing stage and GDS 4, without the 2.5 minutes of synthesis.

Routing against the router's own checker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The corner-to-corner markers are seen by the router's checker (``drt::check_drc``) on a database read afresh, where every net is wiring, and not by the router while the neighbours are held as fixed shapes. The router also keeps its copy of the design for the rest of a session and only updates it: a second ``detailed_route`` in the same session saw the held nets as they were at the first, which is what stopped the second round on copied guides (DRT-0218) above, and a check in the same session found 1 marker where a fresh session found 27. So ``make eco1`` now routes once in ``eco1.tcl`` and runs each checker pass in a session of its own (``eco1_check.tcl``), with the checker itself in a child session on the database just written. The checker works in tiles of seven routing cells (3.99 um) and reports false markers where a shape crosses a tile's edge: 3 to 12 nm from the edge for pairs of nets, up to 36 nm for one net, at the same place in every pass whatever was routed. Those are listed in the log and left to sign-off, shorts aside. Development runs on eight threads, each from release 1.0's routed database with the same patch:

.. list-table::
   :header-rows: 1

   * - routing
     - outcome
   * - release 1.1's script (the changed nets and every net within 0.2 um of a new cell, 458 in the first round), then both nets of each checker marker routed again
     - 42 markers on the routed nets after the first round, 22 after one pass, stopped
   * - only the 204 changed nets in the first round, then both nets of each marker routed again
     - 27, 14, 10, 13, 8, 6, 5 and 5 markers in eight passes; on six threads, 28, 18, 9 and 11 after four, where sign-off's deck found 8 corner-to-corner markers and its router check 10, and two shorts and an end-of-line keep-out between held wires and two new flops, which no pass had acted on because neither net was the ECO's
   * - as the last, with every net within 0.3 um of a marker on its layer or the ones next to it routed again too
     - 318 more nets in the first pass; stopped
   * - as the last, within 0.08 um and on the marker's layer
     - 95 more nets in the first pass, and 33 markers after it against 27 before; stopped
   * - only the changed nets in the first round; where a marker pairs an ECO net with a held wire, the ECO net alone routed again around an obstruction over the marker grown by 20 nm; markers between ECO nets route all of them again
     - 27, 11 and 9 markers after two passes (the third pass stopped, because its script was edited while it ran)
   * - as the last, and a marker between a wire and a cell routes every net in it again (commit ``0a21f28``, which release 1.2 built)
     - 30, 12, 9, 8, 5, 4, 4, 5, 4 and 4 markers in ten passes: each pass takes the obstruction away again, so an ECO net goes back to the place that the pass before moved it from, and three ECO nets keep a short to one of two held wires beside a new cell's pin
   * - as the last, with every obstruction kept for the later passes, and a short routing both its nets again (what ``make eco1`` does now)
     - 30, 10, 4, 1, 1 and 0 markers: clean after five routing passes, with 30 obstructions, 210 nets routed in all (the 204 changed nets and 6 held nets of shorts), 31 minutes for the stage on eight threads beside another build


Sign-off of the routed database
-------------------------------

Release 1.1's script, on its development database: ``signoff run signoff/nlc_eco1.toml`` gave SIGNOFF FAIL, 25 passed; failed: drc (4 M2.S.6 and 20 M3.S.6 corner-to-corner markers), routing (11 and 35 corner-spacing pairs), goals (493 nets rerouted, at most 412) and record. Hold WNS at FF was +4.1 ps against +10.2 in release 1.0, on a scan shift path in ``g_lane[1].g_tap[1]`` whose capture clock ran 58 ps through one leaf buffer of ``core_clk_regs``: that script also routed again the nets whose M1 or M2 wiring passed near a new cell, clock nets among them.

The script that release 1.2 built (commit ``0a21f28``) left four markers after its ten passes, three M2 shorts and one corner-spacing pair, each between an ECO net and a held wire beside a new cell; sign-off of that database is in runs/release_1_2.rst.

The script of commit ``9623c96``, on its development database (eight threads, from release 1.0's routed database): ``signoff run signoff/nlc_eco1.toml``, 20 minutes beside another build:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 218 s
   PASS  drc          3 of 3 items passed, 962 s
   PASS  gatesim      22 of 22 items passed, 999 s
   PASS  rtl          6 of 6 items passed, 1178 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for nlc_eco1: run once with --record, and commit it
   SIGNOFF FAIL nlc_eco1 (not signed off): 28 passed; failed: record; open: mutants; not applicable: antenna, rebuilt, levels, faults

Every check passes but the record, which needs its first ``--record`` run, and the mutant score, which is open (``nlc_eco1:mutants:all``). The routing check finds no marker and the deck none in its windows. The frozen figures: 144 cells added, 84 removed, none moved or resized, 294 nets rerouted (goals 216, 126, 0 and 412). Setup WNS is +13.5 ps at SS and hold WNS +10.3 ps at FF (+16.4 at SS), as in release 1.0 within 0.3 ps; 59,515 placed cells, 343,131 um of wire, static drop 2.05% at 71.5 mW. ``make eco`` was not run again: timing passes.

``signoff run signoff/nlc_eco1.toml --record`` on the same development database (17 minutes, alone on the machine) then gave SIGNOFF OPEN, 28 passed, open: mutants, and wrote the configuration's 17 recorded figures to ``runs/signoff.csv`` (commit ``d82a56d``).

Release 1.3 (run 8, runs/release_1_3.rst) built this script from a fresh clone of commit ``d82a56d``. Its checker passes found 30, 10, 4, 1, 1 and 0 markers, as on the development build, and its final DEF of ECO 1 is the development build's apart from the header. Sign-off of ECO 1's configuration gave SIGNOFF OPEN, 29 passed, with the mutant score the one open check; the record check passed against the rows above. A picture of the ECO's region of the die, 0 to 68 um by 0 to 34 um, on run 8's database, with the added cells framed in blue and the routed nets in red over a pale layout: ``runs/eco1_region.png`` (``make eco1-marks``, then ``make picture STAGE=final`` with ``RESULTS`` at ECO 1's results, ``PICTURE_BOX`` and ``PICTURE_MARK``).

The changed paths, worst slack at the two outputs in functional mode from sign-off's timing (``timing/func/CORNER/sta.tsv``), release 1.0 (run 6) against this database:

.. list-table::
   :header-rows: 1

   * - port, corner
     - setup, release 1.0
     - setup, ECO 1
     - hold, release 1.0
     - hold, ECO 1
   * - ``cfg_in_tready``, SS
     - 1,543.9 ps, from the fabric reset synchronizer
     - 1,819.1 ps, from ``cfg_in_tready`` flop
     - 177.6 ps, from ``in_drop``
     - 125.8 ps, from ``cfg_in_tready`` flop
   * - ``cfg_in_tready``, FF
     - 1,754.4 ps
     - 1,889.0 ps
     - 86.5 ps
     - 66.1 ps
   * - ``cfg_out_tvalid``, SS
     - 1,647.3 ps, from the fabric reset synchronizer
     - 1,805.5 ps, from ``out_valid``
     - 139.4 ps, from ``out_valid``
     - 136.9 ps, from ``out_valid``
   * - ``cfg_out_tvalid``, FF
     - 1,797.6 ps
     - 1,881.3 ps
     - 71.9 ps
     - 72.7 ps

Both outputs now have a single path from their flop, so setup gains the logic that was after the flop and hold is that flop's clock-to-output.

Views of the ECO's database
---------------------------

``make views`` and ``make view-check`` on run 7's build, whose views are made from ECO 1's database of release 1.2, and again on run 8's build (release 1.3), with the same figures: the LEF and netlist checks pass, and the models agree with the flat block at both handshake outputs at every corner. SS passes whole, and TT and FF fail only on setup at the 26 sample outputs (above).

.. list-table::
   :header-rows: 1

   * - port, hold, model minus flat
     - release 1.0 (run 5)
     - ECO 1 (run 7)
   * - ``cfg_in_tready`` at SS, TT, FF
     - +201.4, +145.6, +113.1 ps
     - +18.7, +14.3, +11.4 ps
   * - ``cfg_out_tvalid`` at SS, TT, FF
     - +161.4, +118.1, +90.0 ps
     - +17.9, +12.9, +10.1 ps

.. code-block:: text

   view_check_lef: PASS
   view_check_netlist: PASS
   view_compare: SS PASS, 276 port checks within 10 ps (setup) and 45 ps (hold); not compared: core_rst_n fabric_rst_n
   view_compare: TT FAIL, 26 of 276 checks
   view_compare: FF FAIL, 26 of 276 checks

The largest hold difference is +39.0 ps at ``scan_out[14]`` at SS, inside the 45 ps tolerance; the setup misses are 10.62 to 11.43 ps at TT and 10.64 to 11.34 ps at FF.

Still open
----------

* The mutant score on the patched RTL, 24 of 30 (``nlc_eco1:mutants:all``).
* The views' setup at the 26 sample outputs at TT and FF (``view_liberty_setup``), whose cause a Liberty model cannot carry.
