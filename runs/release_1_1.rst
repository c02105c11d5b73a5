Release 1.1
===========

Release 1.1 is commit ``845ca18``. Run 6 built it with ``make signoff`` from a fresh clone into an empty build folder, on eight threads, in 143.5 minutes: 117 to the GDS, of which 96 were detailed routing, then the whole sign-off run and the project's own checks. ``make views`` and ``make view-check`` then ran on the same build. ``signoff run --record`` was not run, because the record check passed: every recorded figure still holds.

Verdict
-------

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 824 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN nlc (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

SIGNOFF PASS was not reached. The mutant score is the one open check, and its row in ``signoff/pending`` now names the fault of the command behind it (below). ``make signoff`` exited with 0, and every own check passed.

What changed since 1.0
----------------------

Nothing that builds the layout changed: the flow's stage hashes are those of release 1.0, and run 6 repeats run 5. Every figure in sign-off's report is the same as run 5's except the bench's wall time (9.49 s against 9.37 s), the final DEF is the same apart from its header, and the scan order written from run 6's netlist is the same as ``doc/scan_chains.tsv``. The changes are in the checks and the documents:

* The mutant survivors were run through sign-off's own proof with more time (runs/function_checks.rst, Proofs with more time). ``patience`` scales the tools' wall-clock time-outs but not the proofs' fixed 20 s CPU limit, so ``signoff/nlc.toml`` leaves it at 1, and it adds nothing to CI or to ``make signoff``. Given 241 s, the proof shows mutant 20 equivalent, so a command that honoured the setting would replace it. Mutants 4, 19 and 22 stay undecided after 306, 1,345 and 1,348 s. Mutant 11 has a five-cycle counterexample only in the proof's model, where gated clocks tick without their enables. The row is marked as a fault of the command and keeps its figure.
* ``make power-ratio`` counts each SRAM's accesses per cycle in the three power runs, and gives the SRAMs' power as 5 mW times the access rate plus the kit model's figure, beside the fixed 5 mW per SRAM (runs/power.rst).
* ``make scan-order`` writes the order, clock and polarity of every scan flop from the final netlist. The integration notes take their scan table from it (doc/scan_chains.rst and .tsv).
* The plan derives the ``core_clk`` insertion target from the chip-level derate on the boundary paths, 355 ps at SS in place of 330 ps with no derivation (Clock tree), and ``make clock-report`` now checks it and the 90 ps skew target at SS. The check was seen to fail on run 5's database with its insertion bound set to 330 ps.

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
   * - ``core_clk`` insertion mean and skew (ps), target 355 and 90 at SS
     - 342.3 and 86.4
     - 246.3 and 60.2
     - 195.3 and 45.9
   * - sample port register furthest from the mean (ps)
     - −28.7
     - +22.0
     - +20.7

There are 59,455 placed cells, 8.0% SLVT, the L is 53.5% utilized at the floorplan, the router left no violation and the deck found none, and the static drop at SS is 2.05% (12.9 mV) on the worse rail, at 71.5 mW. The scan flush passes through all 16 chains, and the four-state reset check finds no unknown control output.

Power at SS from ``make power-ratio``, every total an estimate from the SRAMs' typical view:

.. list-table::
   :header-rows: 1

   * - mode
     - standard cells
     - total, 5 mW per SRAM
     - total, 5 mW per SRAM access a cycle
     - SRAM accesses a cycle
   * - full load
     - 22.28 mW
     - 71.2 mW
     - 41.3 mW
     - 0.0058 (captures), 0.0047 (references), 0 (second capture pair)
   * - partial load
     - 11.55 mW (51.9%)
     - 60.5 mW
     - 30.5 mW
     - 0.0012, 0.0010, 0
   * - idle
     - 2.80 mW (12.6%)
     - 51.7 mW
     - 21.7 mW
     - 0

Views
-----

``make views`` (6 minutes) wrote the GDS, the LEF abstract, Liberty models and SPEF at SS, TT and FF, both netlists and the SDC of each mode and corner. ``make view-check`` gave the same lines as on release 1.0's views: LEF and netlist pass, timing fails.

.. code-block:: text

   view_check_lef: PASS
   view_check_netlist: PASS
   view_compare: SS FAIL, cfg_in_tready hold: flat 195.45 ps, model 396.89 ps, +201.44 ps (tolerance 45)
   view_compare: SS FAIL, cfg_out_tvalid hold: flat 155.27 ps, model 316.64 ps, +161.37 ps (tolerance 45)
   view_compare: TT FAIL, 28 of 276 checks
   view_compare: FF FAIL, 28 of 276 checks

The hold misses at the two configuration outputs are the subject of ECO 1, and the setup misses at the 26 sample outputs at TT and FF (10.6 to 11.4 ps over in the model) have their cause found there: each clock-to-output arc is written with the SDC's 5 fF output load already on the port (runs/eco1.rst).

Still open
----------

* The mutant score, 25 of 30 over all modules (83.3%, bar 85%), ``nlc:mutants:all``, with the proof outcome above for each survivor.
* The five ``bench_*`` rows of ``signoff/pending``.
* The Liberty models' timing at the ports, ``view_liberty_hold``.
* The SRAMs are timed and powered from their typical view only.
