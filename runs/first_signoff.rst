First whole sign-off
====================

``make signoff`` builds the design to GDS, runs ``signoff run signoff/nlc.toml`` whole, in both modes, and then the project's own checks (``make own-checks``). It was run from fresh clones with empty build folders and eight threads, on the frozen RTL. The runs repeat exactly: run 2 reached the same global route, the same router violation counts at each iteration and the same setup miss as run 1.

Run 1, without the ECO
----------------------

Commit ``857e984`` took 113 minutes from synthesis to the end of the own checks, 66 of them in detailed routing. Global routing had no overflow, and the router ended with no violation. Sign-off passed 26 checks and failed three:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.002144 ns (at least 0), u_estimator.state[2]$_SDFF_PP0_/QN to u_estimator.u_mac0.a_0[4]$_SDFF_PN0_/D; 4 of 16010 endpoints miss, by 0.006103 ns in all
   FAIL  mutants      fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   ERROR record       runs/signoff.csv has no row for nlc: run once with --record, and commit it

The mutant figure is from the bench of that commit, before the two checks of ``c162bd5`` were added (runs/function_checks.rst). Everything that the earlier route failed now passed: the clock slew at TT fell from 84 ps to 31.8 ps with each SRAM on its own clock buffer, every pin met its slew limit with the 20% repair margin, and every scan port had its buffer. The own checks all passed, and partial load fell from 65.6% to 51.8% of full-load power with the cube gating:

.. code-block:: text

   power_ratio: workload  22.350 mW standard cells (18.933 mW SRAMs apart), 221103 pins from the SAIF
   power_ratio: idle       2.806 mW standard cells (18.933 mW SRAMs apart), 221103 pins from the SAIF
   power_ratio: partial   11.578 mW standard cells (18.933 mW SRAMs apart), 221103 pins from the SAIF
   power_ratio: PASS, idle 12.6% (limit 15%), partial 51.8% (limit 60%) of the workload's standard-cell power

The failing path runs from the estimator's state register through an AND4 with a fanout of 18 and a 198 ps slew into MAC 0's operand mux. The clock tree launches it late, since the register tree carries nine delay buffers that the tree builder added to balance it against the gated branches.

The ECO
-------

``make eco`` reads the routed database in functional mode with parasitics extracted for both corners, as sign-off does, and found the same miss (WNS −2.14 ps, TNS −6.10 ps). It swaps each logic cell on a path within 5 ps of a miss to its SLVT twin, unless the cell's own hold slack is under 10 ps. The twins have the same footprint and pins, so no wire moves and the GDS is written again from the same routing. On run 1's database it swapped 25 cells, after which setup read +8.9 ps and hold was unchanged at +4.2 ps in that session.

Runs 2 and 3, with the ECO
---------------------------

Run 2 (commit ``fccd250``) went from a fresh clone to GDS in 90 minutes: synthesis to the clock tree in 11, global routing in 4, detailed routing in 65, and the ECO, fill, final report and GDS in 7. Its sign-off failed LVS on 16 M2 shapes of the database that the GDS lacked:

.. code-block:: text

   fail gds/wires: 16 wires, vias or pins of the database are missing from the GDS: on M2 at 60.996 3.897 um, ...

None lay near a swapped cell, and the run was stopped there. The ECO had written its database after ``extract_parasitics``, which drops the router's patches, so the ECO now writes only the list of swaps from its timing session, and ``flow/nlc/eco_apply.tcl`` makes them on the routed database as it was (commit ``f778034``). Run 3 is ``make signoff`` of that commit in the same clone, which redid only the ECO and the later stages. It swapped the same 25 cells, and sign-off passed 27 checks. Mutants stand open in ``signoff/pending``, and ``record`` failed because ``runs/signoff.csv`` did not exist yet. A whole run with ``--record`` on the same build then wrote that file, and ended ``SIGNOFF OPEN nlc (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record``.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS
     - setup TNS
     - hold WNS
   * - func SS
     - +8.9 ps
     - 0
     - +0.3 ps
   * - func TT
     - +231.9 ps
     - 0
     - +6.2 ps
   * - func FF
     - +338.1 ps
     - 0
     - +4.2 ps
   * - shift SS
     - +541.2 ps
     - 0
     - +0.3 ps
   * - shift TT
     - +653.7 ps
     - 0
     - +6.2 ps
   * - shift FF
     - +717.3 ps
     - 0
     - +4.2 ps

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 3
   * - setup WNS at SS, func
     - −2.1 ps
     - +8.9 ps
   * - hold WNS, worst corner
     - +0.3 ps (SS)
     - +0.3 ps (SS)
   * - placed cells
     - 63,514
     - 63,514
   * - router and DRC deck violations
     - 0 and 0
     - 0 and 0
   * - LVS (traced against the database)
     - pass
     - pass
   * - power at SS, workload
     - 71.5 mW (48.9 mW SRAMs)
     - 71.5 mW (48.9 mW SRAMs)
   * - static IR drop at SS, VDD and VSS
     - 1.93% and 2.05%
     - 1.93% and 2.05% (12.9 mV)
   * - clock slew at TT, worst pin
     - 31.8 ps
     - 31.8 ps
   * - latest port register after the mean, SS
     - 38.7 ps
     - 38.7 ps
   * - clock latency at SS, mean
     - 315 ps
     - 315 ps
   * - wire length, vias
     - 324.5 mm, 641,727
     - 324.5 mm, 641,727

The own checks of run 3 all passed:

.. code-block:: text

   slvt_share: PASS, 7.5% SLVT in 6_final.odb, limit 28%
   utilization: PASS, starting 53.5% (target 54% +/- 2), placed 53.3%
   power_ratio: PASS, idle 12.6% (limit 15%), partial 51.8% (limit 60%) of the workload's standard-cell power
   scan_flush: PASS, 16 chains of 342 to 492 flops flush through 6_final.v
   reset_x: PASS, every control output known for 1000 ns after 64 ns of reset, cfg_in_tready up after 23.4 ns

Run 3 took 32 minutes from the ECO to the end of the own checks. ``make signoff`` exited with an error there, as it should, because sign-off's verdict was FAIL on the missing record.

The layout picture, ``runs/route.png``, is drawn by ``make picture STAGE=final`` from run 3's final database.

Not checked
-----------

The clock check passed at every corner, but the latest port register (``u_input.s1_valid``) arrives 38.7 ps after the mean at SS, 33.9 ps at TT and 31.4 ps at FF. That is inside sign-off's bound of 5% of the period (44.4 ps) and over the 30 ps that the design review set (DR9). Two port registers are over 30 ps at SS, ``u_input.s1_valid`` and lane 0's ``out_valid`` (32.5 ps). An ECO that moves each onto the net above its leaf buffer was written but stopped when its detailed route ran out of memory beside another run, so it is not part of the flow. Hold at SS is met by 0.3 ps, on a ``scan_in`` port to the first flop of its chain, and at FF by 4.2 ps. The SRAMs are timed from their typical view only, and DRC and LVS take them as black boxes with their LEF pins, as sign-off notes. The DRC deck ran on 65 of the die's 324 windows, as the command draws them, and 60,654 markers in 15 rules that stock blocks also break were not judged. The power figures leave out glitch power, since the workload's activity comes from a run without cell delays.
