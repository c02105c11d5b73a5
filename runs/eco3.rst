ECO 3: SWAP_NOW order
=====================

A request that arrived while a ``SWAP_NOW`` waited for the 8-cycle swap spacing took effect before that swap. The configuration parser took the next header in the cycle after it took a ``SWAP_NOW``, whatever the coefficient bank was doing, and the bank kept a deferred request only as ``swap_now_waiting``. When the spacing ran out, the bank loaded the active set from the pending set as it stood then, so a ``WRITE_PENDING`` or ``WRITE_ENABLES`` committed in between was made active by the earlier ``SWAP_NOW`` and lost its ready bit. A second ``SWAP_NOW`` taken while the first one waited only set ``swap_now_waiting`` again, so one swap served both and the swap counter rose by one. Both break the interface specification's rule that requests are processed in arrival order (Configuration stream) and that each swap is counted (Coefficient swaps).

ECO 3 mends this on ECO 2's final database. Release 1.0's, ECO 1's and ECO 2's RTL, bench and scripts stay as they were, so ``make`` still rebuilds all three databases.

The patch
---------

``eco/eco3/rtl.patch`` is applied to a copy after ECO 1's and ECO 2's patches. The coefficient bank brings ``swap_now_waiting`` out, and the parser takes no header while ``cfg_swap_now`` or ``swap_now_waiting`` is high. A request behind a ``SWAP_NOW`` is therefore taken at the earliest in the third core cycle after it, or in the cycle after a deferred swap, and takes effect after that swap. Each ``SWAP_NOW`` makes a swap of its own, deferred as before when it comes within 8 cycles of the previous swap. Reads already waited 15 cycles after a ``SWAP_NOW``, so their timing does not change. The boundary swap rules and the rule for a publication in the same cycle as a ``SWAP_NOW`` are untouched, since neither passes through the parser. No flop is added. The interface specification (Coefficient swaps, Where requests meet) states the outcome.

The bench patch
---------------

``eco/eco3/tb.patch`` adds the run ``+test=swap_order``, the twelfth and last that the design check allows. It repeats five cases in four rounds, at a different phase of the fabric clock against the core clock each time, with 50% valid samples and the pilot held low so that no boundary swap comes in between. The expected words come from the bench's own model of the two sets, and the output checker runs throughout, so the stream is also checked to be corrected with the right set in every cycle.

.. list-table::
   :header-rows: 1

   * - case
     - requests, back to back behind a read that holds the parser
     - checked
   * - case 1
     - ``SWAP_NOW``, ``SWAP_NOW``, ``WRITE_PENDING`` C
     - active A, pending C and ready; swap counter +2; a later ``SWAP_NOW`` makes C active
   * - case 1, enables
     - the same with ``WRITE_ENABLES``
     - as above, on the enable word
   * - case 1, held ``cfg_out``
     - ten ``READ_COEFF`` with ``cfg_out_tready`` low, then the same
     - the requests back up, the ten reads show the state before the swaps, then as above
   * - case 1, both
     - enables and held ``cfg_out`` together
     - as above
   * - case 2
     - three ``SWAP_NOW``
     - swap counter +3, active A, pending A, not ready

On the RTL without the mend (the patch list without ``eco/eco3/rtl.patch``), ``signoff run signoff/nlc_eco3.toml --only design,bench`` gave SIGNOFF FAIL on the bench, with ``test=swap_order`` failing and the other eleven runs passing:

.. code-block:: text

   fail run/test=swap_order: BENCH FAIL at 451.808 ns, core cycle 508: three SWAP_NOW: 2 swaps counted, expected 3, ...
   BENCH FAIL at 639.936 ns, core cycle 720: WRITE_PENDING behind two SWAP_NOW: enable word is 07030703, expected 87030703
   BENCH FAIL at 639.936 ns, core cycle 720: WRITE_PENDING behind two SWAP_NOW: the set written behind them was swapped in
   BENCH FAIL at 639.936 ns, core cycle 720: WRITE_PENDING behind two SWAP_NOW: the set written behind them is not ready

The bench stops printing after 40 errors, so a copy of it with the cap raised was run for 50 seeds on the same RTL: every case failed in each of its 200 rounds. With the mend, the same run gives ``PASS bench 16 of 16 items`` and ``test=swap_order`` passes for each of seeds 1 to 200 (200 of 200 fail without it).

