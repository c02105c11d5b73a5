Power by mode
=============

``make power-ratio`` simulates three bench runs on the netlist written from the final database and reads their activity into OpenROAD, once at SS and once at TT. Each corner has its own session, as sign-off reads one corner at a time. The runs are full load (``test=workload``), idle (``test=idle``) and partial load (``test=partial``, order 3 off), and each one's activity is counted over its steady window. The idle and partial-load ratios are judged against their limits of 15% and 60% of full-load standard-cell power at SS only. TT is printed for information. Each session writes its rows to ``power_SS.tsv`` or ``power_TT.tsv`` in ``$(OWN)/power``, and the target joins them in ``power.tsv``.

The six SRAMs are given two figures in every mode. The fixed one is what sign-off uses, the kit's Liberty figure plus 5 mW per SRAM. The other scales the 5 mW by each SRAM's accesses per ``core_clk`` cycle over the same window, so an SRAM that is never enabled adds nothing to its Liberty figure. The ratios are taken on standard-cell power and depend on neither.

The run
-------

The target was run on the released database of run 5 (release 1.0, commit ``ddd5724``, Release 1.0), read in place with its extracted ``6_final.spef``, and with the scripts of the commit that adds the access count:

.. code-block:: text

   make power-ratio OWN=<own folder> BUILD=<build folder> FINAL_DB=<run 5 results>/6_final.odb

The netlist and the three SAIFs it wrote are byte for byte the same as those of run 5's own checks. The windows are 4,616.0 to 22,908.0 ns for full load (20,580 cycles), 604.7 to 12,388.7 ns for idle (13,258 cycles) and 4,634.1 to 26,162.1 ns for partial load (24,221 cycles), and every run annotates the same 212,985 pins. The whole target took 8 min 11 s with three threads, most of it in the Verilator build and the simulations, and each corner's session about 70 s.

.. code-block:: text

   power_ratio: workload  71.209 mW in all and 48.933 mW (68.7%) in 6 SRAMs, 30.0 mW added to Liberty's, estimates from the typical SRAM view
   power_ratio: workload  41.314 mW in all and 19.038 mW in 6 SRAMs by access rate, 0.105 mW added to Liberty's, estimates from the typical SRAM view
   power_ratio: PASS, idle 12.6% (limit 15%), partial 51.9% (limit 60%) of the workload's standard-cell power
   power_ratio: TT for information, idle 9.0%, partial 50.0% of the workload's standard-cell power

On run 3's database the same check gave 12.6% and 51.8% at SS.

Power of each mode
------------------

Every figure is in mW. The total, both SRAM columns and the SRAM share include the SRAMs' typical view and are estimates at both corners. The standard-cell column and the ratios do not depend on it.

.. list-table::
   :header-rows: 1

   * - corner
     - test
     - total (estimate)
     - standard cells
     - 6 SRAMs, Liberty (estimate)
     - 6 SRAMs, 5 mW each added (estimate)
     - SRAM share of total (estimate)
     - 6 SRAMs by access rate (estimate)
     - total by access rate (estimate)
   * - SS
     - full load
     - 71.209
     - 22.276
     - 18.933
     - 48.933
     - 68.7%
     - 19.038
     - 41.314
   * - SS
     - idle
     - 51.735
     - 2.802
     - 18.933
     - 48.933
     - 94.6%
     - 18.933
     - 21.735
   * - SS
     - partial load
     - 60.487
     - 11.554
     - 18.933
     - 48.933
     - 80.9%
     - 18.955
     - 30.509
   * - TT
     - full load
     - 75.733
     - 26.799
     - 18.933
     - 48.933
     - 64.6%
     - 19.038
     - 45.838
   * - TT
     - idle
     - 51.332
     - 2.400
     - 18.933
     - 48.933
     - 95.3%
     - 18.933
     - 21.332
   * - TT
     - partial load
     - 62.334
     - 13.402
     - 18.933
     - 48.933
     - 78.5%
     - 18.955
     - 32.357

Each SRAM is assumed to draw 5 mW more than its Liberty figure, 30 mW for the six. This is the allowance that the specification's power limits give each SRAM for sign-off's power check (``macro_mw``), and the target reads it from the sign-off limits, so the two cannot drift apart. The total is the standard cells, the SRAMs' Liberty figure and the 30 mW. The columns by access rate add 5 mW times each SRAM's rate in place of the 5 mW, and the share column is that of the fixed figure.

Sign-off's own power check reads 71.5 mW for full load at SS in run 5, and its drop analysis uses that figure. In run 3 its activity window was 4,623.9 to 24,027.9 ns of the workload run, against 4,616.0 to 22,908.0 ns here.

SRAM accesses
-------------

