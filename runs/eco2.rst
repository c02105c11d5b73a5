ECO 2: SRAM clock gates and leakage recovery
============================================

Each of the six SRAMs drew its clock power on every core edge, about 3.0 mW each in the kit's typical view, although they are accessed at most 0.006 times a cycle. ECO 2 puts a clock gate ahead of each SRAM's own clock buffer, enabled by the SRAM's chip enable, and then swaps data-path cells one threshold flavour slower where the slack allows. It works on ECO 1's final database, and release 1.0's and ECO 1's RTL and scripts stay as they were, so ``make`` still rebuilds both. The figures below come from one development build (``build/`` of the working tree, on run 8's release 1.0 and ECO 1 databases); ECO 2 has not yet been built from a fresh clone.

The patch
---------

``eco/eco2/rtl.patch`` is applied to a copy after ECO 1's two patches. ``nlc_sram`` gains a ``scan_en`` input and an ``nlc_clock_gate`` with ``ce`` as its enable and ``scan_en`` as its test enable, and capture and the estimator pass ``scan_en`` to their SRAMs. No flop is added, so the chains keep their length and order. The cycle behaviour is in the interface specification (SRAM clocks), and the cases worked through the patch are in the design review (SRAM clock gates, ECO 2).

How the ECO is made
-------------------

``make eco2`` runs four stages, each redone only when its inputs change: ``eco2_source`` (the patched copy in ``build/eco2``), ``eco2_synth`` (the copy's own synthesis, which sign-off's equivalence check takes as ``files.synth``), ``eco2_route`` and ``eco2``.

``eco2_route`` first picks each gate's clock tap (``flow/nlc/eco2_taps.tcl``). Each SRAM has a ``BUFx12f`` of its own beside its clock pin, and that buffer stays, since an ``ICGx1`` on the 25 fF pin would give too slow an edge. The gate takes its clock from one of the three nets of the buffer chain above it. Each choice is tried in place, one gate at a time, with the gate beside the SRAM's buffer and wires estimated from placement, and the script measures the SRAM's clock arrival and the mean clock arrival over all registers. The gate's wire loads the tap net and makes every register below it later, while the sample port registers stood only 1.2 ps inside their 30 ps bound from that mean at SS in release 1.3. So a tap is taken only if it moves the mean by 0.2 ps or less (a sixth of that margin, ``ECO2_MEAN_SHIFT``), and of those the one that leaves the SRAM's arrival closest to today's. ``ref_b`` has no tap under 0.2 ps and takes the one that moves the mean least.

.. list-table::
   :header-rows: 1

   * - SRAM
     - tap net
     - buffers up
     - SRAM arrival, estimate
     - mean register arrival, estimate
   * - ``cap0_a``
     - ``delaynet_13_core_clk``
     - 1
     - +8.2 ps
     - +0.02 ps
   * - ``cap0_b``
     - ``clknet_0_core_clk_regs``
     - 1
     - −12.3 ps
     - +0.17 ps
   * - ``cap1_a``
     - ``clknet_leaf_18_core_clk``
     - 1
     - +13.0 ps
     - +0.13 ps
   * - ``cap1_b``
     - ``delaynet_16_core_clk``
     - 2
     - +7.6 ps
     - +0.00 ps
   * - ``ref_a``
     - ``clknet_leaf_17_core_clk``
     - 2
     - −4.2 ps
     - +0.19 ps
   * - ``ref_b``
     - ``clknet_leaf_18_core_clk``
     - 1
     - +15.8 ps
     - +0.23 ps

``flow/nlc/eco2.tcl`` then creates the six ``ICGx1_ASAP7_75t_R`` gates under the names that synthesis gives them (``u_capture.cap0_a.u_clock_gate.u_icg`` and so on), connects each to its tap, its SRAM's ``ce`` net and the scan enable net of the nearest gate, drives the SRAM's buffer from it, and legalizes the six with every other cell held. The 26 nets whose pins changed are routed with the rest held, and the router's checker then runs around them in sessions of their own (``flow/nlc/eco2_check.tcl``, with the routing procedures in ``flow/lib/eco_stage_route.tcl``, the same as ECO 1's but named by the ECO). The first check found 7 markers beside held wires and the second none. The gated database is kept as ``5_route_gated.odb``.

