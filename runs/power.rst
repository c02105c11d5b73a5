Power by mode
=============

``make power-ratio`` simulates three bench runs on the netlist written from the final database and reads their activity into OpenROAD, once at SS and once at TT. Each corner has its own session, as sign-off reads one corner at a time. The runs are full load (``test=workload``), idle (``test=idle``) and partial load (``test=partial``, order 3 off), and each one's activity is counted over its steady window. The idle and partial-load ratios are judged against their limits of 15% and 60% of full-load standard-cell power at SS only. TT is printed for information. Each session writes its rows to ``power_SS.tsv`` or ``power_TT.tsv`` in ``$(OWN)/power``, and the target joins them in ``power.tsv``.

The run
-------

The target was run on the final database of run 3 (commit ``f778034``, First whole sign-off, section "Runs 2 and 3, with the ECO"), read in place with its extracted ``6_final.spef``, and with the scripts of the commit that adds this record:

.. code-block:: text

   make power-ratio OWN=<own folder> FINAL_DB=<run 3 results>/6_final.odb

The netlist and the three SAIFs it wrote are byte for byte the same as those of run 3's own checks. The windows are 4,616.0 to 22,908.0 ns for full load, 604.7 to 12,388.7 ns for idle and 4,634.1 to 26,162.1 ns for partial load, and every run annotates the same 221,103 pins. The whole target took 8 min 13 s with three threads, most of it in the Verilator build and the simulations. Run on their own with the same inputs, the SS session took 73 s and the TT session 62 s, each at 1.4 GB.

.. code-block:: text

   power_ratio: PASS, idle 12.6% (limit 15%), partial 51.8% (limit 60%) of the workload's standard-cell power
   power_ratio: TT for information, idle 8.9%, partial 50.0% of the workload's standard-cell power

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
   * - SS
     - full load
     - 71.287
     - 22.353
     - 18.933
     - 48.933
     - 68.6%
   * - SS
     - idle
     - 51.741
     - 2.808
     - 18.933
     - 48.933
     - 94.6%
   * - SS
     - partial load
     - 60.513
     - 11.580
     - 18.933
     - 48.933
     - 80.9%
   * - TT
     - full load
     - 75.823
     - 26.890
     - 18.933
     - 48.933
     - 64.5%
   * - TT
     - idle
     - 51.338
     - 2.405
     - 18.933
     - 48.933
     - 95.3%
   * - TT
     - partial load
     - 62.366
     - 13.433
     - 18.933
     - 48.933
     - 78.5%

Each SRAM is assumed to draw 5 mW more than its Liberty figure, 30 mW for the six. This is the allowance that the specification's power limits give each SRAM for sign-off's power check (``macro_mw``), and the target reads it from the sign-off limits, so the two cannot drift apart. The total is the standard cells, the SRAMs' Liberty figure and the 30 mW.

Sign-off's own power check gave 71.5 mW for full load at SS in run 3. Its activity window is 4,623.9 to 24,027.9 ns of the workload run, against 4,616.0 to 22,908.0 ns here.

The SRAM estimate
-----------------

``fakeram_256x64`` has a typical view only (0.7 V, 25 °C), and both sessions read it. Its figure is 3.16 mW per SRAM in every run and at both corners, of which 3.03 mW is internal power and 0.13 mW leakage (``report_power -instances`` in a separate session on the same inputs). Nearly all the internal power is the clock pin's energy, charged on both edges of the core clock, which reaches every SRAM ungated. The view gives the enable, address and data pins very small energies, and in the idle run these pins do not toggle at all. The SRAM columns therefore do not follow the mode. A real SRAM with its enable low would draw less, so the idle rows are the least certain.

Corners
-------

Full-load standard-cell power is 20% higher at TT than at SS, since the supply is 0.7 V against 0.63 V. Idle goes the other way (2.41 mW at TT, 2.81 mW at SS), because the SS libraries are characterized at 100 °C. The standard cells leak 0.98 mW in the idle run at SS and 0.13 mW at TT, as read from ``sta::design_power`` in the same separate session. At TT, idle is 8.9% and partial load 50.0% of full load.

Checks on bad input
-------------------

Each new check in ``scripts/power_ratio.tcl`` was seen to fail once, in a single session on run 3's database with one input made wrong:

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

Each exited with status 1. The SS verdict was checked again with the full-load SAIF given as idle, and it failed as before with ``power_ratio: FAIL, idle 100.0% (limit 15%), partial 51.8% (limit 60%)``.

Not covered
-----------

Glitch power is left out, because the activity comes from Verilator runs without cell delays. FF and scan shift were not computed, and neither was IR drop at TT. Both corners use the one extracted SPEF, since ASAP7 has one set of RC rules. OpenSTA takes no activity from the SAIF for the SRAMs' read-data outputs, so the switching power of those 384 nets is not counted. They toggle 4,505 times in all over the full-load window, which comes to about 0.5 µW if every net were 10 fF.