How the ECO is made
-------------------

``make eco3`` runs three stages, each redone only when its inputs change: ``eco3_source`` (the patched copy in ``build/eco3``), ``eco3_synth`` (the copy's own synthesis, which sign-off's equivalence check takes as ``files.synth``) and ``eco3``. The last one takes ECO 1's method, in scripts of its own that are named by the ECO (``flow/lib/eco_cones.tcl`` and ``flow/lib/eco_stage_check.tcl``, copies of ECO 1's ``flow/nlc/eco1.tcl`` and ECO 2's ``flow/nlc/eco2_check.tcl`` without the option that released nets near new cells), so that ECO 1's and ECO 2's scripts stay as they ran.

``flow/lib/eco_patch.py`` compares the synthesized netlists of ECO 2's and ECO 3's copies by value, endpoint by endpoint, and lists the cones to copy. Flat synthesis maps the whole design afresh, and ECO 3's netlist has 57,749 cells against ECO 2's 57,317. On 512 random words, 36 of the 16,483 endpoints computed something new, all of them in the parser and at the request FIFO's read-pointer gate:

.. code-block:: text

   eco_patch: 57317 cells before, 57749 after; 16483 endpoints compared on 512 random words
   eco_patch: 36 endpoints changed, 2 registers added, 2 removed, 293 gates and 293 nets to copy

The first three builds copied those cones. Run 10's sign-off showed that the words had missed endpoints (below), and from commit ``3420ceb`` the stage runs ``flow/lib/eco_stage_patch.py``, the same script with a proof by ABC of every endpoint that the words call unchanged (``flow/lib/eco_prove.py``). On the same netlists it takes 11 rounds and 56 seconds and finds 210 more changed endpoints, ``cfg_swap_now``, ``settle``, ``restart``, a clock gate's enable and 203 bits of ``response_word``; the other 2,785 endpoints that structure alone did not settle are proved equal:

.. code-block:: text

   eco_patch: proof: 16447 endpoints to prove, 13452 equal by structure, 182775 graph nodes
   eco_patch: proof: round 1: a counterexample tells 171 endpoints apart: reg:u_config.response_word\[0\]\[0\]:D, ...
   eco_patch: proof: round 2: a counterexample tells 5 endpoints apart: reg:u_config.cfg_swap_now:D, reg:u_config.settle\[0\]:D, ...
   eco_patch: proof: round 11: the other 2785 endpoints are proved equal
   eco_patch: 246 endpoints changed (36 by the random words, 210 more by the proof), 2 registers added, 2 removed, 1319 gates and 1319 nets to copy

16,384 random words in place of 512 still found only the 36. An answer from ABC that is neither a proof nor a counterexample stops the stage; seen once with a stand-in for ``yosys-abc`` that prints only an error: ``eco_patch: FAIL, ABC neither proved nor refuted the miter in round 1``.

The two registers are state flops of the parser that synthesis left without a name, so the script cannot match them by name, and their next state has changed, so it cannot match them by value either. They are removed and made again as scan flops beside a kept register of their cone (``swap_now_waiting``), which moves them to that register's chain.

The database keeps release 1.0's register names, while the patch names registers as ECO 2's synthesis does. The first build stopped there:

.. code-block:: text

   eco3: FAIL, no register _102862_ in the database

So the stage compares release 1.0's synthesis with ECO 2's too, which matches the two unnamed flops by value and lists one register that ECO 2's synthesis names after another RTL name, and ``flow/lib/eco_names.py`` renames the three in the patch:

.. code-block:: text

   eco_names: _102862_ is _102817_ in the database
   eco_names: _102863_ is _102818_ in the database
   eco_names: u_request_fifo.rd_gray\[3\] is u_request_fifo.rd_binary\[3\] in the database

It also renames the copied cells and nets from ``eco1_*`` to ``eco3_*``, since ECO 1 left cells and nets of those names in the database. It fails on a log that ``flow/lib/eco_patch.py`` did not finish (seen once, on the first three lines of that log: ``eco_names: FAIL, ... is not a whole eco_patch.py log``).

