Release 1.2
===========

Release 1.2 is commit ``0a21f28``. Run 7 built it with ``make signoff`` from a fresh clone into an empty build folder, on eight threads, in 241.6 minutes: 130 to release 1.0's GDS, then release 1.0's sign-off and the project's own checks, then ECO 1 on that database (48 minutes), its sign-off and the own checks on its database. ``make views`` and ``make view-check`` ran on the same build, on ECO 1's database.

Verdicts
--------

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1196 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN nlc (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

   FAIL  lvs          6 of 7 items passed, 295 s
           fail shorts: 3 shorts: _004415_ to eco1_net_82, _004426_ to eco1_net_19, eco1_net_127 to net5740
   FAIL  routing      4 of 7 items passed, 946 s
           fail rules/Corner_Spacing/M2: 1: eco1_net_131 and net7507 at 19.649 10.935 um
           fail rules/Short/M2: 3: _004415_ and eco1_net_82 at 25.875 20.295 um, _004426_ and eco1_net_19 at 29.209 13.275 um, eco1_net_127 and net5740 at 27.891 21.141 um
           fail shorts: 3 shorts: _004415_ to eco1_net_82 on M2 at 25.875 20.295 um, eco1_net_127 to net5740 on M2 at 27.873 21.141 um, _004426_ to eco1_net_19 on M2 at 29.216 13.275 um
   OPEN  mutants      1 of 2 items passed, 985 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for nlc_eco1: run once with --record, and commit it
   SIGNOFF FAIL nlc_eco1 (not signed off): 26 passed; failed: routing, lvs, record; open: mutants; not applicable: antenna, rebuilt, levels, faults

Release 1.0's configuration repeats release 1.1: SIGNOFF OPEN with the mutant score as the one open check, and every recorded figure still holds. ECO 1's configuration fails: its database keeps four markers of the ECO's routing (below), and it has no recorded figures yet. SIGNOFF PASS was not reached. ``make signoff`` exited with a non-zero code, since the ECO configuration failed, while every own check passed on both databases.

What changed since 1.1
----------------------

The flow that builds release 1.0's database did not change: its stage hashes are those of releases 1.0 and 1.1, and run 7's base figures are run 5's and run 6's. What 1.2 adds is ECO 1 (runs/eco1.rst):

* ``cfg_in_tready`` and ``cfg_out_tvalid`` each come from one flop with no logic after it, by ``eco/eco1/rtl.patch`` on a copy of the frozen RTL. The port's cycle behaviour around resets is in the interface specification (Configuration stream, Resets), the cases worked through it in the design review (Registered configuration handshake), and the bench's new reset cases in ``eco/eco1/tb.patch``.
* ``make eco1`` brings the changed cones into release 1.0's routed database, sweeps the old ones, places the new cells with every other cell held, routes only the changed nets and then moves ECO nets off held wires where the router's own checker, run in a fresh session, finds a marker.
* ``make signoff`` builds both databases and runs sign-off (``signoff/nlc.toml`` and ``signoff/nlc_eco1.toml``) and the own checks on both. The views are made from ECO 1's database.

ECO 1's database in this release
--------------------------------

The script that this release builds routes the 204 changed nets in a first round with every other net held as fixed wiring, then runs the router's checker ten times, each pass in a fresh session, and moves ECO nets off held wires around obstructions. The markers went 30, 12, 9, 8, 5, 4, 4, 5, 4 and 4: each pass took its obstructions away again, so three ECO nets went back and forth between two held wires beside new cells' pins, and a fourth between two corners. The four left are three shorts on M2 between an ECO net and a held wire and one corner-to-corner pair on M2. Sign-off's router check reports all four and its LVS trace the three shorts; the deck passes in the windows that it drew, which do not hold them. Everything else that sign-off judges passes on this database, the deck included: equivalence with the patched synthesis, the RTL check against the patched RTL, the bench on both netlists, crossings, frozen, goals, timing in both modes at SS, TT and FF, clocks, electrical, power and drop.

The script was fixed after the release commit, and the fix was judged on a development build of the same inputs (runs/eco1.rst, Sign-off of the routed database): commit ``9623c96`` keeps each pass's obstructions for the later passes and routes both nets of a short again. Its database has no marker after five passes, and sign-off passes every check on it but the first record and the open mutant score. Release 1.2 does not contain that fix; the next release will.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0's database
     - ECO 1's database
   * - setup WNS, func, at SS, TT, FF (ps)
     - +13.5, +247.9, +345.8
     - +13.5, +247.8, +345.5
   * - setup WNS, shift, at SS, TT, FF (ps)
     - +504.9, +638.0, +708.6
     - +499.2, +627.8, +697.4
   * - hold WNS at SS, TT, FF (ps)
     - +16.2, +16.7, +10.2
     - +16.4, +16.2, +10.3
   * - placed cells, cell area
     - 59,455, 9,115.9 um²
     - 59,515, 9,121.4 um²
   * - wire, vias
     - 342,593 um, 636,617
     - 343,127 um, 637,667
   * - router markers
     - 0
     - 4
   * - power at SS (with 5 mW a SRAM), static drop
     - 71.47 mW, 2.05%
     - 71.47 mW, 2.05%
   * - mean ``core_clk`` insertion at SS
     - 342.3 ps
     - 342.3 ps
   * - mutants caught, all and control
     - 25 of 30, 18 of 20
     - 24 of 30, 17 of 20

ECO 1's frozen figures against release 1.0's final database: 144 cells added (141 copied gates and three scan flops), 84 removed, none moved or resized, 290 nets rerouted, within the goals of 216, 126, 0 and 412. The project's own checks pass on both databases. On ECO 1's: SLVT 8.0% (4,786 of 59,515 cells), utilization 53.5% at the floorplan, idle and partial-load power 12.6% and 51.9% of full load at SS, the scan flush through 16 chains of 345 to 492 flops (7,714 flops; the three new ones in chain 15), the scan order written for all of them, ``cfg_in_tready`` up 27.4 ns after a 64 ns reset with no unknown control output (23.4 ns on release 1.0's database, one fabric cycle later by design), and the clock report: mean ``core_clk`` insertion 342.3 ps and skew 86.4 ps at SS, and the sample port registers −28.8, +22.1 and +20.8 ps from the mean at SS, TT and FF.

The changed paths, worst slack at the two outputs in functional mode from sign-off's timing of each configuration (``timing/func/CORNER/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - port, corner
     - setup, release 1.0
     - setup, ECO 1
     - hold, release 1.0
     - hold, ECO 1
   * - ``cfg_in_tready``, SS
     - 1,543.9 ps, from the fabric reset synchronizer
     - 1,819.1 ps, from the ``cfg_in_tready`` flop
     - 177.6 ps, from ``in_drop``
     - 125.7 ps, from the ``cfg_in_tready`` flop
   * - ``cfg_in_tready``, TT
     - 1,678.3 ps
     - 1,863.5 ps
     - 120.2 ps
     - 88.5 ps
   * - ``cfg_in_tready``, FF
     - 1,754.4 ps
     - 1,888.9 ps
     - 86.5 ps
     - 66.1 ps
   * - ``cfg_out_tvalid``, SS
     - 1,647.3 ps, from the fabric reset synchronizer
     - 1,804.2 ps, from ``out_valid``
     - 139.4 ps, from ``out_valid``
     - 137.9 ps, from ``out_valid``
   * - ``cfg_out_tvalid``, TT
     - 1,744.2 ps
     - 1,852.5 ps
     - 96.4 ps
     - 97.1 ps
   * - ``cfg_out_tvalid``, FF
     - 1,797.6 ps
     - 1,880.7 ps
     - 71.9 ps
     - 73.2 ps

Each output now has one path, from its flop, so setup gains the logic that followed the flop, and hold at ``cfg_in_tready`` is that flop's clock-to-output, 20 to 52 ps shorter than the old shortest path and still above 66 ps at FF. The worst slacks of the whole block in functional mode move by 0.5 ps at most (figures above).

Run time
--------

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - release 1.0's flow to the GDS
     - 130.3, of which 104.6 detailed routing (run 6: 117 and 93)
   * - ECO 1: patched sources and their synthesis
     - 2.3
   * - ECO 1: netlist comparison, cone copy, placement, first routing round, ten checker passes, finishing and GDS
     - 46.1
   * - sign-off and own checks of release 1.0's database
     - 34.2 (sign-off 21.9, own checks 12.4)
   * - sign-off and own checks of ECO 1's database
     - 28.8 (sign-off 16.9, own checks 11.9)

The development runs that found the script's fix, a development sign-off and a CI run shared the machine with run 7 during its detailed routing and its ECO stage, which is why both took longer than in run 6 and in the development build. Against the 130 minutes of the flow to the GDS, the ECO cost 48 minutes of build and 28.8 minutes of sign-off and own checks; the first routing round of the ECO took 6 minutes and each checker pass 3 to 5.

Views
-----

``make views`` (9 minutes, beside the sign-off runs) wrote the GDS, the LEF abstract, Liberty models and SPEF at SS, TT and FF, both netlists and the SDC of each mode and corner from ECO 1's database, and ``make view-check`` read them back:

.. code-block:: text

   view_check_lef: PASS
   view_check_netlist: PASS
   view_compare: SS PASS, 276 port checks within 10 ps (setup) and 45 ps (hold); not compared: core_rst_n fabric_rst_n
   view_compare: TT FAIL, 26 of 276 checks
   view_compare: FF FAIL, 26 of 276 checks

Hold at every port agrees with the flat block within the check's 45 ps at SS, TT and FF, so the hold misses of release 1.0's models at the two configuration outputs are gone: model minus flat at ``cfg_in_tready`` +18.7, +14.3 and +11.4 ps at SS, TT and FF (release 1.0: +201.4, +145.6, +113.1), at ``cfg_out_tvalid`` +17.9, +12.9 and +10.1 ps (+161.4, +118.1, +90.0); the largest anywhere is +39.0 ps at ``scan_out[14]`` at SS. The only misses are setup at the 26 sample outputs at TT and FF, 10.62 to 11.43 and 10.64 to 11.34 ps worse in the model against the 10 ps tolerance, on the safe side. Their cause is found and cannot be carried by a Liberty model (runs/eco1.rst, Views: setup at the sample outputs), so they stay listed (``view_liberty_setup``).

What failed or went unchecked
-----------------------------

* ECO 1's database keeps the four routing markers above, so its routing and LVS checks fail. The fix is in commit ``9623c96`` and was judged on a development build only; the next release builds it.
* ECO 1's configuration has no recorded figures: its first ``signoff run --record`` waits for a clean database.
* The mutant scores, 25 of 30 on the frozen RTL (``nlc:mutants:all``) and 24 of 30 on ECO 1's patched RTL (``nlc_eco1:mutants:all``).
* The five ``bench_*`` rows of ``signoff/pending``.
* Setup at the 26 sample outputs in the Liberty models at TT and FF (``view_liberty_setup``).
* The SRAMs are timed and powered from their typical view only. The deck ran on 65 of the die's 324 windows in each configuration, as sign-off draws them.
