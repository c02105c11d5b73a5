Layout 2: the whole flow on the patched RTL
===========================================

ECO 3's proved patch copies 1,319 gates into ECO 2's database, and its fourth build did not converge in routing among the held wires of the parser's region (ECO 3: SWAP_NOW order, The fourth build). The statement of work's ECO rule allows a new run in place of an ECO, so layout 2 lays out the mended design again from synthesis. The frozen RTL and bench stay as they are, as the lock requires, and ``make`` builds a copy of them with the patches of ECO 1, ECO 2 and ECO 3 applied: the registered configuration handshake, the SRAM clock gates, and the parser's hold behind a deferred ``SWAP_NOW``. That copy is exactly the RTL and bench that ``signoff/nlc_eco3.toml`` judged, and ``signoff/nlc_layout2.toml`` judges the new database with the locked limits.

What changed in the build
-------------------------

``VARIANT`` names the design that ``make`` builds. The default, ``layout2``, adds a ``source`` stage ahead of synthesis, which copies ``rtl/``, ``tb/`` and ``design.json`` into ``build/layout2/source``, applies the five patches in ``eco/`` and writes ``build/layout2/design.json`` with the copy's paths. Each stage's hash counts the frozen files and the patches, so a fresh checkout reruns nothing whose inputs are unchanged. ``VARIANT=base`` still builds the frozen RTL, which is release 1.0's database up to the clock tree; from run 14's commit on its tree has the buffer distance too (Run 14). The ECO stages have left the Makefile. Their scripts and configurations stay in the tree and run at commit ``c21e135``.

The floorplan, power grid, placement, routing and finishing scripts are release 1.0's. Only the clock scripts changed, because the six SRAM clock gates are now in the netlist before the tree is built. ``flow/nlc/clock_prepare.tcl`` finds each SRAM's clock pin behind its gate and takes the gate's clock pin off the tree builder instead of the SRAM's, so the gate and its SRAM are not put on a macro tree of their own. After the tree, ``flow/nlc/clock.tcl`` gives each SRAM its ``BUFx12f`` as before, drives that buffer from the gate, and puts the gate on the net that fed the buffer, the feed of the leaf buffer nearest the SRAM. Run 11 hung the gates one buffer higher instead, to make up for the gate's own 35 ps at SS as ECO 2 had done, and that made the tree late (Run 11). The script fails if an SRAM's clock pin has any driver other than a port or a clock gate. An SRAM without a gate, as in release 1.0, is handled as before. From run 14 on, ``clock_prepare.tcl`` also gives the tree builder a buffer distance of 100 um, so that the depth of the gate tree no longer turns on the placement of a few gates (Run 14).

Run 11
------

Run 11 was ``make signoff`` from a fresh clone of commit ``483c15a`` on eight threads, into the build folder of runs 9 and 10, which held no stage of layout 2 but the ``source`` copy made from the same files. Synthesis of the patched copy gives 57,743 cells, 12,268 um² with the SRAMs, and the floorplan step 53.6% starting utilization of the L. The flow reached the GDS in 83 minutes, 64 of them in detailed routing, whose checker went from 18,398 markers after the first iteration to none after the eighth. Global routing had no overflow. The clock step placed each gate one buffer above the feed of its SRAM's buffer (commit ``483c15a``):

.. code-block:: text

   clock: u_capture.cap1_a.u_clock_gate.u_icg clocked from clknet_2_1__leaf_core_clk
   clock: u_capture.cap1_a.u_ram clk on its own buffer, fed by clknet_leaf_17_core_clk, leaf driver 17.8 um away
   clock: u_estimator.ref_b.u_clock_gate.u_icg clocked from delaynet_50_core_clk
   clock: u_estimator.ref_b.u_ram clk on its own buffer, fed by clknet_2_1__leaf_core_clk, leaf driver 51.9 um away
   clock: core_clk ungated registers -10.6 ps from the mean, sample port registers -1.5 to +23.2 ps