The copied gates are placed at the centre of their neighbours and legalized with every other cell held, as in ECO 1. ECO 1's cones ran on the 4 ns fabric clock, but the parser runs on ``core_clk``, and the gates come as synthesis mapped them, without the flow's sizing. The second build was stopped in routing once its placed database had been timed with wires estimated from placement, in functional mode at SS with the SDC's derates. The word counter's compare chain, sixteen gates from ``u_config.word_count[1]`` to ``u_config.ref_wr_req``, arrived 28.7 ps late with ideal clocks, and the read pointer's and response gate's enables missed too. ``flow/lib/eco_cones.tcl`` therefore runs the resizer's setup repair after placement, with a 15 ps margin as in the flow (``ECO3_SETUP_MARGIN``), while every other cell and every net that no new cell touches is marked do-not-touch. It resized 25 of the copied gates (17 of them to a faster threshold flavour), swapped pins on 3 and added 7 buffers. The same estimate over the 238 endpoints that the parser's cones feed:

.. list-table::
   :header-rows: 1

   * - database
     - worst setup slack at the parser's endpoints, placement estimate, SS
     - where
   * - ECO 2, final
     - +41.3 ps
     - ``u_config.response_word[1][21]``
   * - ECO 3, placed, after the repair
     - +15.6 ps
     - ``u_config.u_response_gate.u_icg/ENA``

The estimate reads −23.4 ps elsewhere in both databases, on paths that the routed database times at +5.2 ps or more, so it serves here only to compare the parser's paths. The repair could not lift the resizer's own worst figure (−49.2 ps), which lies on held scan-enable paths that the flow's SDC times and that sign-off holds at ``scan_en`` = 0. Then the changed nets are routed with the rest held, and the router's checker runs around them until no marker is left, as in ECO 1.

Run 9: the databases that ECO 3 starts from
-------------------------------------------

The machine was new, so ``build/`` started empty. ``make eco2`` at commit ``d2905aa`` built release 1.0's database, ECO 1 and ECO 2 from the committed files on eight threads, and each database was judged by its own ``signoff run`` as soon as it stood, one at a time, with the own checks after it. That is the work of ``make signoff`` at ``d2905aa``, in separate commands, so it is not a release. The figures repeat the recorded ones: the record check passes in all three configurations, ECO 1's generated ``[frozen]`` table is the committed one, and ECO 2's swap took the same 11,725 cells to the same 1,835 SLVT.

.. list-table::
   :header-rows: 1

   * - database
     - verdict
     - setup WNS SS / TT / FF (ps)
     - hold WNS SS / FF (ps)
     - power at SS (mW)
     - build (min)
     - sign-off (min)
   * - release 1.0
     - SIGNOFF OPEN, 28 passed, mutants open
     - +13.5 / +247.9 / +345.8
     - +16.2 / +10.2
     - 71.466
     - 162 to the GDS
     - 22.5
   * - ECO 1
     - SIGNOFF OPEN, 29 passed, mutants open
     - +13.5 / +247.8 / +345.5
     - +16.4 / +10.3
     - 71.469
     - 38
     - 23.4
   * - ECO 2
     - SIGNOFF OPEN, 29 passed, mutants open
     - +5.2 / +246.7 / +342.9
     - +29.3 / +7.6
     - 52.321
     - 32
     - 21.9

Release 1.0's flow took 162 minutes against run 8's 118.7, 135 of them in detailed routing, while bench and mutant runs of the ECO 3 work shared the machine. The own checks passed on all three databases, ECO 2's with the figures of its development build (idle and partial load 10.6% and 51.0% of the full-load standard-cell power at SS, 3.1% SLVT, sample port registers −29.6, +24.3 and +22.4 ps from the mean ``core_clk`` arrival at SS, TT and FF).

The first whole build of ECO 3
------------------------------

The third build of ``make eco3`` on run 9's ECO 2 database placed the 302 new cells (293 copied gates, the 2 registers and the resizer's 7 buffers), swept 140 gates of the old cones and routed the 467 changed nets in one round with every other net held. The router's checker then ran its ten passes (``ECO3_CHECK_PASSES``) around them, at 3 to 10 minutes each, and found 130, 63, 17, 11, 7, 5, 3, 4, 2 and 2 markers:

