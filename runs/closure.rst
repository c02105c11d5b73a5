Closure after the first sign-off
================================

The first whole sign-off (run 3, commit ``f778034``, Run record of the first sign-off) was SIGNOFF OPEN with the mutant score as its only failing check, but it left margins to chance: 5,727 hold buffers, the sample port registers 38.7 ps from the mean clock arrival against the 30 ps of DR9, hold met by 0.3 ps on a scan input, and setup met only after the SLVT ECO. Three more runs followed. Run 4 (``f90ddd3``) built the tree and the chains to the clock plan (doc/plan.rst, Clock tree and Scan) and was stopped by sign-off on hold at FF and on one net's slew. Run 5 (``ddd5724``) carries the fixes for both and is the one that counts: a single ``make signoff`` from a fresh clone into an empty build folder, then ``signoff run --record`` on that build. Its figures stand in the tables below, beside run 3's. Every sign-off check of run 5 passes except the mutant score and, in the ``make signoff`` run itself, the comparison with run 3's recorded cell area and wire length, which the record run then replaced:

.. code-block:: text

   SIGNOFF FAIL nlc (not signed off): 27 passed; failed: record; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   fail cell_area_um2: 9115.9, recorded as 9420.6 (within 188)
   fail wire_length_um: 3.4259e+05, recorded as 3.2448e+05 (within 6.49e+03)

Clock tree
----------

The tree builder balances the ungated registers against the clock gates' branches with a string of nine delay buffers at the root of the register tree, and on run 3 that string put the ungated registers 22 ps after the mean arrival. The sample port registers that carry valid are among them, so ``u_input.s1_valid`` sat 38.7 ps after the mean at SS. ``flow/nlc/clock.tcl`` now takes buffers off that string while the sample port register furthest from the mean comes closer. It took two off in run 4:

.. code-block:: text

   clock: core_clk ungated registers +14.6 ps from the mean, sample port registers -15.9 to +32.4 ps
   clock: delaybuf_60_core_clk taken off the core_clk register tree
   clock: core_clk ungated registers -0.3 ps from the mean, sample port registers -15.4 to +17.5 ps
   clock: delaybuf_59_core_clk taken off the core_clk register tree
   clock: core_clk ungated registers -15.1 ps from the mean, sample port registers -15.0 to +14.6 ps

In run 5, whose placement changed with the fanout limit, the ungated registers already sat at the mean and no buffer came off:

.. code-block:: text

   clock: core_clk ungated registers -3.2 ps from the mean, sample port registers -29.2 to +10.2 ps

These are placement estimates. Extracted, the ungated branch reads about 8 ps later (run 3), which is why the second buffer pays. The gates stay as the RTL has them, one for each register group, since they already sit 3.2 um from the centre of their registers on average (23 um at most). ``make clock-report`` measures the tree on the final database with sign-off's extracted parasitics and fails when a sample port register is more than 30 ps from the mean. On run 3's database it fails at SS, as it should:

.. code-block:: text

   clock_report: FAIL, a sample port register is +38.7 ps from the mean core_clk arrival, over 30.0 ps

.. list-table:: Clock figures, final database, extracted parasitics (ps)
   :header-rows: 1

   * - figure
     - run 3, SS
     - run 4, SS
     - run 5, SS
     - run 5, TT
     - run 5, FF
   * - ``core_clk`` insertion delay, min / mean / max
     - 276.4 / 315.2 / 364.2
     - 279.2 / 317.0 / 354.4
     - 302.4 / 342.3 / 388.7
     - 217.5 / 246.3 / 277.7
     - 172.1 / 195.3 / 218.0
   * - ``core_clk`` global skew (latest less earliest register)
     - 87.8
     - 75.2
     - 86.4
     - 60.2
     - 45.9
   * - sample port register furthest from the mean
     - +38.7 (``s1_valid``)
     - −13.6 (``s1_data[13]``)
     - −28.7 (``s1_data[13]``)
     - +22.0 (``s1_valid``)
     - +20.7 (``s1_valid``)
   * - ``fabric_clk`` insertion delay, mean, and skew
     - 170.3, 11.8
     - 170.5, 11.4
     - 171.3, 10.7
     - 122.6, 9.9
     - 95.8, 10.8

Run 5 meets DR9 at every corner, but with 1.3 ps to spare at SS, where ``u_input.s1_data[13]`` sits early. The step only takes buffers off the ungated string, so it can move the ungated valid registers but not a gated input register that sits early, and in run 5 it took none off. Its mean insertion delay at SS, 342.3 ps, misses the plan's 330 ps, which run 4 met (317.0 ps): the fanout limit of run 5 changed the placement, and with it the tree that the tree builder made. Global skew at SS, 86.4 ps, stays under the plan's 90 ps. Clock slew at TT is 31.4 ps in sign-off, against the kit's 60 ps.

