Bench and mutants on the RTL
============================

The testbench was written from the interface specification and the plan, without reading the RTL, and checks every output bit against its own reference of the filter and the coefficient bank and the estimator cases of the model. These figures come from ``signoff run signoff/nlc.toml --only lock,design,bench,mutants`` as ``make ci`` runs it, at TAPS = 3.

First mutant run
----------------

The first draw caught 24 of the 30 mutants over all modules (80%, against a bar of 85%), with three more proved equivalent. Among the survivors were the following:

::

   survivor 1 (all): rtl/nlc_capture.sv:193: ... inverted as the condition of 'if (rst) begin', in the logic of u_capture.last_full_bank
   survivor 8 (all): rtl/nlc_fabric_port.sv:102: 'in_accept & cfg_in_tlast' inverted as the condition of 'in_drop <= 1'b0;'
   survivor 94 (control): rtl/nlc_capture.sv:139: '~discard' stuck at 1, in the logic of u_capture.cut

Each pointed at a case the bench did not reach. At TAPS = 3 a whole ``WRITE_PENDING`` fitted inside the reset handshake, so the drop of a cut packet's tail after a core reset was never used. Capture bank 1 was never compared with the model, since every case sent its windows one at a time, and no window filled while a restart ran, so the order in which full banks are taken was never seen.

Fix and result
--------------

The bench now spaces the beats of the swept request so that the packet outlives the handshake, sends the last two windows of each case back to back, fills two windows during a ``WRITE_LAMBDA`` restart and checks that bank 0 is taken first, holds a second queued response across a core reset, and starts the boundary sweep inside a ``WRITE_PENDING`` packet.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all modules
     - 24 of 30 (80%)
     - 26 of 30 (86.7%)
   * - mutants caught, control logic
     - passed
     - 17 of 20 (85%)
   * - bench runs passing
     - 11 of 11
     - 11 of 11
   * - simulation time of all runs
     - 9.9 s
     - 12.6 s

Cube gating and a new draw
--------------------------

The RTL change that holds the cube path still while order 3 is off (commit ``9e27388``) added one rule to the arithmetic: a sample corrected with order 3 disabled keeps p3 = 0 in the history. The bench's reference follows the rule, and ``test=config`` now switches order 3 off and on again while pairs flow. Run on the RTL before the change, the new bench fails exactly there, and in ``test=extremes``, which also re-enables order 3:

.. code-block:: text

   fail run/test=config: pair registered at edge 3811: in 3eb 694 pilot 0, out a4b 7ff pilot 0, expected 4ac 237
   fail run/test=extremes: pair registered at edge 3812: in 7ff 7ff pilot 0, out c98 852 pilot 0, expected 800 800

The changed RTL drew a new set of mutants, and the first run on it caught 24 of 30 (80%) over all modules and 17 of 20 in control. Two survivors were reachable. A carry lost in lane 1's merge (mutant 10) moves a result by 2\ :sup:`-13` of a step, which shows only where the exact result lies at one half or just above it, so ``test=extremes`` now loads six random sets on taps 0 and 1 and sends 64 pairs each whose results lie in [1/2, 1/2 + 2\ :sup:`-12`]. The discard of a window by a reference write (mutant 94) is now met by a window of 2,048 samples that ends one edge before the discard, which must be captured, and one that ends on it, which must not. Each new check was seen to fail with its mutant applied by hand before it went in.

.. list-table::
   :header-rows: 1

   * - figure
     - first run on the new RTL
     - with the new checks
   * - mutants caught, all modules
     - 24 of 30 (80%)
     - 25 of 30 (83.3%), bar 85%
   * - mutants caught, control logic
     - 17 of 20 (85%)
     - 18 of 20 (90%)
   * - lines covered
     - 99.2% (1,407 of 1,419)
     - 99.2% (1,407 of 1,419)
   * - branches covered
     - 97.7% (416 of 426)
     - 97.7% (416 of 426)

The five survivors over all modules change nothing at the ports, as far as we can tell from reading the mutated netlist:

- Mutant 4 turns a Booth zero digit into a negative zero, whose row is one lower and whose correction bit adds the one back. A model of the product array gave no mismatch in 20,000 random cases.
- Mutant 11 holds a cube-history flag at 1, which only opens the history's cube clock for pairs that load the same zeros.
- Mutants 19 and 20 sit on MAC 1's stage-1 hazard tag. A weight operation never meets a MAC 1 operation with its own index there, and MAC 1 issues no gain operation, so neither ever stalls the estimator.
- Mutant 22 corrupts the column counter on the way into the floor test, where nothing reads it before it is loaded again.

In control, mutant 99 leaves the stage-0 tag loading 0 during reset anyway, and mutant 110 would show only after a core reset shorter than the handshake, which the interface rules out. The miss of the 85% bar stands in ``signoff/pending``.

Still open
----------

Five mutants over all modules survive and are listed above, and the score stays below the 85% bar. Coverage is 99.2% of lines and 97.7% of branches over all runs (``signoff run --only coverage``), with no exclusion, and runs in CI from RTL freeze on. The branches not covered are all in the estimator: the clipped-D and no-term paths of the update, a window that ends on its TAPS − 1 history samples, the default state and the clamp of a published coefficient (rtl/nlc_estimator.sv, uncovered.txt of that run). The bench's own open items are the ``bench_*`` rows of ``signoff/pending``.
