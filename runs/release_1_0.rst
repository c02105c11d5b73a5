Release 1.0
===========

Release 1.0 is commit ``ddd5724``. Run 5 built it with ``make signoff`` from a fresh clone into an empty build folder, on eight threads, in 134 minutes: 112 to the GDS, of which 90 were detailed routing, then the whole sign-off run and the project's own checks. ``signoff run --record`` then ran on the same build and wrote ``runs/signoff.csv``, and ``make views`` (6 minutes) and ``make view-check`` ran on it too. The closure record gives the causes and fixes that led to this run (runs/closure.rst).

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL nlc (not signed off): 27 passed; failed: record; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   fail cell_area_um2: 9115.9, recorded as 9420.6 (within 188)
   fail wire_length_um: 3.4259e+05, recorded as 3.2448e+05 (within 6.49e+03)
   fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

The record check failed in the ``make signoff`` run only because run 3's recorded cell area and wire length no longer hold after the hold work. The record run replaced them, and its verdict is:

.. code-block:: text

   SIGNOFF OPEN nlc (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The block is therefore not signed off, and the mutant score is the one check that stands open.

The checks that pass are timing in both modes at SS, TT and FF with 5% OCV, the port budgets, slew, capacitance and fanout, placement, routing, DRC with the kit's deck, LVS by tracing, the power grid and static drop, equivalence, crossings, the bench on the RTL and both netlists, and coverage.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup WNS, func and shift (ps)
     - +13.5 and +504.9
     - +247.9 and +638.0
     - +345.8 and +708.6
   * - hold WNS, func and shift (ps)
     - +16.2
     - +16.7
     - +10.2
   * - ``core_clk`` insertion mean and skew (ps)
     - 342.3 and 86.4
     - 246.3 and 60.2
     - 195.3 and 45.9
   * - sample port register furthest from the mean (ps)
     - −28.7
     - +22.0
     - +20.7

TNS is 0 in both modes at every corner. The ECO swapped 10 cells to SLVT for setup and 23 one flavor slower for hold. Slew, capacitance and fanout pass, and clock slew at TT is 31.4 ps. The router left no violation and the kit's deck found none on the 65 windows that it ran on (60,942 markers in 15 rules that stock blocks also break were not judged), with the SRAMs as black boxes. LVS traced the GDS to the cells' pins with no open or short, since ASAP7 has no LVS deck. Static drop at SS is 1.93% (12.1 mV) on VDD and 2.05% (12.9 mV) on VSS, against the 3% limit. There are 59,455 placed cells (57,278 at synthesis), 8.0% of them SLVT, and the L is 53.5% utilized at the floorplan.

The project's own checks (``make own-checks``) all pass on run 5's final database. Besides the SLVT share and the utilization above, the scan flush runs through all 7,711 flops on 16 chains (342 to 492 flops each), the four-state reset check finds no unknown control output after reset, and ``make clock-report`` finds the sample port registers within DR9's 30 ps of the mean ``core_clk`` arrival at every corner (table above).

Power from the bench's activity, final netlist and extracted parasitics (``make power-ratio``). The SRAMs' figures are their typical Liberty model plus the 5 mW per SRAM that the limits assume, and every total is an estimate for that reason. Glitch power is not counted.

.. list-table::
   :header-rows: 1

   * - mode
     - total, SS
     - standard cells, SS
     - total, TT
     - standard cells, TT
     - SRAMs
   * - full load
     - 71.2 mW
     - 22.28 mW
     - 75.7 mW
     - 26.80 mW
     - 48.9 mW
   * - partial load, order 3 off
     - 60.5 mW
     - 11.55 mW (51.9%)
     - 62.3 mW
     - 13.40 mW
     - 48.9 mW
   * - idle
     - 51.7 mW
     - 2.80 mW (12.6%)
     - 51.3 mW
     - 2.40 mW
     - 48.9 mW

Sign-off's own power check reads 71.5 mW at full load over its window of the workload.

Views
-----

``make views`` wrote the GDS, the LEF abstract, Liberty models and SPEF at SS, TT and FF, both netlists and the SDC of each mode and corner into the build folder. ``make view-check`` then failed on timing and passed the rest:

.. code-block:: text

   view_check_lef: 159 signal pins compared, obstructions on M1 to M7 over the L, OVERLAP 0 0 0 179.28 89.64 179.28 89.64 89.64 179.28 89.64 179.28 0
   view_check_lef: PASS
   view_check_netlist: netlist 59461 instances, database 59461 without physical-only cells
   view_check_netlist: PASS
   view_compare: SS FAIL, cfg_in_tready hold: flat 195.45 ps, model 396.89 ps, +201.44 ps (tolerance 45)
   view_compare: SS FAIL, cfg_out_tvalid hold: flat 155.27 ps, model 316.64 ps, +161.37 ps (tolerance 45)
   view_compare: TT FAIL, out_data[0] setup: flat 440.20 ps, model 428.77 ps, -11.43 ps (tolerance 10)
   view_compare: FF FAIL, 28 of 276 checks

The hold misses are ``write_timing_model`` keeping one late clock-to-output table for each output (runs/views.rst). At TT and FF the models also read setup at the 26 sample outputs 10.6 to 11.4 ps worse than the flat block, just over the check's 10 ps. That error is on the safe side for the chip, but it is a miss of the check and stays listed.

Still open
----------

* The mutant score, 25 of 30 over all modules (83.3%, bar 85%), ``nlc:mutants:all``.
* The five ``bench_*`` rows of ``signoff/pending``.
* The Liberty models' timing at the ports, ``view_liberty_hold``.
* The SRAMs are timed and powered from their typical view only.
* DR9 holds with 1.3 ps to spare at SS, and the mean insertion delay at SS (342.3 ps) misses the plan's 330 ps.