Hold buffers
------------

``make hold-classes`` counts the hold buffers of a database by the endpoint that each chain of them serves, and finds for each mode and corner whether the path would miss the flow's 15 ps margin without the chain. OpenSTA passes no clock edge through a gate held open, so in shift mode only the ungated registers are timed, and functional mode times SI whatever SE is. The SI columns of func therefore stand for the shift checks that sign-off makes. Run 3:

.. code-block:: text

   class                       buffers  chains  flow SS  flow FF  func SS  func FF  shift SS  shift FF
   SI pin from scan neighbour  4896     3574    2574     4870     2574     4870     0         12
   functional D pin            322      271     209      298      209      298      2         3
   SRAM pin                    281      138     210      280      210      280      0         1
   D pin from input port       197      119     146      197      146      197      4         5
   SI pin from scan_in port    28       20      22       28       22       28       0         0
   SE pin                      3        2       2        3        0        0        0         0
   all                         5727     4124    3163     5676     3161     5673     6         21

Scan neighbours on different branches were 85% of them, and almost all were needed at FF. ``scan_en`` asked for three buffers only, in the flow's own mode, so it keeps its timing as it was (input delay 0 at the mean arrival, the tester switching it between bursts of clocks) and gets no exception. After the tree, ``flow/lib/scan_order.tcl`` now visits each chain's flops leaf by leaf, latest leaf first, so a step between leaves goes to a flop clocked no later. Bins of 20 ps with x order inside a bin left 960 SI buffers at the tree; strict order by arrival left 639. What remains between leaves is on-chip variation on the branches below their common point, which the flow's 15 ps margin covers with a buffer. Run 4:

.. code-block:: text

   class                       buffers  chains  flow SS  flow FF  func SS  func FF  shift SS  shift FF
   SI pin from scan neighbour  673      596     186      673      186      673      0         4
   functional D pin            347      320     199      331      199      331      2         3
   SRAM pin                    253      120     221      250      221      250      0         8
   D pin from input port       203      119     154      187      154      187      3         3
   SI pin from scan_in port    19       16      17       19       17       19       1         1
   SE pin                      2        2       1        2        0        0        0         0
   all                         1497     1173    778      1462     777      1460     6         19

Run 5, with the chains starting at their earliest leaf and repair splitting nets of more than 32 loads:

.. code-block:: text

   class                       buffers  chains  flow SS  flow FF  func SS  func FF  shift SS  shift FF
   SI pin from scan neighbour  657      582     162      653      162      653      0         6
   functional D pin            251      232     124      249      124      249      0         4
   SRAM pin                    194      153     89       194      89       194      2         2
   D pin from input port       157      119     118      157      118      157      3         4
   SI pin from scan_in port    16       16      11       16       11       16       1         1
   SE pin                      1        1       1        1        0        0        0         0
   all                         1276     1103    505      1270     504      1269     6         17

The SRAM pins keep their buffers for a cause in the macro: its typical view asks 50 ps of hold at every pin, and the derate of the typical-only view adds 10% to it. Global routing grew by 2.5% with the new chain order (428,357 to 438,917 um at global route) and stayed free of overflow.

Timing
------

Run 4 met setup by 8.3 ps at SS before the ECO, so the SLVT ECO swapped nothing, but sign-off failed it on two counts:

.. code-block:: text

   fail hold/func/FF: -0.003103 ns (at least 0), u_estimator.est_rd_word[2]$_SDFF_PP0_/QN to u_capture.cap1_a.u_ram/addr_in[1]; 3 of 16004 endpoints miss, by 0.006527 ns in all
   fail slew/func/SS: 37 pins over; worst _062333_/A 0.36 ns (at most 0.32), _062219_/A 0.36 ns (at most 0.32)

The hold misses sat behind the SRAM clock buffer of ``cap1_a`` and the leaf buffers of the ungated tree, whose routed wires came out 15 to 20 ps slower at FF than the flow's estimate, and on ``scan_in[14]``. The slew miss was one select net of 97 loads (``place7626``, ``BUFx10``) that met the limit at global route. Three changes followed, all in the flow:

* The ECO (``make eco``, ``flow/nlc/eco.tcl``) also mends hold. A path within 10 ps of a hold miss at the end of routing gets one cell of its data path one flavor slower each round (SLVT to LVT, LVT to RVT), the logic cell with the most setup slack or else the launching flop, where that cell keeps 40 ps of setup. The footprint stays, so the wires do too. On run 4's database with a 3 ps target it made six swaps and took hold at FF from −3.1 to +3.2 ps in its own session, but sign-off still read ``scan_in[14]`` at −1.7 ps, since the ECO's session reads port paths up to 8 ps better than sign-off. The target is therefore 10 ps.
* Each chain now starts at its earliest leaf. Started at the mean, ``scan_in`` was still the worst hold path at SS (5.6 ps in run 4), because its budget counts from the reference register's early arrival and the first flop's late one, while ``scan_out`` kept over 100 ps.
* The flow's repair splits nets of more than 32 loads (the flow-only part of the SDC). Sign-off reads no fanout limit.