An access of ``fakeram_256x64`` is a rising edge of ``clk`` with ``ce_in`` high, a read or a write as ``we_in`` selects. The check finds the nets on each SRAM's ``ce_in`` and ``clk`` pins in the database and reads their records, and that of ``core_clk``, in the ``nlc_tb/dut`` scope of each run's SAIF. The cycles of a window are the whole ``core_clk`` periods it holds, with the period taken from the SDC (888.8 ps). The windows begin and end at fabric clock edges, so the fraction of a period left over is dropped (run 8's windows are 20,580.56, 13,258.33 and 24,221.42 periods at full load, in idle and at partial load).

The simulation has no cell delays, so ``ce_in`` changes only at a clock edge, and its high time (T1) over the period is the number of edges at which it was high. The count is rounded to a whole access, since the SAIF gives time in whole picoseconds. An SRAM clock that rises in every cycle, as in every release so far, gives one access for each of these edges. A clock gated by ``ce_in`` rises only in the cycles where the SRAM is enabled, so each of its rising edges (half its toggle count, TC) is an access. The two counts of a gated clock must then agree to within one, which is as far as a window ending inside an access can move them. On run 8's database and SAIFs this count gives the same accesses, cycles, rates and power rows as the count by high time and clock toggles that it replaces.

The session stops with ``power_ratio: FAIL`` if a net has no record in the SAIF, if its record has no T1 or TC, or if a count is not a whole number. It also stops if ``core_clk`` toggles more than once away from twice the periods in the window, because the bench then ran at another period than the SDC's, if an SRAM clock rises more often than the window has cycles, or if a gated clock and its ``ce_in`` disagree.

The rates are the same at both corners, since both read the same SAIFs.

.. list-table::
   :header-rows: 1

   * - SRAM
     - full load, accesses (per cycle)
     - partial load
     - idle
   * - ``u_capture.cap0_a.u_ram``
     - 120 (0.00583)
     - 30 (0.00124)
     - 0
   * - ``u_capture.cap0_b.u_ram``
     - 120 (0.00583)
     - 30 (0.00124)
     - 0
   * - ``u_capture.cap1_a.u_ram``
     - 0
     - 0
     - 0
   * - ``u_capture.cap1_b.u_ram``
     - 0
     - 0
     - 0
   * - ``u_estimator.ref_a.u_ram``
     - 96 (0.00466)
     - 24 (0.00099)
     - 0
   * - ``u_estimator.ref_b.u_ram``
     - 96 (0.00466)
     - 24 (0.00099)
     - 0

Every ``ce_in`` pulse in these windows lasts one cycle (240 toggles for 120 cycles high in ``cap0_a`` at full load). The bench's full load enables each SRAM on less than 0.6% of cycles, far from the one access a cycle that the 5 mW assumes, so the SRAMs add 0.105 mW to their Liberty figure at full load, 0.022 mW at partial load and nothing in idle. ``cap1_a`` and ``cap1_b`` are never enabled in any of the three windows.

The SRAM estimate
-----------------

``fakeram_256x64`` has a typical view only (0.7 V, 25 °C), and both sessions read it. Its figure is 3.16 mW per SRAM in every run and at both corners, of which 3.03 mW is internal power and 0.13 mW leakage (``report_power -instances`` in a separate session on the same inputs). Nearly all the internal power is the clock pin's energy, charged on both edges of the core clock, which reaches every SRAM ungated. The view gives the enable, address and data pins very small energies, and in the idle run these pins do not toggle at all. The Liberty column therefore does not follow the mode, and only the 5 mW part of the figure by access rate does. A real SRAM with its enable low would draw less than its clock pin's energy suggests, so the idle rows are the least certain.

OpenSTA charges every pin that ``core_clk`` reaches through buffers alone at two edges a period, whatever the SAIF gives for its net, and ``set_power_activity`` on the pin does not change that. A pin behind a clock gate takes its activity from the SAIF. With a gate ahead of each SRAM's clock pin, the Liberty figure therefore follows the SRAM's own clock edges. The check compares the toggle rate charged on each SRAM's ``clk`` pin with the one in the SAIF and stops if they differ by more than 0.1%, so SAIFs from a gated netlist cannot be read onto an ungated database unnoticed.

Gated SRAM clocks
-----------------

We tried the count on copies of run 8's netlist and database with an ``ICGx1_ASAP7_75t_R`` ahead of each SRAM's clock pin, enabled by the SRAM's ``ce_in`` net with ``scan_en`` as test enable. The three runs passed the bench on the copied netlist, and their windows were the same as run 8's. Every gated clock rose exactly as often as its ``ce_in`` was high (120 times for ``cap0_a`` at full load), so the accesses and rates are those of the table above. The check as it was before this count stops on these SAIFs with ``power_ratio: FAIL, workload: clknet_sram_2 (u_capture.cap1_a.u_ram) does not toggle``, after it has given ``cap0_a`` 1 access in 120 cycles.

With the gates, each SRAM's Liberty figure at SS is its 0.129 mW of leakage, 1.345 pJ for each edge of its clock and the small pin energies of its accesses (``sta::instance_power`` in a separate session on the same inputs, in mW):

.. list-table::
   :header-rows: 1

   * - SRAM
     - full load
     - partial load
     - idle
   * - ``cap0_a``, ``cap0_b``
     - 0.147
     - 0.133
     - 0.129
   * - ``cap1_a``, ``cap1_b``
     - 0.129
     - 0.129
     - 0.129
   * - ``ref_a``, ``ref_b``
     - 0.143
     - 0.132
     - 0.129

Ungated, each SRAM draws 3.156 mW in every run. The six SRAMs' Liberty figure falls from 18.933 mW to 0.838 mW at full load, 0.787 mW at partial load and 0.773 mW in idle. The trial's standard-cell figures (22.221, 11.498 and 2.745 mW at SS, ratios 12.4% and 51.7%) are not a forecast for the ECO, because the new nets between each clock buffer and its gate had no extracted parasitics and the gates were not legally placed.

Corners
-------

Full-load standard-cell power is 20% higher at TT than at SS, since the supply is 0.7 V against 0.63 V. Idle goes the other way (2.40 mW at TT, 2.80 mW at SS), because the SS libraries are characterized at 100 °C. In run 3 the standard cells leaked 0.98 mW in the idle run at SS and 0.13 mW at TT, as read from ``sta::design_power`` in the same separate session. At TT, idle is 9.0% and partial load 50.0% of full load.

Checks on bad input
-------------------

Each check in ``scripts/power_ratio.tcl`` was seen to fail once, in a single SS session with one input made wrong. The first five rows were run on run 3's database, the three on the access count on run 5's, each with one of run 5's SAIFs edited, and the last five on run 8's, with the SAIFs of the gated trial:

.. list-table::
   :header-rows: 1

   * - bad input
     - output
   * - TT session given the SS libraries
     - ``power_ratio: FAIL, asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz is not a TT library``
   * - TT session with no standard-cell library found
     - ``power_ratio: FAIL, no Liberty cell for INVx1_ASAP7_75t_R``
   * - ``NLC_MACRO_MW="fakeram_256x64 five"``
     - ``power_ratio: FAIL, NLC_MACRO_MW gives 'five' for fakeram_256x64``
   * - ``NLC_MACRO_MW="fakeram_512x8 5.0"``
     - ``power_ratio: FAIL, NLC_MACRO_MW has no figure for fakeram_256x64 (u_capture.cap0_a.u_ram)``
   * - limits without ``macro_mw`` (a copy, with ``make -n``)
     - ``KeyError: 'macro_mw'`` and an empty ``NLC_MACRO_MW``, on which the session stops with ``power_ratio: FAIL, NLC_MACRO_MW is not set``
   * - full-load SAIF without the net ``u_capture.cap0_a.ce``
     - ``power_ratio: FAIL, workload: no_net.saif has no record of u_capture.cap0_a.ce (u_capture.cap0_a.u_ram)``
   * - idle SAIF with ``(u_estimator.ref_b.ce)`` and no counts
     - ``power_ratio: FAIL, idle: u_estimator.ref_b.ce (u_estimator.ref_b.u_ram) has no T1 in no_record.saif``
   * - partial-load SAIF with ``(T1 26663x)`` on ``u_capture.cap0_b.ce``
     - ``power_ratio: FAIL, partial: cannot read T1 '26663x' of u_capture.cap0_b.ce (u_capture.cap0_b.u_ram)``
   * - full-load SAIF with ``(TC 41400)`` on the gated ``clknet_sram_0``
     - ``power_ratio: FAIL, workload: clknet_sram_0 (u_capture.cap0_a.u_ram) rises 20700 times in 20580 core cycles``
   * - full-load SAIF with ``(TC 200)`` on the gated ``clknet_sram_0``
     - ``power_ratio: FAIL, workload: clknet_sram_0 (u_capture.cap0_a.u_ram) rises 100 times, but u_capture.cap0_a.ce is high in 120 cycles``
   * - full-load SAIF without its ``TIMESCALE`` line
     - ``power_ratio: FAIL, workload.saif gives no time scale``
   * - SDC copy with a ``core_clk`` period of 1000 ps
     - ``power_ratio: FAIL, workload: core_clk toggles 41161 times in the 18292.0 ns window, 18292.00 periods of 1000.0 ps``
   * - the gated trial's SAIFs on run 8's ungated database
     - ``power_ratio: FAIL, workload: u_capture.cap0_a.u_ram/clk is charged 2.25e+09 toggles a second (clock), the SAIF gives 1.312e+07``

Each exited with status 1. The SS verdict was checked again with the full-load SAIF given as idle, and it failed as before with ``power_ratio: FAIL, idle 100.0% (limit 15%), partial 51.8% (limit 60%)``.

Not covered
-----------

Glitch power is left out, because the activity comes from Verilator runs without cell delays. FF and scan shift were not computed, and neither was IR drop at TT. Both corners use the one extracted SPEF, since ASAP7 has one set of RC rules. OpenSTA takes no activity from the SAIF for the SRAMs' read-data outputs, so the switching power of those 384 nets is not counted. In run 3 they toggled 4,505 times in all over the full-load window, which comes to about 0.5 µW if every net were 10 fF. The figure by access rate scales the specification's 5 mW linearly with the rate and treats reads and writes alike, and the rates are those of the bench's windows, not of traffic on a live link.