``eco2`` swaps threshold flavours on it (``flow/lib/vt_swap.tcl``, four threads). It extracts the routed wires with OpenRCX, times functional mode at SS, and swaps every candidate one flavour slower (SLVT to LVT, LVT to RVT) in rounds, reverting swaps until every endpoint keeps 20 ps of setup, or its start slack where that was less. Check sessions of one mode and corner each then revert any swap that leaves setup at SS in shift mode, hold at SS or FF in either mode, or slew or capacitance out of bounds, and the written database is read back in fresh sessions. Not swapped are every cell with a pin on a clock net (tree and delay buffers, the SRAM buffers and every clock gate, 1,947 cells), taps, fill, decap and ties, and 49 synchronizer flops: every stage of each ``nlc_sync`` and ``nlc_reset_sync`` found from the RTL, and the three flops that take a two-flop synchronizer's output through nothing but buffers and inverters (ECO 1's ``core_request_late`` and ``core_ack_late``, and ``u_reset_control.core_ack``). The step needs the kit's SEQ files without the ``when`` condition on the clock gates' CLK to GCLK fall arc, as sign-off reads them, or the gated flops get no clock edge in shift mode; it writes such copies into its work folder. The flow's finishing stage then writes the final database and GDS.

``make eco2`` took 22.7 minutes on the development build from the tap choice to the GDS, 6.1 of them in the swap, after a change of the tap rule. Synthesis of the patched copy takes about 2 minutes more when the patch changes.

Leakage: the prediction
-----------------------

The swap list has 11,725 cells: 2,951 SLVT to LVT and 8,774 LVT to RVT, 5,987 of them flops (all ``SDFHx1``) and 5,738 gates. The kit's Liberty gives leakage only for each input state, so the step takes the mean over a cell's states as its figure. On that basis the swapped cells' SS leakage falls by 0.4339 mW, which predicts 1.047 mW against the 1.4807 mW that sign-off read on the gated database before the swap. Sign-off weighs the states by the workload's activity, and on ECO 1's cells that gives 73% of the mean-state figure (0.707 against 0.964 mW), so about 1.16 mW was expected. Both figures were written into ``signoff/nlc_eco2.toml`` before the sign-off run, with the goal set at the start less half the predicted fall (1.264 mW). Sign-off then read 1.1529 mW, a fall of 0.3278 mW, 76% of the mean-state prediction.

Results
-------

Sign-off on the development build (``signoff run signoff/nlc_eco2.toml --record``, 19.3 minutes): SIGNOFF OPEN, 28 passed, open: mutants. Frozen, goals, equivalence, RTL, gate-level simulation, routing, DRC, LVS, power and drop pass. The recorded figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 211 s
           note: clock_tree: frozen.except allows 12 changes
   PASS  goals        10 of 10 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 997 s
   SIGNOFF OPEN nlc_eco2 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

The frozen figures against their goals: 6 cells added (at most 6), none removed (0), none moved (0), 11,725 resized (at most 12,400), 26 nets rerouted (at most 60).

Power at SS, sign-off's figures on the full-load workload (ECO 1 from run 8):

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1
     - ECO 2
   * - ``power_mw``
     - 71.469 mW
     - 52.321 mW (goal at most 55)
   * - ``leakage_power_mw``
     - 1.4804 mW
     - 1.1529 mW (goal at most 1.264)
   * - ``clock_power_mw``
     - 5.584 mW
     - 5.475 mW
   * - ``macro_power_mw``
     - 48.934 mW
     - 30.834 mW
   * - static drop, worse rail
     - 2.05% (12.9 mV)
     - 1.30% (8.2 mV)