The worst setup path before the ECO in run 3 ran from the estimator's state register through an AND4 of fanout 18 with a 198 ps slew into MAC 0's operand mux. Run 4's worst path has the same structure on MAC 1: from a hazard tag register (``tag_stage3``) through the tag compare to an operand select of fanout 21 with a 150 ps slew, then two AO221 into ``u_mac1.a_0[29]``, met by 8.3 ps at SS without any swap:

.. code-block:: text

       21   18.2473    0.1495    0.1114    0.9267 ^ _058382_/Y (AND2x2_ASAP7_75t_R)
        1    4.1286    0.0602    0.0728    0.9995 ^ _058467_/Y (AO221x1_ASAP7_75t_L)
        1   11.5698    0.1321    0.0794    1.0789 ^ _058491_/Y (AO221x1_ASAP7_75t_SL)
                                                  0.0083   slack (MET)

The cause is in the RTL, where the operand select is decoded from the tags in the same cycle as the mux it drives. Registering the select would take the decode out of the path. We left the frozen RTL as it is, since the path meets timing without the ECO and the change would reopen the estimator's verification for 8 ps.

.. list-table:: Worst slack by mode and corner, sign-off (ps)
   :header-rows: 1

   * - check
     - run 3
     - run 4
     - run 5
   * - setup func SS / TT / FF
     - +8.9 / +231.9 / +338.1
     - +8.3 / +250.6 / +364.8
     - +13.5 / +247.9 / +345.8
   * - hold func SS / TT / FF
     - +0.3 / +6.2 / +4.2
     - +5.6 / +3.9 / −3.1
     - +16.2 / +16.7 / +10.2
   * - setup shift SS / TT / FF
     - +541.2 / +653.7 / +717.3
     - +503.4 / +631.6 / +704.2
     - +504.9 / +638.0 / +708.6
   * - hold shift SS / TT / FF
     - +0.3 / +6.2 / +4.2
     - +5.6 / +3.9 / −3.1
     - +16.2 / +16.7 / +10.2
   * - setup and hold in the ECO's session, before
     - −2.1 and +4.2 (run 1)
     - +8.3 and −3.1
     - +0.4 and +3.9
   * - ECO swaps
     - 25 to SLVT
     - none
     - 10 to SLVT, 23 slower for hold
   * - slew and capacitance
     - met
     - 37 pins over the slew limit at SS
     - met

Size
----

.. list-table:: Cells of the final database by the step that made them (``scripts/cell_kinds.tcl``)
   :header-rows: 1

   * - kind
     - run 3
     - run 4
     - run 5
   * - synthesized logic
     - 45,442
     - 45,442
     - 45,442
   * - flops and clock gates
     - 7,881
     - 7,881
     - 7,881
   * - repair buffers
     - 2,526
     - 2,629
     - 2,908
   * - clock tree
     - 1,761
     - 1,759
     - 1,771
   * - port buffers
     - 157
     - 157
     - 157
   * - hold buffers
     - 5,727
     - 1,497
     - 1,276
   * - all, without SRAMs and physical-only cells
     - 63,494
     - 59,365
     - 59,435

Run 5 has 279 more repair buffers than run 4, from the fanout limit, and 221 fewer hold buffers. The plan now gives the size by unit (doc/plan.rst, Size), and the planned size is corrected to about 64,000 placed cells, which run 5's 59,435 meets.

Function
--------

The bench gained the three checks that the bench rows asked for, and the five mutant survivors were run by hand through the bench and a sweep of every term set, writes inside an update and order 3 switched at each offset, with no change at any port (Bench and mutants on the RTL, Survivors and bench gaps). The score stays 25 of 30.

What failed or went unchecked
-----------------------------

Run 4 failed sign-off as above and its make signoff took 106 minutes. Runs 1 to 5 each rebuilt from a fresh clone. The hold ECO was tried on a copy of run 4's build before run 5: at the 10 ps target it made 24 swaps and sign-off's slack check then passed (36 of 36, hold +2.9 ps), with setup unchanged at +8.3 ps. Run 5's detailed routing needed an eighth, stubborn-tiles iteration to reach 0 violations, where run 4 finished in four. The SRAM hold and the estimate error of the ungated branch are left to repair and the ECO rather than fixed in the tree.
