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

``flow/lib/eco_patch.py`` compares the synthesized netlists of ECO 2's and ECO 3's copies by value, endpoint by endpoint, and lists the cones to copy. Flat synthesis maps the whole design afresh, and ECO 3's netlist has 57,749 cells against ECO 2's 57,317, but only 36 of the 16,483 endpoints compute something new, all of them in the parser and at the request FIFO's read-pointer gate:

.. code-block:: text

   eco_patch: 57317 cells before, 57749 after; 16483 endpoints compared on 512 random words
   eco_patch: 36 endpoints changed, 2 registers added, 2 removed, 293 gates and 293 nets to copy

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

Function
--------

``signoff run signoff/nlc_eco3.toml --only lock,design,bench,coverage,mutants`` on the patched RTL and bench: lock, design, bench (16 of 16 items) and coverage pass. The mutant draw is ECO 1's and ECO 2's: 24 of 30 caught over all modules (80%, bar 85%), with the same six survivors, 4, 5, 11, 19, 20 and 22, whose reasons stand in ECO 1's record, and mutants 7 and 27 proved equivalent. No mutant of the draw falls on the parser's new hold. Control mutant 104 holds the header condition ``beat_present && !read_wait && !swap_hold`` at 0 and is caught (``test=reset_fabric``). ``nlc_eco3:mutants:all`` stands in ``signoff/pending`` for the score.

What failed or went unchecked
-----------------------------

- ECO 3's database was not finished, and two router markers were left after the checker's ten passes, so no sign-off run, own check, power figure, picture or view comes from it yet. Release 1.3's database, the README's table and picture and the hand-off views still have the ``SWAP_NOW`` fault.
- ``make signoff`` with ECO 3 in it has not run. At run 9's pace it would take about 6.3 hours from an empty build folder: 162 minutes to release 1.0's GDS, 38 for ECO 1, 32 for ECO 2, about an hour for ECO 3, then three sign-off runs of about 23 minutes one after another and the last own checks. Judging each database while the next ECO is built, as run 9 did, would save about 45 minutes.
- The two parser flops that ECO 3 makes again move from their chains to ``swap_now_waiting``'s chain, so two chains change length by one or two flops. ``doc/scan_chains.rst`` still gives ECO 1's order, which is the released one.
- The bench cannot see when the second and third swaps of case 2 happen, because all three swap in the same set and the bench may not look inside the design. It checks the count of 3 and the final state.
- A first draft of the bench's enables variant turned order 3 back on, and one seed in 40 failed on the mended RTL with 10 output mismatches and no state error. When a swap turns order 3 on and the first pair after it gives the same output under both sets, the output checker places the swap one pair late and reports mismatches until the swap is settled. The variant now changes only order 2 and the last tap. That limit of the output checker stands in the locked bench too; ``test=config`` avoids it with large c3 values.
- The scratch timing of the placed database is an estimate from placement and is used only to compare the parser's paths. The routed timing of the copied cones is not known yet.