.. code-block:: text

   eco3: check 1 finds 130 markers on the routed nets or new cells, 121 nets to route again, 100 markers beside held wires
   eco3: check 10 finds 2 markers on the routed nets or new cells, 3 nets to route again, 1 markers beside held wires
   eco3: 2 markers are left after 10 checks

ECO 1's 206 nets needed six passes, from 30 markers down to none. ECO 3 routes more than twice as many nets in the parser's denser region, and the last pass still finds a corner-spacing marker on M2 (``_018973_`` against ``net7395``) and a spacing and end-of-line pair at a checker tile's edge (``eco3_net_148`` against ``_000606_``), so the database as built would fail sign-off's routing check. The stage's generated ``[frozen]`` table was the committed one (``signoff/nlc_eco3_frozen.toml``, 142 cells removed and 2 registers added). The build was stopped in the flow's finishing stage so that the work could land within the session, so no sign-off run has judged ECO 3's database. The goals of its configuration were set from the patch and this build's placement (``signoff/nlc_eco3.toml``).

Why two markers stayed, and the second build
--------------------------------------------

Both markers that the first build left had been there since its first or second pass. The router's checker names a bus bit ``response_data[30]`` where the database holds ``response_data\[30\]``, so the script never found that held net of the short ``net7648`` against ``response_data[30]`` on M2 and left its wires in place while it routed ``net7648`` again, ten times. The corner spacing between ``_018973_`` (held) and ``net7395`` (the ECO's) lies at the pins of one ``AND3x1``, ``_100934_``, which has both nets and two more on its pins. Routing ``net7395`` again beside an obstruction only moved the marker along that cell's pins.