Once the GDS stood, the sign-off that ``make signoff`` had started was stopped and ``signoff run signoff/nlc_layout2.toml --record`` was run on the same database, with the own checks and ``make views`` beside it. Sign-off gave SIGNOFF FAIL with 26 checks passed:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 55 s
           fail synchroniser/u_request_fifo.wr_gray: u_request_fifo.rd_binary[3], u_response_fifo.rd_binary[3]: matches no crossing that an earlier entry has not taken
   FAIL  mutants      1 of 2 items passed, 857 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   SIGNOFF FAIL nlc_layout2 (not signed off): 26 passed; failed: mutants, crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of the layout passed: routing with no marker, the kit's deck, LVS by tracing, equivalence with the patched synthesis, the RTL check, the bench on the RTL and both netlists, timing in both modes at SS, TT and FF (setup +16.8 ps and hold +10.0 ps at worst), clocks, electrical, power and drop. The mutant score was not yet listed in ``signoff/pending`` at ``483c15a``. The crossing entry, copied from release 1.0's configuration, lists the top bits of the FIFOs' binary read counters, because release 1.0's synthesis keeps one flop for the top bits of the Gray and the binary count. Synthesis of the patched copy keeps ``rd_gray[3]`` apart, so those names matched nothing. Layout 2's entry now names the Gray pointers alone.

The own checks passed but one. ``make clock-report`` failed:

.. code-block:: text

   clock       registers    min_ps   mean_ps    max_ps   skew_ps     port_ps
   core_clk        7369     306.6     366.4     423.3     116.7        15.7
   clock_report: FAIL, mean core_clk insertion delay 366.4 ps, over 355 ps

1,237 registers came 34 ps or more after the mean, 992 of them the estimator's ``p_regs`` and ``term_regs``. Their clock passes ``delaynet_50_core_clk``, ``clknet_2_1__leaf_core_clk`` and ``delaynet_31_core_clk``, the nets on which the gates of ``ref_b``, ``cap1_a`` and ``cap0_b`` hung, each with a wire of up to 52 um to the gate beside its SRAM. The gates' taps one buffer up put those wires on the gate tree above many clock gates. Commit ``78c85ab`` therefore puts each gate where its SRAM's buffer used to take its clock, on the feed net, so the tree carries the same loads as release 1.0's. The SRAM is then clocked about 35 ps later at SS. In run 11 its read paths had at least 426.9 ps of setup at SS (``ref_a``) and its inputs at least 10.6 ps of hold at FF (``make sram-clocks``), and the flow repairs hold after the tree, so that costs nothing that sign-off judges. With wires estimated from placement, the clock report reads run 12's tree at a mean of 428.2 ps and a skew of 96.1 ps, against 432.4 and 107.1 ps on run 11's final database and 426.7 and 101.6 ps on release 1.0's, whose extracted figures are 342.3 and 86.4 ps.

``make views`` and ``make view-check`` passed on run 11's database at SS, TT and FF. The models read setup at every port within 10 ps of the flat block (at most −8.78 ps, ``out_data[13]`` at TT) and hold within −7.72 to +8.47 ps, so the setup misses at the sample outputs of releases 1.2 and 1.3 did not recur here.

Run 12
------

