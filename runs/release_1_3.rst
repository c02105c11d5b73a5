Release 1.3
===========

Release 1.3 is commit ``d82a56d``. Run 8 built it with ``make signoff`` from a fresh clone into an empty build folder, on eight threads, in 198.3 minutes, with nothing else on the machine but a CI run in its first 17 minutes: 118.7 to release 1.0's GDS, then ECO 1 on that database (27.9), then sign-off and the project's own checks on both databases. ``make views`` and ``make view-check`` ran on the same build, on ECO 1's database. ``make signoff`` exited with 0.

Verdicts
--------

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 813 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN nlc (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed, 162 s
   PASS  lvs          7 of 7 items passed, 223 s
   PASS  drc          3 of 3 items passed, 708 s
   PASS  routing      6 of 6 items passed, 760 s
   OPEN  mutants      1 of 2 items passed, 856 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN nlc_eco1 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults

Both configurations give SIGNOFF OPEN, each with its mutant score as the one open check (``nlc:mutants:all``, ``nlc_eco1:mutants:all`` in ``signoff/pending``). Every other check passes on ECO 1's database: routing with no router marker, the kit's deck in the 65 windows it drew, LVS by tracing, frozen, goals, equivalence with the patched synthesis, the RTL check against the patched RTL, the bench on RTL and both netlists, coverage, crossings, timing in both modes at SS, TT and FF, clocks, electrical, power and drop, and the record. SIGNOFF PASS was not reached, since the mutant scores are under their bar.

What changed since 1.2
----------------------

* The ECO script of commit ``9623c96``: each checker pass keeps the obstructions of the earlier passes, and a short sends both of its nets back to the router. In run 8 the passes found 30, 10, 4, 1, 1 and 0 markers on the routed nets or new cells and routed 27, 13, 7, 2 and 2 nets again, so the stage wrote its database after the sixth of its ten passes. The sixth pass also left one corner-spacing marker on M3 at a tile edge of the checker to sign-off (``_007878_``, a net that the ECO routed, and ``net5965``, a held one); sign-off's routing check finds no marker there. Release 1.2's script left four markers.
* ECO 1's configuration has recorded figures in ``runs/signoff.csv``. They come from ``signoff run signoff/nlc_eco1.toml --record`` on the development build of the same script (runs/eco1.rst, Sign-off of the routed database). Run 8's ECO 1 database is that build's: its final DEF is the same apart from the header, and run 8's record check compared all 19 items with those rows and passed.
* The flow that builds release 1.0's database did not change: run 8's final DEF of it equals run 7's apart from the header, and its record check passed against run 5's rows.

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
     - +498.8, +627.7, +697.3
   * - hold WNS at SS, TT, FF (ps)
     - +16.2, +16.7, +10.2
     - +16.4, +16.2, +10.3
   * - placed cells, cell area
     - 59,455, 9,115.9 um²
     - 59,515, 9,121.4 um²
   * - wire, vias
     - 342,593 um, 636,617
     - 343,131 um, 637,703
   * - router markers, deck violations in its windows
     - 0, 0
     - 0, 0
   * - power at SS (with 5 mW a SRAM), static drop
     - 71.47 mW, 2.05%
     - 71.47 mW, 2.05%
   * - mean ``core_clk`` insertion at SS
     - 342.3 ps
     - 342.3 ps
   * - coverage, lines and branches
     - 99.2%, 97.7%
     - 99.2%, 97.7%
   * - mutants caught, all and control
     - 25 of 30, 18 of 20
     - 24 of 30, 17 of 20

ECO 1's frozen figures against release 1.0's final database: 144 cells added (141 copied gates and three scan flops), 84 removed, none moved or resized, 294 nets rerouted, within the goals of 216, 126, 0 and 412. ``make eco`` was not run again, since timing passes.

The project's own checks pass on both databases. On ECO 1's: SLVT 8.0%, utilization 53.5% at the floorplan and 53.3% placed, idle and partial-load power 12.6% and 51.9% of full load at SS, the scan flush through 16 chains of 345 to 492 flops (7,714 flops), the scan order written for all of them (the same as run 7's, doc/scan_chains.tsv), ``cfg_in_tready`` up 27.4 ns after a 64 ns reset with no unknown control output, and the clock report: mean ``core_clk`` insertion 342.3 ps and skew 86.4 ps at SS, and the sample port registers −28.8, +22.1 and +20.8 ps from the mean at SS, TT and FF. On release 1.0's they repeat run 7 (sample port registers −28.7, +22.0 and +20.7 ps).

The changed paths, worst slack at the two outputs in functional mode from sign-off's timing of each configuration in run 8 (``timing/func/CORNER/sta.tsv``):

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
     - 125.8 ps, from the ``cfg_in_tready`` flop
   * - ``cfg_in_tready``, TT
     - 1,678.3 ps
     - 1,863.4 ps
     - 120.2 ps
     - 88.5 ps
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
   * - ``cfg_out_tvalid``, TT
     - 1,744.2 ps
     - 1,853.3 ps
     - 96.4 ps
     - 96.5 ps
   * - ``cfg_out_tvalid``, FF
     - 1,797.6 ps
     - 1,881.3 ps
     - 71.9 ps
     - 72.7 ps

Each output has one path, from its flop, so setup gains the logic that followed the flop, and hold at ``cfg_in_tready`` is that flop's clock-to-output, 20 to 52 ps shorter than the old shortest path and still 66 ps or more at FF. The worst slacks of the whole block in functional mode move by 0.5 ps at most (figures above).

A picture of the ECO's region of the die, 0 to 68 um by 0 to 34 um, on run 8's ECO 1 database: ``runs/eco1_region.png``. The 144 cells that ECO 1 added are framed in blue and the 210 nets that it routed are drawn in red over a pale layout (``make eco1-marks``, then ``make picture STAGE=final`` with ``RESULTS`` at ECO 1's results, ``PICTURE_BOX="0 0 68 34"``, ``PICTURE_SIZE="1360 680"`` and ``PICTURE_MARK`` at the list). The frozen check's 294 rerouted nets also count the 84 nets that went with the removed gates, which the final database no longer holds. The whole die is ``runs/layout.png``, ECO 1's final database of run 8 without the supply grid and signal wires (``PICTURE_ROUTING=0``, 800 pixels).

Run time
--------

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - release 1.0's flow to the GDS
     - 118.7, of which 98.7 detailed routing (run 7: 130.3 and 104.6, beside development runs)
   * - ECO 1: patched sources and their synthesis
     - 2.1
   * - ECO 1: netlist comparison, cone copy, placement and first routing round
     - 4.9
   * - ECO 1: six checker passes (7.2, 4.7, 3.0, 1.4, 1.3 and 0.6)
     - 18.2
   * - ECO 1: finishing and GDS
     - 2.6
   * - sign-off and own checks of release 1.0's database
     - 25.1 (sign-off 14.8, own checks 10.3)
   * - sign-off and own checks of ECO 1's database
     - 26.6 (sign-off 15.3, own checks 11.4)
   * - ``make views``, then ``make view-check``
     - 6.3 and 2.3, beside the sign-off runs

Against the 118.7 minutes of the flow to the GDS, the ECO cost 27.9 minutes of build and 26.6 of sign-off and own checks. Sign-off and the own checks of both databases took 51.7 minutes together.

Views
-----

``make views`` wrote the GDS, the LEF abstract, Liberty models and SPEF at SS, TT and FF (each corner in an openroad session of its own), both netlists and the SDC of each mode and corner from ECO 1's database, and ``make view-check`` read them back:

.. code-block:: text

   view_check_lef: 159 signal pins compared, obstructions on M1 to M7 over the L
   view_check_lef: PASS
   view_check_netlist: netlist 59521 instances, database 59521 without physical-only cells
   view_check_netlist: netlist with physical cells 144494 instances, database 144494
   view_check_netlist: PASS
   view_compare: SS setup, largest model minus flat slack -8.99 ps at out_data[0]
   view_compare: SS hold, largest model minus flat slack +38.99 ps at scan_out[14]
   view_compare: SS PASS, 276 port checks within 10 ps (setup) and 45 ps (hold); not compared: core_rst_n fabric_rst_n
   view_compare: TT setup, largest model minus flat slack -11.43 ps at out_data[0]
   view_compare: TT hold, largest model minus flat slack +31.72 ps at scan_out[8]
   view_compare: TT FAIL, 26 of 276 checks
   view_compare: FF setup, largest model minus flat slack -11.34 ps at out_valid
   view_compare: FF hold, largest model minus flat slack +25.30 ps at scan_out[8]
   view_compare: FF FAIL, 26 of 276 checks

.. list-table::
   :header-rows: 1

   * - corner
     - result
     - hold at ``cfg_in_tready``, model minus flat
     - hold at ``cfg_out_tvalid``, model minus flat
     - setup at the 26 sample outputs, model minus flat
   * - SS
     - PASS, 276 checks
     - +18.7 ps
     - +17.9 ps
     - −5.6 to −9.0 ps
   * - TT
     - FAIL, 26 of 276
     - +14.3 ps
     - +12.9 ps
     - −10.62 to −11.43 ps
   * - FF
     - FAIL, 26 of 276
     - +11.4 ps
     - +10.1 ps
     - −10.64 to −11.34 ps

Hold agrees with the flat block within the check's 45 ps at every port at SS, TT and FF; release 1.0's models read it up to 201.4 ps better at ``cfg_in_tready``. The only misses are setup at the 26 sample outputs at TT and FF, over the 10 ps tolerance on the safe side, the same figures as in run 7. Their cause is in runs/eco1.rst (Views: setup at the sample outputs), and they stay listed as ``view_liberty_setup``.

What failed or went unchecked
-----------------------------

* The mutant scores: 25 of 30 on the frozen RTL (``nlc:mutants:all``, marked as a fault of the command, whose proofs still run under a 20 s CPU limit in this run) and 24 of 30 on ECO 1's patched RTL (``nlc_eco1:mutants:all``). The bench was not changed for this release.
* The five ``bench_*`` rows of ``signoff/pending``.
* Setup at the 26 sample outputs in the Liberty models at TT and FF (``view_liberty_setup``).
* The recorded figures of ECO 1's configuration were written on a development build, not on run 8's; run 8's database is the same and its record check passed against them.
* The SRAMs are timed and powered from their typical view only. The deck ran on 65 of the die's 324 windows in each configuration, as sign-off draws them.
