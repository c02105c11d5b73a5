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

Still open
----------

Four survivors remain. Two of them, a Booth negative select in a product group and a carry bit in lane 1's merge, showed no effect under any stimulus tried, and their proofs stopped undecided at 8 frames. The other two sit in the estimator's hazard tags, and the long case takes exactly 207,653 cycles with or without them, so nothing at the ports shows them. They stay survivors, not proofs. Coverage has not been run yet; it joins CI at RTL freeze. The bench's own open items are the ``bench_*`` rows of ``signoff/pending``.
