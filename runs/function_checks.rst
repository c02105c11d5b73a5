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

Survivors and bench gaps
------------------------

The five survivors above had been judged from the mutated netlist alone, and three ``bench_*`` rows were gaps in the bench rather than cases that the ports cannot force. We applied each survivor by hand to a scratch copy of the RTL, with a monitor on the mutated signal, and ran it through the eleven bench runs and a scratch sweep. The sweep loads each set of enabled terms (all 21 at TAPS = 3, from one term up to all six), estimates a 40-sample window under each, lands a ``WRITE_LAMBDA`` or ``WRITE_ENABLES`` inside an update at a different offset for each set, sends a dark window, and then switches order 3 off and on again eight times while pairs flow, with the gap between the two swaps one core cycle longer each time. For each run we compared a digest of all output port bits in each core and fabric cycle with that of the unmutated RTL. No run differed for any of the five, so none of them can be caught from the ports by a new case. The scratch copy, its monitors and the sweep are not kept in the repository.

The reasons hold in all configurations:

- Mutant 4 turns a zero digit of −C into a negative zero in one order-2 product group. The row becomes (2\ :sup:`24` − 1)·4\ :sup:`i` and the correction bit adds 4\ :sup:`i`, which is the positive zero's 2\ :sup:`24`·4\ :sup:`i`. Every row is nonnegative and the rows add up to less than 2\ :sup:`40`, so the tree loses no carry and the two stage-5 rows still sum to exactly −C times the basis, whatever the coefficient and the basis. A disabled group masks the digit with its enable, so the mutant never reaches its register. We applied it to every digit of every order-2 group.
- Mutant 11 opens the history's cube clock on every valid pair. The extra shifts come only when the pair at stage 4 has order 3 off and both history flags are 0, and then every register involved holds p3 = 0, so the shift loads what is already there. The monitor counted 204,841 such shifts over all runs, none of which would have changed a register.
- Mutant 19 also stalls a weight on MAC 1's stage-1 tag when that tag's index equals the weight's row. The pipeline is empty when an update passes the floor, and in the weight phase MAC 1 has issued only u2 and u3 (index 0) and weights of lower rows. So only the weight of row 0 (order 2 at tap 0 enabled) could meet u2 or u3. That weight waits for k\ :sub:`0`, which needs γ from the divider, 32 cycles after the floor check. u2 and u3 issue at the start of the phase, because the next sample was fetched 3 cycles after the update began. An update with no next sample issues no u2 or u3, a skipped update issues no weights, and a restart, enable or λ write or reference write acts only at the end of the update, with the term mask held for the whole window, so no schedule closes the gap. Over 6,204 updates the first weight came at least 32 cycles after the last u2 or u3, and the mutated hazard differed from the original in 24,041 cycles, none with a weight ready to issue.
- Mutant 20 changes an index compare that is ANDed with a gain-kind compare on a MAC 1 tag. MAC 1 issues u2, u3, π, D, weights and P finishes, never a gain, so the term is 0 with or without the mutant, in any state.
- Mutant 22 corrupts the column pointer on the way into the floor check. Each way out of that check loads the pointer before it is read: an update that passes loads the first term, a skip issues only u2 and u3 and the next update loads it, and a clip or a saturation ends the window, after which the next window loads it at its first update. The pointer is clocked only inside a window. The sign-off's own proof has settled this mutant as equivalent in one run and timed out on it in another, so the count over all modules can move by one between runs.

Three checks were added to the bench. Each was first run against a hand-made faulty copy of the RTL and failed there:

.. list-table::
   :header-rows: 1

   * - check
     - faulty RTL
     - first failure
   * - every estimator case sends a refused ``WRITE_LAMBDA``, ``WRITE_DELTA_INV`` and ``WRITE_FLOOR`` and a ``RESTART`` after its setup, so the later estimates are compared with the model run on the case's own values (``test=estimator``)
     - the refused λ is stored
     - ``est_planted.mem window 0: status updates skipped is 4, expected 2``
   * -
     - the refused δ\ :sup:`-1` is stored
     - ``est_planted.mem window 0: pending word 0 is 09930521, expected 094a051a``
   * -
     - the refused floor is stored
     - ``est_planted.mem window 0: status updates skipped is 0, expected 2``
   * - a window discarded by a reference write while it runs past 2,048 samples counts exactly once as over-long (``test=windows``)
     - a discarded window is not counted
     - ``windows during a reference write: status overlong windows is 1, expected 2``
   * - a ``WRITE_REF`` refused for its length field leaves a valid reference valid, and the next windows are captured (``test=config``)
     - the valid bit is cleared by the refused header
     - ``reference length refused: reference valid is 0``, then ``restart: estimator never became busy``