Commit ``f89918a`` changes ``flow/lib/eco_stage_check.tcl`` only (ECO 1's and ECO 2's scripts stay as they ran): names from the report are looked up in both forms, the pass fails if a signal net that it names keeps its wires, and a marker that an earlier pass found is escalated: all of its signal nets, held ones too, and every signal net with a pin on a cell under the marker are routed again, except held clock nets, which keep their wires (the marker's box then becomes an obstruction as on a first finding). The rule was tried by hand on the first build's database after its tenth pass, in development passes numbered on from 11: with the names fixed the short went at once, and with the nets of the cell's pins routed together the corner spacing went two passes later. A last version of the rule, run from that tenth pass again, left 2, 2 and then 0 markers.

The second build (``make eco3`` at ``f89918a``, with ``ECO3_CHECK_PASSES`` raised to 14; the stage stops at the first pass with no marker) placed, swept and routed as the first, and its checker passes found 130, 59, 52, 32, 40, 20, 19 and 15 markers. Escalating at the first repeat sent dozens of held nets in the parser's dense region back to the router on every pass (136, 74, 56, 77, 39, 53 and 58 nets), and those made new corner-spacing markers against other held wires, where the first build had 4 markers after eight passes. The build was stopped in its ninth pass. Commit ``a1d0cab`` escalates a marker only when two earlier passes found it, by its nets or within 0.3 um, which is the case that the first build could not clear.

Run 10: make signoff with ECO 3
-------------------------------

``make signoff`` ran from a fresh clone of commit ``a1d0cab`` on eight threads, with ``build/`` linked to the build folder of run 9. Every stage is redone only when the content of its inputs changes, so release 1.0's, ECO 1's and ECO 2's databases were run 9's, and only ECO 3's was built, while the four databases were judged one after another. This is not a release: a release starts from an empty build folder. It took 103 minutes: ECO 3's build (70 minutes) ran beside the signoff runs and own checks of release 1.0's and ECO 1's databases.

ECO 3's third build placed the 302 new cells, swept 140 gates, routed the 465 changed nets in one round and ran nine checker passes, which found 130, 59, 20, 11, 2, 2, 1, 1 and 0 markers; the stage then wrote its database and GDS (70 minutes). Its generated ``[frozen]`` table was the committed one.

Verdicts (``build/signoff-logs``):

.. code-block:: text

   SIGNOFF OPEN nlc (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN nlc_eco1 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN nlc_eco2 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL nlc_eco3 (not signed off): 22 passed; failed: gatesim, equiv, rtl, routing, drc, slack, record; open: mutants; not applicable: antenna, rebuilt, levels, faults

The three earlier databases repeat run 9 (their record checks pass). ECO 3's database fails, and ``make signoff`` exited with 2. What its signoff run found:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.013659 ns (at least 0), u_config.word_count[1]$_SDFF_PP0_/QN to u_config.u_response_gate.u_icg/ENA; 1 of 16022 endpoints miss
   FAIL  equiv        5 of 6 items passed
           fail registers: 209 of 7720 registers' next states differ from the synthesised netlist: u_config.cfg_swap_now, u_config.response_word[0][0], ...
   FAIL  drc          3 of 4 items passed
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (23.93, 27.07) in nlc
   FAIL  gatesim      23 of 24 items passed
           fail final/test=swap_order: fails from seed1, seed2, seed3, ones: BENCH FAIL at 20395.808 ns, core cycle 22948: no response packet within 20000 ns (0 beats so far)
   FAIL  routing      5 of 7 items passed
           fail rules/Corner_Spacing/M2: 2 ...: _000394_ and _008424_ at 47.894 53.019 um, net5514 and net5515 at 50.465 119.709 um
           fail rules/Corner_Spacing/M3: 3 ...: _017510_ and net5506 at 49.383 51.870 um, clknet_2_0_0_core_clk and eco3_net_214 at 50.211 43.901 um, clknet_leaf_0_core_clk and eco3_net_257 at 23.931 27.067 um
   FAIL  rtl          4 of 6 items passed
           fail registers: 3264 of 7668 registers' next states differ from the RTL: ...
           fail macros: 64 of 450 macro inputs differ from the RTL: ...

The record check fails because ``runs/signoff.csv`` has no rows for ``nlc_eco3`` yet. Frozen, goals, LVS, bench, coverage, power and drop pass. The causes, as far as they were read:

* Function. ``flow/lib/eco_patch.py`` finds the changed endpoints by giving every register output, input and tie the same 512 random values in both netlists, and copies the cones of the endpoints whose words differ. The parser's new hold changes ``cfg_swap_now`` and 208 bits of ``response_word`` (sign-off's count) only when a header is present, the request is a ``SWAP_NOW`` or a read, the parser is in ``HEADER`` and the hold is set, and no random word met all of that: none of those endpoints is in the patch log's 36. So the database keeps their old logic, which takes a ``SWAP_NOW`` or a read while the parser's new state logic holds it, and the final netlist hangs in ``test=swap_order`` (the synthesized netlist passes). Sign-off's equivalence check finds 209 such registers; the RTL check's 3,264 registers and 64 SRAM inputs are read here as the same fault spreading through the coefficient bank to the lanes and the SRAMs, since those registers differ only behind ``cfg_swap_now`` (not proved). Random words are not a proof, and the stage now proves the endpoints that they call unchanged (How the ECO is made).
* Routing. The five corner-spacing markers are five of the pair markers that every checker pass listed as "at a checker tile edge, left to sign-off". The rule that pair markers within 12 nm of a tile edge are false held for ECO 1 and for every one-net marker here (sign-off finds none of the end-of-line and spacing markers on ``_000606_``, ``eco3_net_148`` and ``_018096_``), but these five are real: sign-off's router check and the kit's deck both find them. Pair markers at a tile edge need to be acted on, or checked again with the tile grid shifted.
* Timing. The routed setup slack of the word counter's compare chain into the response gate's enable is −13.7 ps at SS, where the placement estimate after the resizer's repair read +15.6 ps. The repair's 15 ps margin did not cover the routed wires of the copied gates. The mean ``core_clk`` arrival over all registers also rose from 343.0 to 348.3 ps at SS (+4.2 ps at TT, +3.1 at FF); why it moved, and what that did to this path, was not read.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 2's database (run 10, as run 9)
     - ECO 3's database (run 10)
   * - setup WNS, func, at SS, TT, FF (ps)
     - +5.2, +246.7, +342.9
     - −13.7, +236.3, +342.6
   * - setup WNS, shift, at SS, TT, FF (ps)
     - +446.9, +597.6, +677.9
     - +447.3, +597.8, +678.0
   * - hold WNS at SS, TT, FF (ps)
     - +29.3, +22.1, +7.6
     - +28.0, +14.7, +6.2
   * - placed cells, cell area
     - 59,521, 9,123.0 um²
     - 59,681, 9,136.0 um²
   * - wire, vias
     - 343,299 um, 637,963
     - 346,176 um, 642,517
   * - router markers, deck violations in its windows
     - 0, 0
     - 5, 1
   * - power at SS (with 5 mW a SRAM), leakage
     - 52.321 mW, 1.1529 mW
     - 52.334 mW, 1.1596 mW
   * - static drop, worse rail
     - 1.30% (8.2 mV)
     - 1.30% (8.2 mV)
   * - mean ``core_clk`` arrival at SS, TT, FF
     - 343.0, 246.8, 195.7 ps
     - 348.3, 251.0, 198.8 ps
   * - ECO's frozen figures against its goals
     - 6 added, 0 removed, 0 moved, 11,725 resized, 26 nets rerouted
     - 302 added (at most 450), 142 removed (213), 0 moved (0), 0 resized (0), 651 nets rerouted (934)

The own checks pass on ECO 3's database: SLVT 3.2% of cells, utilization 53.5% at the floorplan and 53.3% placed, idle and partial load 10.7% and 51.0% of full-load standard-cell power at SS (2.267 and 10.831 of 21.247 mW), the scan flush through 16 chains of 345 to 494 flops (the two parser flops made again move from chain 5, now 490 flops, to chain 4, now 494), the scan order of all 7,714 flops, ``cfg_in_tready`` up 27.4 ns after reset with no unknown control output, and the clock report: mean ``core_clk`` insertion 348.3 ps and skew 85.6 ps at SS, sample port registers −28.2, +23.1 and +21.1 ps from the mean at SS, TT and FF. They judge a database whose function is wrong, so they stand only as figures of this build.

``make views`` and ``make view-check`` ran on ECO 3's database beside the signoff runs. The LEF and both netlists pass; the timing comparison fails at TT and FF on setup at the 26 sample outputs only, as in every release since 1.2, now by −12.5 to −13.9 ps at FF (−10.6 to −11.4 ps on ECO 1's views).