Run 12 was ``make final`` from a fresh clone of commit ``78c85ab`` on eight threads, on run 11's build folder, so only the clock tree and the stages after it ran again (74 minutes, 64 of them in detailed routing, from 18,282 markers after the first iteration to none after the eighth). ``signoff run signoff/nlc_layout2.toml --record`` then judged the database and wrote its figures to ``runs/signoff.csv``, with the own checks, ``make views`` and ``make view-check`` beside it:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 784 s
   SIGNOFF OPEN nlc_layout2 (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but the mutant score passes, and that stands in ``signoff/pending`` (``nlc_layout2:mutants:all``). The record check is not applicable in a recording run.

The clock report still fails, with the SRAM gates on the feed nets:

.. code-block:: text

   clock       registers    min_ps   mean_ps    max_ps   skew_ps     port_ps
   core_clk        7369     309.8     367.3     412.9     103.2        21.0
   clock_report: FAIL, mean core_clk insertion delay 367.3 ps, over 355 ps

The latest registers came 10 ps earlier than in run 11 and the skew fell by 13.5 ps, but the mean did not move. Against release 1.0's tree, register by register, layout 2's arrive 25.0 ps later on average, and the difference spreads from −50 to +70 ps: ``g_lane[0]`` +44.2 ps, ``u_input`` +50.9, ``u_estimator`` +25.7, ``g_lane[1]`` +17.6, ``u_config`` +5.9. The tree builder built another tree on the new placement. Its region of clock-gate sinks is 100.8 by 91.9 in its log against 90.4 by 90.4 for release 1.0, and its first segment 26 against 22. The placer put the input stage's clock gate (``u_input.u_input_gate``) and the request FIFO's pointer gates 6.9 to 13.1 um from the west edge, where release 1.0 had them at 15.8 to 19.0 um, which widens the gate tree's region. The ungated registers, which the builder balances against the gate tree with a string of delay buffers, sit 14 buffers deep in layout 2 against 12 in release 1.0 (67 delay buffers against 64). The clock path of the reference register that the input budget counts from (``u_estimator.u_mac0.negative_0[2]`` in release 1.0, ``g_lane[0].u_lane_sum.s7_sum[40]`` in layout 2), timed on sign-off's parasitics at SS, shows where the gate tree grew:

.. code-block:: text

   release 1.0                                          layout 2
   core_clk (in)                      93.3             core_clk (in)                      80.4
   clkbuf_0_core_clk/Y               136.6             clkbuf_0_core_clk/Y               121.2
   clkbuf_2_2_0_core_clk/Y           183.8             delaybuf_51_core_clk/Y            143.4
   delaybuf_22_core_clk/Y            221.0             clkbuf_1_1_0_core_clk/Y           172.8
   clkbuf_leaf_18_core_clk/Y         252.4             delaybuf_25_core_clk/Y            196.8
   u_mac0.input_gate.u_icg/GCLK      294.8             clkbuf_2_3__f_core_clk/Y          218.5
                                                       delaybuf_13_core_clk/Y            253.5
                                                       clkbuf_leaf_21_core_clk/Y         289.4
                                                       u_stage7_gate.u_icg/GCLK          327.9

Below the root buffer the clock passes seven buffers to the gate against four: one more level of the builder's tree and three of its delay buffers against one. With wires estimated from placement, the clock report reads run 12's tree like release 1.0's (mean 428.2 against 426.7 ps), so the estimate before routing did not show the difference. Why the builder made the gate tree deeper was not traced further. A bound on the western gates' placement, or another setting of the tree builder, was not tried. The miss stands in ``signoff/pending`` as ``clock_tree_insertion``. The sample port registers stay within 21.0 ps of the mean at SS (+14.5 at TT, +14.8 at FF, DR9), and sign-off's own clock checks pass: port skew 21.0 ps against its 44.4 ps at SS and clock slew 38.9 ps against 60 ps at TT.

The SRAMs on their gates (``make sram-clocks``, on sign-off's parasitics):

.. list-table::
   :header-rows: 1

   * - SRAM
     - clock arrival at SS
     - setup at its inputs, SS
     - hold at its inputs, FF
     - gate enable setup, SS
   * - ``cap0_a``
     - 370.2 ps
     - 263.7 ps
     - 27.4 ps
     - 210.3 ps
   * - ``cap0_b``
     - 421.0 ps
     - 353.6 ps
     - 12.6 ps
     - 266.5 ps
   * - ``cap1_a``
     - 331.8 ps
     - 259.1 ps
     - 60.7 ps
     - 177.6 ps
   * - ``cap1_b``
     - 381.5 ps
     - 342.2 ps
     - 14.8 ps
     - 237.9 ps
   * - ``ref_a``
     - 372.3 ps
     - 278.9 ps
     - 10.5 ps
     - 213.0 ps
   * - ``ref_b``
     - 308.5 ps
     - 303.7 ps
     - 14.1 ps
     - 244.9 ps

Run 13
------

Run 13 was ``make signoff`` from a fresh clone of commit ``971b1f9`` on run 12's build folder. Every stage's hash matched, so it rebuilt nothing and ran sign-off (17 minutes) and the own checks (8.5 minutes), 25.6 minutes in all:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 852 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN nlc_layout2 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   clock_report: FAIL, mean core_clk insertion delay 367.3 ps, over 355 ps
   make: *** [Makefile:217: signoff] Error 1

The record check compared run 13's figures with those that run 12 recorded and passed. The own checks repeat run 12's figures, and the scan order that they wrote equals ``doc/scan_chains.tsv``. ``make signoff`` failed on the clock report alone.

Run 14
------

Run 14 was ``make signoff`` from a fresh clone of commit ``74548aa`` into an empty build folder, on eight threads, with a four-thread trial of the clock tree alone (below) beside it in its first 12 minutes. It took 102.3 minutes: 76.0 to the GDS, of which 58.2 in detailed routing (18,501 markers after the first iteration, none after the sixth), then sign-off (16.1) and the own checks (10.2). Synthesis, the scan stitch, the floorplan and placement have the same stage hashes as in runs 11 and 12, and the placed database is the same file as run 12's. ``make signoff`` exited with 0, and ``make views`` and ``make view-check`` ran on the same build afterwards. Commit ``74548aa`` is release 1.4 (runs/releases.rst).

Why the gate tree was deeper
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder makes the ``core_clk`` tree in three parts: an H-tree over the clock pins of the 159 gates, clustered up to four to a leaf buffer, one over the 216 ungated registers, and a local tree below each gate, and then balances them with delay buffers. Its logs of the clock-tree stage (``4_1_cts.log``) for release 1.0's placement and for run 12, on the same placement as run 14, differ in the gate tree (the builder gives lengths in units of 1.35 um):

.. list-table::
   :header-rows: 1

   * - tree over the gates
     - release 1.0
     - run 12
   * - gate clusters
     - 40
     - 41
   * - region of the clusters
     - 90.38 × 90.40 units (122.0 × 122.0 um)
     - 100.79 × 91.92 units (136.1 × 124.1 um)
   * - first level
     - north-south, 22 units, no buffer
     - east-west, 26 units, a ``BUFx8`` (``clkbuf_1_0_0``, ``clkbuf_1_1_0``)
   * - second and last level
     - 22 units, a ``BUFx8`` in each segment (``clkbuf_2_*_0``)
     - 22 units, no buffer in the segments, so a ``BUFx12f`` forced at each branch point (``clkbuf_2_*__f``)
   * - path depth that the builder reports
     - 3 to 3
     - 3 to 4
   * - delay buffers in the ``core_clk`` tree
     - 59
     - 62

The builder takes each level's wire from its characterization, and whether that wire holds a buffer turns on the level's length and on what drives it. In release 1.0 the 22-unit first level took none and the second took one. In run 12 the 26-unit first level took one, the second then took none, and the builder forced a buffer at each branch point of the last level, as it does when a segment there has none. Every gate's path thus held one buffer more. The first level splits the region across its longer side: release 1.0's region was 0.02 units taller than wide, and run 12's came out 8.87 units wider than tall, because its west edge lies at 5.49 units (7.4 um) against 17.36 (23.4 um). The gates nearest the die's west edge are the input stage's gate (``u_input.u_input_gate``) and the request FIFO's read-pointer gate, 6.9 and 13.1 um from it, against 15.8 and 16.4 um in release 1.0. On sign-off's parasitics at SS, run 12's 159 ``core_clk`` gates were clocked 312.5 ps after the edge on average against 282.7 ps in release 1.0, through 7.45 buffers between the port and the gate on average against 5.09 (3.46 and 2.09 of them delay buffers), while the local trees took 92.1 ps from a gate to its registers in both. The ungated registers' string of delay buffers, balanced against the gate tree, grew with it.

The mend
~~~~~~~~

Commit ``74548aa`` gives the builder a buffer distance of 100 um in ``flow/nlc/clock_prepare.tcl`` (``set_cts_config -distance_between_buffers 100``). The trunk's path from the root to a branch point of the gate tree's last level is 35 + 30 um on run 12's region and 30 + 30 um on release 1.0's, so the builder puts no buffer inside a segment, only the forced one at each last branch point, and the trunk is the root buffer and that one whichever way the first level runs. No other setting of the tree and no other stage changed.

The clock tree alone was built with the setting on both placements, on layout 2's before the run and on release 1.0's beside its first 12 minutes, and the clock report's script was run by hand on each clock-tree database at SS with wires from global routing (``global_route``, then ``estimate_parasitics -global_routing``, in place of the placement estimate):

.. list-table::
   :header-rows: 1

   * - placement, tree
     - builder's path depth
     - mean insertion
     - skew
     - sample port registers
   * - release 1.0, stock
     - 3 to 3
     - 408.0 ps
     - 92.9 ps
     - −29.5 ps
   * - release 1.0, 100 um
     - 3 to 3
     - 397.4 ps
     - 72.2 ps
     - −28.2 ps
   * - layout 2, stock (run 12)
     - 3 to 4
     - 423.9 ps
     - 97.0 ps
     - +26.9 ps
   * - layout 2, 100 um (run 14)
     - 2 to 3
     - 381.0 ps
     - 84.2 ps
     - +15.7 ps

On both placements the gate tree then has the root buffer, one ``BUFx12f`` at each last branch point (``clkbuf_2_*__f``) and the leaf buffers, with the first level north-south on release 1.0's placement and east-west on layout 2's. The estimate reads run 12's tree 15.9 ps later than release 1.0's, where extraction reads 25.0 ps, so it ranks trees but does not give sign-off's figure; the placement estimate read them 1.5 ps apart (Run 12). The register clock slew at TT read at most 35.0 ps on layout 2's tree with the setting, against 35.0 ps on run 12's and 33.0 ps on release 1.0's. Run 14's clock-tree database is the one of this trial: its log and its database's hash equal those of the trial on layout 2's placement. The clock script then took one delay buffer off the ungated string, where run 12's and release 1.0's took none:

.. code-block:: text

   clock: core_clk ungated registers +4.4 ps from the mean, sample port registers +9.6 to +18.7 ps
   clock: delaybuf_59_core_clk taken off the core_clk register tree
   clock: core_clk ungated registers -9.8 ps from the mean, sample port registers -0.8 to +17.1 ps

Result
~~~~~~

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 798 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN nlc_layout2 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every check but the mutant score passes, the record check among them: run 14's figures lie within 2% of those that run 12 recorded. ``signoff run signoff/nlc_layout2.toml --record`` on the same build then wrote run 14's figures to ``runs/signoff.csv`` (SIGNOFF OPEN, 27 passed, the record check not applicable in a recording run). The own checks all pass, and ``make clock-report`` reads (its ``core_clk`` line at each corner, with the corner put in front, and its verdict at SS):

.. code-block:: text

   corner  clock       registers    min_ps   mean_ps    max_ps   skew_ps     port_ps
   SS      core_clk        7369     284.4     322.6     364.8      80.4        10.9
   TT      core_clk        7369     201.4     231.5     260.8      59.4        10.7
   FF      core_clk        7369     157.7     183.3     205.4      47.7        10.5
   clock_report: PASS at SS, sample port registers within 30.0 ps of the mean core_clk arrival (+10.9 ps), mean insertion 322.6 ps within 355 ps, global skew 80.4 ps within 90 ps

against 367.3, 264.1 and 208.3 ps mean, 103.2, 75.6 and 60.9 ps skew and +21.0, +14.5 and +14.8 ps at the sample port registers in run 12, and 342.3 ps and 86.4 ps at SS in release 1.3. The 159 ``core_clk`` gates are clocked 264.4 ps after the edge on average, through 5.49 buffers (2.50 of them delay buffers), and 164 of the 165 gates' paths hold three buffers besides the delay buffers. Sign-off's clock checks pass with port skew 10.9 ps against its 44.4 ps at SS and clock slew 36.4 ps against 60 ps at TT.

The SRAMs on their gates (``make sram-clocks``, on sign-off's parasitics) are clocked 1.3 to 41.6 ps before the registers' mean at SS, where run 12's came 58.8 ps before to 53.7 ps after it:

.. list-table::
   :header-rows: 1

   * - SRAM
     - clock arrival at SS
     - setup at its inputs, SS
     - hold at its inputs, FF
     - gate enable setup, SS
   * - ``cap0_a``
     - 316.3 ps
     - 279.4 ps
     - 28.1 ps
     - 227.3 ps
   * - ``cap0_b``
     - 321.3 ps
     - 346.2 ps
     - 20.0 ps
     - 258.2 ps
   * - ``cap1_a``
     - 303.7 ps
     - 298.1 ps
     - 35.5 ps
     - 213.6 ps
   * - ``cap1_b``
     - 321.3 ps
     - 376.3 ps
     - 11.1 ps
     - 284.7 ps
   * - ``ref_a``
     - 318.3 ps
     - 312.1 ps
     - 12.1 ps
     - 243.0 ps
   * - ``ref_b``
     - 281.0 ps
     - 329.7 ps
     - 13.0 ps
     - 284.0 ps

Figures
-------

Layout 2 against ECO 2's database, the last ECO database that passed sign-off's layout checks (run 10):

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 2's database, run 10
     - layout 2, run 11
     - layout 2, run 12
     - layout 2, run 14
   * - setup WNS, func, at SS, TT, FF (ps)
     - +5.2, +246.7, +342.9
     - +16.8, +270.3, +366.1
     - +5.2, +261.7, +366.2
     - +8.0, +272.9, +362.3
   * - setup WNS, shift, at SS, TT, FF (ps)
     - +446.9, +597.6, +677.9
     - +506.8, +634.7, +702.7
     - +509.6, +633.9, +702.1
     - +494.4, +629.9, +706.2
   * - hold WNS at SS, TT, FF (ps)
     - +29.3, +22.1, +7.6
     - +28.1, +21.4, +10.0
     - +26.4, +18.8, +10.1
     - +30.3, +20.0, +10.3
   * - cells at synthesis, placed cells, cell area
     - 57,311, 59,521, 9,123.0 um²
     - 57,743, 60,065, 9,145.9 um²
     - 57,743, 60,110, 9,148.9 um²
     - 57,743, 59,947, 9,147.6 um²
   * - wire, vias
     - 343,299 um, 637,963
     - 341,021 um, 634,413
     - 341,936 um, 634,764
     - 342,141 um, 637,395
   * - router markers, deck violations in its windows
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - power at SS (with 5 mW a SRAM), leakage
     - 52.32 mW, 1.153 mW
     - 53.47 mW, 1.554 mW
     - 53.47 mW, 1.550 mW
     - 53.58 mW, 1.554 mW
   * - static drop, worse rail
     - 1.30%
     - 1.30%
     - 1.30%
     - 1.30%
   * - mean ``core_clk`` arrival at SS, TT, FF (ps)
     - 343.0, 246.8, 195.7
     - 366.4, 263.9, 208.5
     - 367.3, 264.1, 208.3
     - 322.6, 231.5, 183.3
   * - coverage, lines and branches
     - 99.2%, 97.7%
     - 99.2%, 97.7%
     - 99.2%, 97.7%
     - 99.2%, 97.7%
   * - mutants caught, all and control
     - 24 of 30, 17 of 20
     - 24 of 30, 17 of 20
     - 24 of 30, 17 of 20
     - 24 of 30, 17 of 20

Setup at SS is back where ECO 2 left it, and leakage is higher by 0.40 mW because layout 2 has no leakage recovery: ECO 2 swapped 11,725 cells one threshold flavour slower on the routed database, and that swap is an ECO script, which layout 2 does not run. SLVT cells are 9.5% of the cells in run 12 and 9.6% in run 14 (3.1% after ECO 2's swap), well inside the 28% limit. Run 14's tree costs 0.12 mW more clock power at SS than run 12's (5.62 against 5.50 mW in sign-off's power check), and its worst slacks moved by 15.2 ps at most (setup in shift mode at SS, −15.2 ps); setup in functional mode at SS gained 2.8 ps and hold 3.9, 1.2 and 0.2 ps at SS, TT and FF.

The own checks pass on run 12's database except the clock report: SLVT 9.5% (5,736 of 60,110 cells), utilization 53.6% at the floorplan and 53.4% placed, idle and partial load 12.6% and 51.7% of the full-load standard-cell power at SS (2.824 and 11.563 of 22.378 mW), the scan flush through 16 chains of 345 to 492 flops (7,714 flops), the scan order of all of them (``doc/scan_chains.tsv``), and ``cfg_in_tready`` up 27.4 ns after a 64 ns reset with no unknown control output. ``make clock-report`` stops at SS, so its TT and FF figures above come from the same script run by hand on sign-off's parasitics. On run 14's database every own check passes: SLVT 9.6% (5,757 of 59,947 cells), utilization 53.6% at the floorplan and 53.4% placed, idle and partial load 12.5% and 51.3% of the full-load standard-cell power at SS (2.814 and 11.543 of 22.492 mW), the scan flush through 16 chains of 345 to 492 flops, the scan order of all 7,714 flops (now ``doc/scan_chains.tsv``), ``cfg_in_tready`` up 27.4 ns after a 64 ns reset with no unknown control output, and the clock report at SS, TT and FF (Run 14).

Views
-----

``make views`` and ``make view-check`` on run 12's database pass at every corner:

.. code-block:: text

   view_check_lef: PASS
   view_check_netlist: PASS
   view_compare: SS setup, largest model minus flat slack -6.10 ps at out_pilot
   view_compare: SS hold, largest model minus flat slack +8.61 ps at in_valid
   view_compare: SS hold, smallest model minus flat slack -7.82 ps at out_valid
   view_compare: SS PASS, 276 port checks, model minus flat within 10 ps for setup and -45 to +10 ps for hold; not compared: core_rst_n fabric_rst_n
   view_compare: TT setup, largest model minus flat slack -9.03 ps at out_data[13]
   view_compare: TT PASS, 276 port checks, model minus flat within 10 ps for setup and -45 to +10 ps for hold; not compared: core_rst_n fabric_rst_n
   view_compare: FF setup, largest model minus flat slack -8.94 ps at out_data[20]
   view_compare: FF PASS, 276 port checks, model minus flat within 10 ps for setup and -45 to +10 ps for hold; not compared: core_rst_n fabric_rst_n

The models of releases 1.2 and 1.3 read setup at the 26 sample outputs 10.6 to 11.4 ps worse than the flat block at TT and FF. Layout 2's read them at most 9.03 ps worse, inside the check's 10 ps, so ``view_liberty_setup`` has left ``signoff/pending``. Why they moved by about 2 ps was not read. The netlists have 60,071 instances, and 145,158 with the physical-only cells.

On run 14's database, release 1.4, ``make views`` (5.6 minutes) and ``make view-check`` (1.7 minutes) pass at every corner too:

.. code-block:: text

   view_check_lef: PASS
   view_check_netlist: netlist 59953 instances, database 59953 without physical-only cells
   view_check_netlist: netlist with physical cells 145010 instances, database 145010
   view_check_netlist: PASS
   view_compare: SS setup, largest model minus flat slack -5.97 ps at out_pilot
   view_compare: SS hold, largest model minus flat slack +8.14 ps at cfg_in_tdata[27]
   view_compare: SS hold, smallest model minus flat slack -7.26 ps at out_valid
   view_compare: SS PASS, 276 port checks, model minus flat within 10 ps for setup and -45 to +10 ps for hold; not compared: core_rst_n fabric_rst_n
   view_compare: TT setup, largest model minus flat slack -9.10 ps at out_pilot
   view_compare: TT PASS, 276 port checks, model minus flat within 10 ps for setup and -45 to +10 ps for hold; not compared: core_rst_n fabric_rst_n
   view_compare: FF setup, largest model minus flat slack -8.93 ps at out_data[12]
   view_compare: FF PASS, 276 port checks, model minus flat within 10 ps for setup and -45 to +10 ps for hold; not compared: core_rst_n fabric_rst_n

Function
--------

The patched copy is the RTL and bench of ``signoff/nlc_eco3.toml``, so the directed tests of ECO 3 stand (ECO 3: SWAP_NOW order, The bench patch): ``test=swap_order`` fails for each of 200 seeds on the RTL without ECO 3's mend and passes for each with it. On layout 2, sign-off's bench passes on the RTL (16 of 16 items) and gate-level simulation passes on both netlists (24 of 24 items), in runs 12, 13 and 14, so the swap order holds in the laid-out netlist too, which ECO 3's run-10 database failed. Equivalence with the patched synthesis and the RTL check pass. The mutant draw is ECO 1's: 24 of 30 caught over all modules, 17 of 20 in control logic, with mutants 7 and 27 proved equivalent and the six survivors of ECO 1's record.

What failed or went unchecked
-----------------------------

- The mutant score, 24 of 30 against the bar of 26 (``nlc_layout2:mutants:all``), so no run of layout 2 gives SIGNOFF PASS.
- Runs 11 to 13 missed the plan's bounds on the ``core_clk`` tree; run 14 meets them. The buffer distance was tried on two placements only, layout 2's and release 1.0's, and at the clock-tree stage with estimated wires on release 1.0's. A placement whose trunk path reaches 100 um would get buffers inside its segments again.
- ``VARIANT=base`` builds the frozen RTL with the buffer distance now. Its clock tree alone was built and estimated (above); no whole run or sign-off of it was made with the setting, and its recorded figures in ``runs/signoff.csv`` are release 1.0's.
- Layout 2 has no leakage recovery, since ECO 2's threshold swap was a script on the routed database.
- The two ``[frozen]`` tables and the ECO configurations were not run against layout 2; they belong to the ECOs at commit ``c21e135``.
- The SRAMs have a typical view only, so their timing, power and the drop are estimates.