The unchanged RTL passes all three. In particular it counts the discarded over-long window as 1, as the interface states, so no failing test is left open.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all modules
     - 25 of 30 (83.3%)
     - 25 of 30 (83.3%), bar 85%
   * - mutants caught, control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - bench runs passing
     - 11 of 11
     - 11 of 11
   * - simulation time of all runs
     - 9.9 s
     - 11.8 s
   * - lines and branches covered
     - 99.2% and 97.7%
     - 99.2% and 97.7%

The before column of the mutant and coverage rows is the last function run recorded above, and the other before figures come from a run of ``--only lock,design,bench`` on the same RTL before the change. The after column is one run of ``signoff run signoff/nlc.toml --only lock,design,bench,coverage,mutants``, which also proved mutants 6 and 27 equivalent and left mutant 22 undecided. All eleven runs together simulate 704 µs before and 705 µs after, so the longer wall time reflects a busier machine during the second run, not the new checks. The five survivors are the ones listed above, so the score stays under the 85% bar, and ``nlc:mutants:all`` stays in ``signoff/pending`` with the reasons given here.

Proofs with more time
---------------------

Sign-off runs each proof under ``prlimit --cpu=20`` and gives up there. The configuration's ``patience`` scales the wall-clock time-outs of the tools but not this limit: with ``patience = 10`` and ``patience = 30`` (two runs of ``--only mutants``, thrown away afterwards) every ``proofN.log.cmd`` still read ``--cpu=20``, the five survivors were the same, and the score stayed at 25 of 30. So the setting cannot give the proofs the time they need, and ``signoff/nlc.toml`` leaves it at 1.

We then ran sign-off's own proof script by hand, on its model (``proof.blif`` and ``proof.aig`` of the ``patience = 30`` run, with each survivor's switch tied on as sign-off ties it) and with the CPU limit raised to 1,500 s. The model cuts out the SRAMs and clock gates, so their outputs and the gated clocks' edges are free inputs, and it starts from all zeros.

.. list-table::
   :header-rows: 1

   * - mutant
     - outcome with 1,500 s
   * - 4, Booth negative zero
     - undecided: ``dprove`` gave up after 306 s, with every engine at its own time-out
   * - 11, cube-history flag stuck at 1
     - a counterexample of five cycles in the model (0.1 s; the same as within sign-off's 20 s)
   * - 19, MAC 1 hazard kind compare
     - undecided after 1,345 s
   * - 20, MAC 1 hazard index compare
     - equivalent, proved in 241 s
   * - 22, column pointer into the floor check
     - undecided after 1,348 s

Mutant 20 changes no output, as the argument above says, so with the time it needs sign-off would replace it with a new draw. Had that draw been caught, the count would be 26 of 30 (86.7%), over the bar. Mutant 22 is the one that sign-off settled within 20 s in one run and not in another, which is why the verdict can move by one between runs and machines: the limit is CPU time, so a faster machine proves more.

The counterexample to mutant 11 is not a trace of the design. The model's inputs are unnamed, and we read them in the order of the ports, which puts the two clocks where the model has clock ticks. From the all-zero start the trace releases ``core_rst_n`` and raises ``in_valid`` in its first cycle, but it also ticks 9 of the model's gated clocks on their own, with no enable behind them, and it never passes through reset. In the design every gated clock follows its enable, and the reasoning above shows that the extra cube shifts then only reload zeros. It gives no bench case for that reason. We did not build a model with the clock gates kept, so this rests on the argument and the hand-run sweep above, not on a proof.

None of this changes the verdict that sign-off gives, and ``nlc:mutants:all`` stays in ``signoff/pending`` with the figure and, as a fault of the command, with the fixed proof limit named as the reason that mutant 20 is not replaced.

Model convergence
-----------------

``python3 model/converge.py`` runs the model's estimator on 20 pilot windows of 2,048 samples with a planted memory-polynomial distortion at TAPS = 3. Each window is corrected with the set that is active while it runs, so window 0 is still uncorrected. On commit ``a6cb27d`` (3 s) the error of the corrected output fell from −37.4 dBFS to −70.8 dBFS after the first window, which is also the error with the planted set itself:

.. code-block:: text

   convergence: TAPS 3, 20 windows of 2048 samples, lambda 3fbe76c9, delta_inv 08000000, floor 00000400
   planted c2 [1311, -492, 246] c3 [2458, 819, -410]
   window  0: error  -37.4 dBFS uncorrected,  -37.4 dBFS corrected, drop   0.0 dB
   window  1: error  -37.4 dBFS uncorrected,  -70.8 dBFS corrected, drop  33.4 dB
   window 20: error  -37.4 dBFS uncorrected,  -70.8 dBFS corrected, drop  33.4 dB
   window 20: error  -70.8 dBFS with the planted set
   learned c2 [1313, -496, 246] c3 [2453, 817, -408]
   updates skipped 574, sets discarded 0

From window 1 to window 20 the corrected error stays between −70.7 and −71.2 dBFS.