A picture of the ECO's region, 10 to 70 um by 15 to 130 um, on run 10's ECO 3 database: ``runs/eco3_region.png``. The 302 cells that ECO 3 added are framed in blue and the 509 nets that it routed are drawn in red over a pale layout (``make eco3-marks``, then ``make picture STAGE=final`` with ``RESULTS`` at ECO 3's results, ``PICTURE_BOX="10 15 70 130"``, ``PICTURE_SIZE="720 1380"`` and ``PICTURE_MARK`` at the list). Most of the new cells sit at 30 to 60 um in y, beside the parser; a column of them runs up to 127 um, towards the cells that the parser's cones reach there.

The fourth build: the proved patch
----------------------------------

Commits ``3420ceb`` and ``9cc215f`` answer the three causes: the proved patch (``flow/lib/eco_stage_patch.py``), a pair marker acted on wherever it lies (``flow/lib/eco_stage_markers.tcl``, which replaces the marker procedure for ECO 3 only, so that ECO 2 keeps the one it ran), a setup margin of 45 ps for the copied gates (``ECO3_SETUP_MARGIN``), and a repair that may stop at a held pin: with that margin the resizer tried to put a buffer before a held cell's pin after 83 iterations and stopped the stage with RSZ-3006, so the stage now keeps the moves made until then and fails on any other error. ``signoff/nlc_eco3.toml``'s goals follow the new patch (at most 2,000 cells added, 1,210 removed and 4,270 nets rerouted).

The fourth build (``make eco3`` at ``9cc215f``, on run 9's ECO 2 database) copied 1,319 gates, made the 2 registers again, swept 806 old gates and touched 2,119 nets. The resizer added 16 buffers, and the 2,133 nets without wires were routed in one round. Its checker passes then found 359, 271, 253 and 353 markers and sent 329, 295, 344 and 491 nets back to the router, so the passes were not converging, and the stage was stopped in its fourth pass's routing. This build has no database and no sign-off verdict. Nearly five times as many nets as in the first three builds leave many more markers. In the third pass 181 of the 253 markers lay within 50 to 60 um in x and 30 to 50 um in y, in the parser's region, 60 of the 253 were shorts, and the escalation of markers found twice sent 344 nets back to the router. The copied cones no longer fit the parser's place as an ECO with every other wire held. ``runs/eco3_placed_fourth.png`` shows the fourth build's placed database, 30 to 75 um by 20 to 65 um, with the 1,337 new cells framed in blue (``make picture`` with ``STAGE_DB`` at ``5_5_eco3_placed.odb``, ``PICTURE_BOX="30 20 75 65"``, ``PICTURE_SIZE="900 900"``, ``PICTURE_ROUTING=0`` and ``PICTURE_MARK`` at the added cells of ``build/eco3/changes.tsv``): most of them sit in one cluster about 15 um across around (55, 42) um, at the centre of their neighbours. Two ways remain: routing every net of that region again, held ones too, so that the router keeps its own spacing among them, or a new run of the whole flow on the RTL with the three patches, which the statement of work's ECO rule allows in place of an ECO.

Layout 2 in place of the ECO
----------------------------

The mend is laid out by a new run of the whole flow instead, on a copy of the frozen RTL and bench with ECO 1's, ECO 2's and ECO 3's patches (Layout 2: the whole flow on the patched RTL). ``make`` no longer builds ECO 3, and its scripts, ``signoff/nlc_eco3.toml`` and ``signoff/nlc_eco3_frozen.toml`` run at commit ``c21e135``. The frozen table there is still that of the first three builds.

Function
--------

``signoff run signoff/nlc_eco3.toml --only lock,design,bench,coverage,mutants`` on the patched RTL and bench: lock, design, bench (16 of 16 items) and coverage pass. The mutant draw is ECO 1's and ECO 2's: 24 of 30 caught over all modules (80%, bar 85%), with the same six survivors, 4, 5, 11, 19, 20 and 22, whose reasons stand in ECO 1's record, and mutants 7 and 27 proved equivalent. No mutant of the draw falls on the parser's new hold. Control mutant 104 holds the header condition ``beat_present && !read_wait && !swap_hold`` at 0 and is caught (``test=reset_fabric``). ``nlc_eco3:mutants:all`` stands in ``signoff/pending`` for the score.

What failed or went unchecked
-----------------------------

- ECO 3's database of run 10 fails sign-off (equivalence, RTL, gate-level simulation, routing, DRC, slack and record), so ``make signoff`` fails, and the README's table, picture and views stay release 1.3's, which still has the ``SWAP_NOW`` fault. The fourth build, with the proved patch, did not converge in routing and was stopped (The fourth build: the proved patch).
- ``signoff/nlc_eco3_frozen.toml`` is still the table of the first three builds (142 cells removed); a finished build of the proved patch writes a new one into ``build/eco3/frozen.toml`` and says that it differs.
- The random words of ``flow/lib/eco_patch.py`` are not a proof, and ECO 1 and ECO 2 were made with them alone. Sign-off's equivalence check passes on both of their databases, so no endpoint was missed there.
- ``make signoff`` from an empty build folder with ECO 3 in it has not run; run 10 reused run 9's databases. From empty it would take about 5.7 hours at runs 9 and 10's pace.
- The two parser flops that ECO 3 makes again move to ``swap_now_waiting``'s chain: in run 10 chain 4 grew from 492 to 494 flops and chain 5 fell to 490, so loading the longest chain takes 494 shift cycles. ``doc/scan_chains.rst`` still gives ECO 1's order, which is the released one.
- The RTL check's 3,264 registers and 64 SRAM inputs are read as the equivalence fault spreading; that was not proved.
- Why ECO 3's build moved the mean ``core_clk`` arrival by 5.3 ps at SS was not read.
- The bench cannot see when the second and third swaps of case 2 happen, because all three swap in the same set and the bench may not look inside the design. It checks the count of 3 and the final state.
- A first draft of the bench's enables variant turned order 3 back on, and one seed in 40 failed on the mended RTL with 10 output mismatches and no state error. When a swap turns order 3 on and the first pair after it gives the same output under both sets, the output checker places the swap one pair late and reports mismatches until the swap is settled. The variant now changes only order 2 and the last tap. That limit of the output checker stands in the locked bench too; ``test=config`` avoids it with large c3 values.
