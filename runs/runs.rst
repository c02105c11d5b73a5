Runs
====

Every figure is from the flow's own timing (``make timing``) over the SS and FF corners in functional mode, with the SDC read as sign-off reads it (``scan_en`` held at 0) and 5% OCV. Parasitics are the placement's estimate, and extracted ones once routed. Clocks are ideal before the tree. Hold before the tree is not meaningful and is left out. Area is the standard cells without taps, and utilization counts them and the SRAMs over the L.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um²)
     - utilization
   * - first placement, TAPS = 4
     - 89dc4b8
     - detailed placement
     - 65,354
     - +8.5
     - 0
     -
     - not routed
     - not routed
     - 10,333 after the scan swap
     - 53.7% at the floorplan
   * - first placement, TAPS = 3
     - bb15b0a
     - detailed placement
     - 55,916
     - +52.4
     - 0
     -
     - not routed
     - not routed
     - 8,636 (8,702 after the scan swap)
     - 53.3% (53.6% at the floorplan)
   * - first clock tree, TAPS = 3
     - bb15b0a
     - clock tree and repair
     - 63,473
     - −9.1
     - −9.1
     - −10.0
     - not routed
     - not routed
     - 9,426
     - 56.6%
   * - first route, TAPS = 3
     - bb15b0a
     - detailed route, stopped at its 16th iteration
     -
     -
     -
     -
     - 0
     - 4
     -
     -
   * - route with the SRAMs 0.96 um apart, TAPS = 3
     - bb15b0a
     - detailed route and fill
     - 63,679
     - −3.8
     - −7.8
     - 0
     - 0
     - 0
     -
     -
   * - placement with buffered scan ports and a 20% slew margin, TAPS = 3
     - bb15b0a
     - detailed placement
     - 55,971
     - +22.9
     - 0
     -
     - not routed
     - not routed
     -
     -
   * - make signoff, run 1, frozen RTL
     - 9e27388
     - sign-off, whole
     - 63,514
     - −2.1
     - −6.1
     - +0.3
     - 0
     - 0
     - 9,420.6
     - 53.5%
   * - make signoff, run 3, with the ECO
     - 9e27388
     - sign-off, whole
     - 63,514
     - +8.9
     - 0
     - +0.3
     - 0
     - 0
     - 9,420.6
     - 53.5%
   * - make signoff, run 4, tree and chains to the clock plan
     - 9e27388 (flow f90ddd3)
     - sign-off, whole, failed
     - 59,365
     - +8.3
     - 0
     - −3.1
     - 0
     - 0
     - 9,124.3
     - 53.5%
   * - make signoff, run 5, release 1.0
     - 9e27388 (flow ddd5724)
     - sign-off, whole, OPEN after the record run
     - 59,455
     - +13.5
     - 0
     - +10.2
     - 0
     - 0
     - 9,115.9
     - 53.5%
   * - make signoff, run 6, release 1.1
     - 9e27388 (flow 845ca18)
     - sign-off, whole, OPEN
     - 59,455
     - +13.5
     - 0
     - +10.2
     - 0
     - 0
     - 9,115.9
     - 53.5%
   * - make eco1 and signoff-eco1, ECO 1 on run 6's database (development build)
     - 9e27388 and eco/eco1/rtl.patch
     - sign-off, whole, FAIL on corner spacing
     - 59,515
     - +13.6
     - 0
     - +4.1
     - 0
     - 24
     - 9,121.4
     - 53.5%
   * - make eco1 and signoff run, ECO 1 with obstructions kept across checker passes (development build, script of 9623c96)
     - 9e27388 and eco/eco1/rtl.patch
     - sign-off, whole, FAIL on the first record only
     - 59,515
     - +13.5
     - 0
     - +10.3
     - 0
     - 0
     - 9,121.4
     - 53.5%
   * - make signoff, run 7, release 1.2, release 1.0's database
     - 9e27388 (flow 0a21f28)
     - sign-off, whole, OPEN
     - 59,455
     - +13.5
     - 0
     - +10.2
     - 0
     - 0
     - 9,115.9
     - 53.5%
   * - make signoff, run 7, release 1.2, ECO 1's database
     - 9e27388 and eco/eco1/rtl.patch (flow 0a21f28)
     - sign-off, whole, FAIL on 4 router markers (3 shorts) and the first record
     - 59,515
     - +13.5
     - 0
     - +10.3
     - 0
     - 4 router markers, deck 0
     - 9,121.4
     - 53.5%
   * - signoff run --record, ECO 1's configuration, on the development build of 9623c96's script
     - 9e27388 and eco/eco1/rtl.patch
     - sign-off, whole, OPEN; first recorded figures of the configuration
     - 59,515
     - +13.5
     - 0
     - +10.3
     - 0
     - 0
     - 9,121.4
     - 53.5%
   * - make signoff, run 8, release 1.3, release 1.0's database
     - 9e27388 (flow d82a56d)
     - sign-off, whole, OPEN
     - 59,455
     - +13.5
     - 0
     - +10.2
     - 0
     - 0
     - 9,115.9
     - 53.5%
   * - make signoff, run 8, release 1.3, ECO 1's database
     - 9e27388 and eco/eco1/rtl.patch (flow d82a56d)
     - sign-off, whole, OPEN
     - 59,515
     - +13.5
     - 0
     - +10.3
     - 0
     - 0
     - 9,121.4
     - 53.5%
   * - make eco2, development build, taps one buffer up, gates only
     - 9e27388 and eco/eco1, eco/eco2 patches (working tree)
     - sign-off, whole, FAIL (frozen except list, record)
     - 59,521
     - +4.7
     - 0
     - +3.1
     - 0
     - 0
     - 9,123
     - 53.5%
   * - make eco2, development build, nearest taps, gates only
     - the same
     - sign-off, timing only; clock report FAIL at SS (−30.1 ps)
     - 59,521
     - +4.7
     - 0
     - +6.0
     - 0
     -
     -
     - 53.5%
   * - make eco2, development build, final tap rule, gates and swap
     - the same
     - sign-off, whole, OPEN (mutants)
     - 59,521
     - +5.2
     - 0
     - +7.6
     - 0
     - 0
     - 9,123
     - 53.5%

   * - run 9, empty build folder, release 1.0's database
     - 9e27388 (flow d2905aa)
     - sign-off, whole, OPEN
     - 59,455
     - +13.5
     - 0
     - +10.2
     - 0
     - 0
     - 9,115.9
     - 53.5%
   * - run 9, ECO 1's database
     - 9e27388 and eco/eco1/rtl.patch (flow d2905aa)
     - sign-off, whole, OPEN
     - 59,515
     - +13.5
     - 0
     - +10.3
     - 0
     - 0
     - 9,121.4
     - 53.5%
   * - run 9, ECO 2's database
     - 9e27388 and eco/eco1, eco/eco2 patches (flow d2905aa)
     - sign-off, whole, OPEN
     - 59,521
     - +5.2
     - 0
     - +7.6
     - 0
     - 0
     - 9,123
     - 53.5%
   * - make eco3, first whole build, on run 9's ECO 2 database
     - 9e27388 and eco/eco1, eco/eco2, eco/eco3 patches (working tree)
     - ECO routing, 2 router markers left after ten checker passes; stopped in finishing
     - 59,681 placed
     - +15.6 at the parser's endpoints, placement estimate
     -
     -
     - 0
     - 2 router markers
     -
     - 53.5%
   * - make eco3, second build, on run 9's ECO 2 database
     - 9e27388 and eco/eco1, eco/eco2, eco/eco3 patches (flow f89918a)
     - ECO routing, 15 markers after eight checker passes; stopped
     - 59,681 placed
     -
     -
     -
     - 0
     - 15 router markers
     -
     - 53.5%
   * - run 10, release 1.0's database
     - 9e27388 (flow a1d0cab, database of run 9)
     - sign-off, whole, OPEN
     - 59,455
     - +13.5
     - 0
     - +10.2
     - 0
     - 0
     - 9,115.9
     - 53.5%
   * - run 10, ECO 1's database
     - 9e27388 and eco/eco1/rtl.patch (database of run 9)
     - sign-off, whole, OPEN
     - 59,515
     - +13.5
     - 0
     - +10.3
     - 0
     - 0
     - 9,121.4
     - 53.5%
   * - run 10, ECO 2's database
     - 9e27388 and eco/eco1, eco/eco2 patches (database of run 9)
     - sign-off, whole, OPEN
     - 59,521
     - +5.2
     - 0
     - +7.6
     - 0
     - 0
     - 9,123
     - 53.5%
   * - run 10, ECO 3's database (third build)
     - 9e27388 and eco/eco1, eco/eco2, eco/eco3 patches (flow a1d0cab)
     - sign-off, whole, FAIL (equivalence, RTL, gate-level simulation, routing, DRC, slack, record)
     - 59,681
     - −13.7
     - −13.7
     - +6.2
     - 0
     - 5 router markers, 1 deck violation
     - 9,136
     - 53.5%
   * - make eco3, fourth build (proved patch), on run 9's ECO 2 database
     - 9e27388 and eco/eco1, eco/eco2, eco/eco3 patches (flow 9cc215f)
     - ECO routing, 359, 271, 253 and 353 markers in four checker passes; stopped
     - 1,337 cells added, 808 removed
     - −49.2 placement estimate (held scan-enable paths)
     -
     -
     - 0
     - 353 router markers
     -
     - 53.5%
   * - run 11, layout 2 (taps one buffer up)
     - 9e27388 and eco/eco1, eco/eco2, eco/eco3 patches (flow 483c15a)
     - sign-off, whole, FAIL (crossings, mutants); clock report FAIL (insertion 366.4 ps, skew 116.7 ps)
     - 60,065
     - +16.8
     - 0
     - +10.0
     - 0
     - 0
     - 9,145.9
     - 53.6%
   * - run 12, layout 2 (gates on the feed nets)
     - 9e27388 and eco/eco1, eco/eco2, eco/eco3 patches (flow 78c85ab)
     - sign-off, whole, OPEN (mutants); clock report FAIL (insertion 367.3 ps, skew 103.2 ps)
     - 60,110
     - +5.2
     - 0
     - +10.1
     - 0
     - 0
     - 9,148.9
     - 53.6%
   * - run 13, make signoff on run 12's database
     - 9e27388 and eco/eco1, eco/eco2, eco/eco3 patches (flow 971b1f9)
     - sign-off, whole, OPEN (mutants), record passes; clock report FAIL
     - 60,110
     - +5.2
     - 0
     - +10.1
     - 0
     - 0
     - 9,148.9
     - 53.6%
   * - run 14, release 1.4, layout 2 (buffer distance for the tree builder)
     - 9e27388 and eco/eco1, eco/eco2, eco/eco3 patches (flow 74548aa)
     - sign-off, whole, OPEN (mutants), record passes; own checks pass (clock report: insertion 322.6 ps, skew 80.4 ps)
     - 59,947
     - +8.0
     - 0
     - +10.3
     - 0
     - 0
     - 9,147.6
     - 53.6%

The ECO 2 builds are recorded in ``eco2.rst``, runs 9 and 10 and the ECO 3 builds in ``eco3.rst``, and runs 11 to 14 of layout 2 in ``layout2.rst``. The routed runs are timed by sign-off itself, with extracted parasitics at SS, TT and FF. The record of the placement runs is in ``first_placement.rst``, that of the first sign-off runs in ``first_signoff.rst`` and that of runs 4 and 5 in ``closure.rst``, and that of run 6 in ``release_1_1.rst``, that of ECO 1 in ``eco1.rst``, that of run 7 in ``release_1_2.rst``, and that of run 8 in ``release_1_3.rst``. ``releases.rst`` lists the releases with their commits, runs and verdicts. Power by mode gives each test's power at SS and TT on run 3's database, and the release records that of runs 5 and 6.