The macro figure includes the 5 mW per SRAM that the limits add to each SRAM's Liberty power. The SRAMs' own Liberty power falls from 3.156 mW each to 0.129 to 0.147 mW, leakage and the edges that the gates let through. The SRAMs have a typical view only, so these figures are estimates.

``make power-ratio`` on each database (ECO 1's from run 8), in mW; "cells" is the standard-cell power, and the ratios are of full-load standard-cell power:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - ECO 1 total
     - ECO 1 cells
     - ECO 1 SRAMs
     - ECO 2 total
     - ECO 2 cells
     - ECO 2 SRAMs
   * - SS, full load
     - 71.213
     - 22.280
     - 48.933
     - 52.071
     - 21.233
     - 30.838
   * - SS, partial load
     - 60.490
     - 11.557 (51.9%)
     - 48.933
     - 41.607
     - 10.820 (51.0%)
     - 30.787
   * - SS, idle
     - 51.737
     - 2.805 (12.6%)
     - 48.933
     - 33.031
     - 2.258 (10.6%)
     - 30.773
   * - TT, full load
     - 75.736
     - 26.803
     - 48.933
     - 57.077
     - 26.239
     - 30.838
   * - TT, partial load
     - 62.337
     - 13.404
     - 48.933
     - 43.860
     - 13.073
     - 30.787
   * - TT, idle
     - 51.334
     - 2.401
     - 48.933
     - 32.984
     - 2.211
     - 30.773

The check counts an SRAM's cycles from the window and the core period and its accesses from the gated clock's edges, and it gives release 1.3's figures on ECO 1's database (runs/power.rst, SRAM accesses).

Threshold flavours, from the final netlists: SLVT 4,786, LVT 12,594, RVT 42,135 of 59,515 cells in ECO 1, and SLVT 1,835, LVT 6,771, RVT 50,915 of 59,521 in ECO 2. ``make slvt-share`` gives 8.0% and 3.1%.

Worst slack in ps, sign-off's figures:

.. list-table::
   :header-rows: 1

   * - check
     - ECO 1
     - ECO 2
   * - setup, func, SS / TT / FF
     - +13.5 / +247.8 / +345.5
     - +5.2 / +246.7 / +342.9
   * - hold, func, SS / TT / FF
     - +16.4 / +16.2 / +10.3
     - +29.3 / +22.1 / +7.6
   * - setup, shift, SS / TT / FF
     - +498.8 / +627.7 / +697.3
     - +446.9 / +597.6 / +677.9
   * - hold, shift, SS / TT / FF
     - +16.4 / +16.2 / +10.3
     - +29.3 / +22.1 / +7.6

SRAM clocks and inputs (``make sram-clocks``, on each database's sign-off parasitics): clock arrival and slew at each SRAM's clock pin and the worst hold slack over its 74 inputs.

.. list-table::
   :header-rows: 1

   * - SRAM
     - arrival SS, ECO 1 → ECO 2
     - slew SS
     - input hold SS
     - input hold TT
     - input hold FF
   * - ``cap0_a``
     - 314.6 → 331.7
     - 25.8 → 26.0
     - 118.9 → 115.2
     - 65.5 → 64.1
     - 34.8 → 33.5
   * - ``cap0_b``
     - 379.9 → 367.4
     - 26.8 → 26.0
     - 78.4 → 105.1
     - 36.7 → 54.7
     - 12.1 → 25.3
   * - ``cap1_a``
     - 319.0 → 340.5
     - 25.8 → 26.1
     - 140.1 → 142.4
     - 81.4 → 79.9
     - 44.5 → 43.9
   * - ``cap1_b``
     - 380.2 → 386.7
     - 25.5 → 25.9
     - 76.3 → 104.7
     - 35.8 → 55.1
     - 12.3 → 23.6
   * - ``ref_a``
     - 319.2 → 317.9
     - 26.2 → 26.3
     - 81.7 → 114.2
     - 38.3 → 60.2
     - 12.5 → 28.9
   * - ``ref_b``
     - 323.3 → 345.5
     - 26.4 → 26.5
     - 77.1 → 76.2
     - 35.4 → 34.6
     - 11.1 → 10.4

The report fails where an SRAM has no timing, as on a copy of ECO 1's database with ``cap0_a``'s clock pin disconnected:

.. code-block:: text

   sram_clocks: FAIL, u_capture.cap0_a.u_ram has no timing at its clock or inputs: SS u_capture.cap0_a.u_ram 0.0 0.0 74 NA NA NA NA

The slew at the SRAM clock pins is 14.4 to 15.0 ps at FF and 18.4 to 19.0 ps at TT in ECO 2, within 0.6 ps of ECO 1's. The gates' enables have at least 60.6 ps of setup at SS (``cap0_a``) and 145.0 ps of hold at FF (``cap1_b``).

``make clock-report`` on ECO 2: mean insertion 343.0 ps at SS (342.3 in ECO 1, bound 355), global skew 86.4 ps (86.4, bound 90), sample port registers −29.6 ps from the mean at SS, +24.3 at TT and +22.4 at FF (ECO 1: −28.8, +22.1, +20.8, bound 30). The other own checks pass: utilization 53.5% and 53.3%, the scan flush through 16 chains of 345 to 492 flops, the scan order, the four-state reset check, and the power ratios above.

The whole sign-off
------------------

``make signoff`` first ran the three signoff runs side by side, and two of them were killed by the kernel when memory ran out (``signoff-all: signoff nlc exit 137``). Each signoff run holds about 7.5 GB in its own process and more in its tools, and the own checks' simulations take several GB each. The target now judges release 1.0's database while the ECOs are made, then ECO 1's and ECO 2's one signoff run at a time, with each configuration's own checks beside the next signoff run. On the development build, where no stage had to be made again, it judged release 1.0's database in 16.9 minutes, ECO 1's in 18.6 and ECO 2's in 18.9, and ECO 2's own checks followed, 67.6 minutes in all beside a CI run: SIGNOFF OPEN for all three (28, 29 and 29 passed, only the mutant scores open), and the target failed, as it must, on the one failed own check below. ECO 1's own checks failed there on a link to a checkout that no longer exists (``power_sim: FAIL, missing source .../eco1/source/scripts/power_window.sv``), left in the development build folder from run 8's; with the link made again they passed, with release 1.3's figures (idle 12.6%, partial 51.9%, sample port registers −28.8 ps at SS). From a fresh clone, with ECO 1 and ECO 2 taking about 51 minutes after release 1.0's 119, the whole target should take about 3.7 hours.

Function
--------

The locked bench passes on ECO 2's patched RTL and on its final netlist (sign-off's bench, 15 of 15 items, and gate-level simulation, 22 of 22). The mutant draw on ECO 2's RTL is ECO 1's: 24 of 30 caught over all modules (80%, bar 85%), with mutants 7 and 27 proved equivalent and the same six survivors, 4, 5, 11, 19, 20 and 22, whose reasons stand in ECO 1's record and in runs/function_checks.rst. Mutant 16 sets ``cap1_b``'s gated clock to 0 and is caught (``test=estimator``). No mutant of this draw falls on an SRAM gate's enable. Such a mutant, the enable held high, would clock the SRAM on every edge as before ECO 2 and change no port, so the locked bench cannot catch it.

Views
-----

``make views`` and ``make view-check`` on ECO 2's development database (9.4 minutes together): the LEF abstract (159 pins) and both netlists (59,527 and 144,499 instances) pass. Hold in the hold models lies within the check's bounds at every port: at most 8.24 ps better than the flat block (``scan_in[15]`` at SS) and 7.33 ps worse (``cfg_in_tready`` at SS), +4.40 and −4.45 ps at TT, +6.04 and −6.51 ps at FF. Setup at the sample outputs reads worse in the models than in ECO 1's views, and SS now fails too:

.. code-block:: text

   view_compare: SS setup, largest model minus flat slack -12.55 ps at out_data[0]
   view_compare: SS FAIL, 13 of 276 checks
   view_compare: TT setup, largest model minus flat slack -13.29 ps at out_data[0]
   view_compare: TT FAIL, 26 of 276 checks
   view_compare: FF setup, largest model minus flat slack -12.64 ps at out_valid
   view_compare: FF FAIL, 26 of 276 checks

These are the setup misses of ``view_liberty_setup``, 10.6 to 11.4 ps on ECO 1's views at TT and FF. The swap took the output registers of both lanes (``out_data``, ``out_valid``, ``out_pilot``) from LVT to RVT, and the gap between model and flat block grew by 1 to 2 ps with them. Why the gap grows was not traced.

Runs that decided the tap rule
------------------------------

Two earlier builds of the same patch, with other tap rules, were judged by sign-off and the own checks on the development build.

The first took the net one buffer above each SRAM's buffer and predicted the arrival from the delay of the block's own gates into a ``BUFx12f``. Four SRAMs then arrived 19.8 to 22.2 ps later at SS, because the gate beside the SRAM adds the wire from the tap, and the gate's slower edge slows the ``BUFx12f``. Hold at ``ref_b``'s inputs fell to 3.1 ps at FF. The script has tried each tap in place ever since.

The second tried all six gates at once and took, for each SRAM, the tap nearest its arrival (+1.0, −12.5, −6.4, +11.0, +0.2 and −5.8 ps at SS after routing). Those taps lay higher in the tree and their new wires made the registers below them later, and ``make clock-report`` failed:

.. code-block:: text

   clock_report: FAIL, a sample port register is -30.1 ps from the mean core_clk arrival, over 30.0 ps

The present rule trades the arrival of three SRAMs (+17.1, +21.5 and +22.2 ps at SS) for that margin. Their input hold stays at 10.4 ps or more at FF. Setup at the SRAM inputs is at least 108.3 ps at SS (``cap0_a``, 204.0 in ECO 1), where the chip enable now also drives the gate's enable.

What failed or went unchecked
-----------------------------

* Setup WNS at SS falls from +13.5 to +5.2 ps. The worst path starts at a register of the ungated tree, whose root net now also carries the wire to ``cap0_b``'s gate, 60 um away. Every tap of ``cap0_b``'s chain lies on that tree's trunk. A larger gate placed at the tap, or a gate of its own for the regs tree, was not tried.
* Three SRAMs arrive 17 to 22 ps later at SS than in release 1.3, as above, against the plan's "within a few ps".
* Hold WNS at FF falls from +10.3 to +7.6 ps.
* The SRAMs have typical views only, so their timing, power and the drop are estimates.
* No bench case resets the block while an SRAM access is in flight. The bench's three reset tests make no SRAM access, and the bench is locked for this ECO, so the case rests on a short scratch simulation of capture and on reading the RTL (design review, SRAM clock gates).
* The swap checks TT only through sign-off, and the swapped flops' pulse width and minimum period only through sign-off's timing checks.
* ECO 2 has not been built from a fresh clone, and its views were made on the development build only.

A picture of the SRAM columns, 0 to 90 um by 70 to 180 um, with the six gates framed in blue and the 26 routed nets in red over a pale layout: ``runs/eco2_region.png`` (``make eco2-marks``, then ``make picture STAGE=final`` with ``RESULTS`` at ECO 2's results, ``PICTURE_BOX="0 70 90 180"``, ``PICTURE_SIZE="810 990"`` and ``PICTURE_MARK`` at the list).
