Design review
=============

The plan was worked through case by case against the requirements, looking for faults that a concrete case shows: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each fault below was fixed in the plan before the RTL was written, and each has a test or a run that covers it. Findings DR10 to DR13 come from a second pass over the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - During a synchronous reset no valid sample enters, so valid-driven clock gates stay closed and the history, stage and output registers keep their power-up state. After a mid-traffic reset a pair (0, 0) with c2[1] = 0.5 would read a stale history sample of 2047 and give −1023 where 0 is due, and ``out_data`` would stay unknown in a four-state run.
     - high
     - Every clock gate's enable is ORed with its domain's synchronized reset.
     - bench runs ``test=reset_core`` and ``test=review``; sign-off's gate-level runs on the synthesized and final netlists from three random starts and from all ones, and the four-state reset check in Icarus, both passed in the first whole sign-off (runs/first_signoff.rst)
   * - DR2
     - With EVERY = 1 and windows closer than one estimate, the estimator is never idle, so a reference write that waits for idle would hold ``cfg_in_tready`` low for ever, and every later request would wait behind it.
     - high
     - A reference write makes the estimator abandon its window at the end of the update in progress, so the write waits for at most 400 core cycles.
     - bench run ``test=review`` (reference write during back-to-back windows, then a status read within the bound)
   * - DR3
     - The fabric sees a core reset two or three fabric edges late, so it can accept a beat into a FIFO that is then flushed, and a reset write pointer can reach the other side before the reset flag, presenting a stale entry as data.
     - high
     - Both halves of each FIFO are reset together by a request and acknowledge handshake, ``cfg_in_tready`` is low from the fabric's first sight of the request, and the minimum reset length is derived from the handshake.
     - bench runs ``test=reset_core``, ``test=reset_fabric``, ``test=reset_both``
   * - DR4
     - On a dark pilot window (x in {−1, 0, 1}) each update divides the unexcited directions of P by λ, a factor of 7.7 per window of 2,045 updates at λ = 0.999, so P overflows within a few windows and clipped weights of ±2 are swapped into the live stream.
     - high
     - Updates with uᵀPu below a configured floor are skipped; any saturation of P, π, γ, k, e or the weights discards the window's set, restarts the estimator and is counted; λ and δ have stated ranges and other values are refused.
     - model ``model/converge.py``; bench runs ``test=estimator`` (case ``est_dark``) and ``test=config`` (refused λ)
   * - DR5
     - A reference packet writes straight into the SRAMs, so one cut at beat 601 leaves a mix of old and new reference, and a fabric reset in mid-packet leaves the core parser writing the next packets into the reference.
     - medium
     - A reference valid bit is cleared by the first payload word and set only by a well-formed end; the estimator neither starts nor publishes while it is clear; parser and responder abandon their packets on the other domain's reset.
     - bench run ``test=review`` (truncated reference, fabric reset in mid-reference)
   * - DR6
     - The size rule counted synthesized cells, while the requirement counts placed cells, and hold buffers on the SRAM pins, scan repair and the clock tree add thousands.
     - medium
     - TAPS is set from the placed count (first synthesis plus what placement adds). The cell limit stays a ceiling at twice the estimate.
     - first synthesis and first placement, recorded in runs/
   * - DR7
     - Power and IR drop were judged at TT, while every target holds at SS, where leakage is about seven times higher and 3% of the supply is 18.9 mV. The 5 mW per SRAM was to replace the SRAM's own Liberty figure instead of adding to it.
     - medium
     - Power is judged at SS, and 5 mW is added to each SRAM's Liberty power. The idle and partial-load ratios are computed at SS too.
     - sign-off power and ir at SS and the project's power ratio script on the final netlist, in the first whole sign-off (runs/first_signoff.rst)
   * - DR8
     - The outline was sized so that 54% would hold after scan and repair, which made the L 10 to 20% larger than the starting utilization of 54% asks.
     - medium
     - Utilization is counted at the floorplan, with the synthesized cells after the scan swap and the SRAMs over the L, and the box is recomputed from the first synthesis.
     - the floorplan check in CI; the first placement record in runs/
   * - DR9
     - Port-register skew was aimed at the mean of the port registers, while sign-off measures each port register against the mean over all ``core_clk`` registers, so registers close to each other can still miss by 30 ps or more.
     - medium
     - The clock tree holds the sample port registers within 30 ps of the mean over all ``core_clk`` registers at every corner.
     - sign-off clocks check at SS, TT and FF in the first whole sign-off (runs/first_signoff.rst), which passed within its own bound of 5% of the period; the latest port register stood 38.7 ps from the mean at SS, so the 30 ps set here is not yet met and is listed in ``signoff/pending``
   * - DR10
     - After a reference rewrite, a bank that holds a window of the old pilot is trained against the new reference, so the difference between the pilots is fitted as distortion and published.
     - high
     - The start of a reference write discards both banks, full or filling, and only windows whose boundary pair arrives after the valid bit is set again are captured.
     - bench run ``test=windows`` (window during a reference write)
   * - DR11
     - A core reset released in the middle of a pilot window opens a window at its first valid pair, so samples 700 onward are stored from index 0 and compared with reference samples from 0.
     - high
     - After a core reset no window starts until a valid pair with ``in_pilot`` low has been seen; the definition of a window states it.
     - bench run ``test=windows`` (reset released inside a pilot window)
   * - DR12
     - A pending-coefficient write arrives over several core cycles, so a boundary in the middle of it activates a mix of host and estimator coefficients, and a truncated write leaves part of a ready set overwritten.
     - medium
     - ``WRITE_PENDING`` is collected in a staging set and copied whole at the packet's well-formed end; the estimator publishes in one cycle.
     - bench runs ``test=windows`` (cut ``WRITE_PENDING``) and ``test=config``
   * - DR13
     - After ``core_rst_n`` falls the core logic is in reset about 2.7 ns later, but ``cfg_in_tready`` falls only once the request has crossed to the fabric, so two or three beats are accepted while the parser is in reset.
     - high
     - The core logic enters reset only after the fabric side has acknowledged that ``cfg_in_tready`` is low; the wait is part of the minimum reset length.
     - bench run ``test=reset_core`` (tready low whenever the core logic is in reset)

Registered configuration handshake (ECO 1)
------------------------------------------

ECO 1 drives ``cfg_in_tready`` and ``cfg_out_tvalid`` from one flop each, loading the ready flop one cycle ahead from the second synchronizer stages and a look-ahead full flag of the request FIFO, and gives the fabric side of the reset handshake one more flop behind each synchronizer. We worked the patched RTL through cycle by cycle and ran it in the bench's reset, configuration and review tests, in the four-state reset check, and in a randomized simulation of the port, both FIFOs and the reset control whose synchronizers resolve a changing input either way.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ECO1-1
     - The plan (Clocks and resets) derives the minimum reset length with two fabric flops on each leg of the handshake, and the ECO makes it three. A fabric reset now reaches ``fabric_hold`` after 8 fabric and 3 core cycles (3 to ``rst``, 1 to ``fabric_request``, 3 core cycles to ``core_ack``, 3 to ``core_ack_late``, 1 to ``fabric_hold``), which is 34.7 ns, and a core reset enters after 7 core and 4 fabric cycles, which is 22.2 ns. 64 ns still covers both, but covers the fabric path 1.8 times and not twice, and the plan's 18.2 ns and 30.7 ns no longer describe the RTL.
     - low
     - The plan's derivation is restated with three fabric flops per leg and the figures above. The 64 ns minimum and the 64 ns release gap stand, because the release handshake of either reset ends within 31 ns of the pin's release. The bench's allowance of 28 ns for the core to enter reset still covers 22.2 ns.
     - bench runs ``test=reset_fabric`` and ``test=reset_both`` (resets held for exactly 64 ns) and the four-state reset check, which pass on the patched RTL

We found no other fault. On the request side we offered a beat in every cycle from a few cycles before each reset (core, fabric and both) to a few cycles after its release, and ``cfg_in_tready`` was high only in cycles in which the FIFO halves were open and had room, so every accepted beat was pushed, the beat accepted in the first cycle that sees the core's request was flushed with the other unprocessed requests, and the rest of a cut packet was dropped up to its ``tlast``.

The look-ahead full flag was worked with the FIFO one entry from full while the core freed an entry in the same cycle, with back-to-back packets, and with a core that reads more slowly than the host, and it never let through a beat that the FIFO could not take, because the read pointer seen on the fabric side moves back only while the fabric half is halted.

On the response side, a response cut by a core reset with ``cfg_out_tready`` held low and held high, and a fabric reset arriving while a beat is presented or while a request packet is half in, behaved as the interface specification's tables give, and ``cfg_out_tvalid`` fell at the edge at which the synchronized fabric reset rose.

Both resets held for 64 ns together, with either release first and up to 20 ns apart, and resets asserted again 64 ns after release, completed both handshakes with nothing lost or repeated beyond what the specification allows, and ``cfg_in_tready`` rose in the fifth fabric cycle after a fabric reset and within 40 cycles in every case.

No first synchronizer stage feeds logic, and the ready flop and the handshake take each crossing from the same second-stage flop, so two flops cannot resolve one crossing differently.

The ECO adds no clock crossing. It adds a path of a few gates from ``cfg_in_tvalid`` through the push and the full compare to the ready flop, which has the 2.0 ns left by the input budget, like the existing path from that pin to the FIFO's clock gates. Sign-off's crossing, structure and equivalence checks pass on the placed ECO database (ECO 1's run record).

SRAM clock gates (ECO 2)
------------------------

ECO 2 puts an ``nlc_clock_gate`` inside each ``nlc_sram``, enabled by the SRAM's ``ce`` and opened for shift by ``scan_en``, with no reset in the enable. We worked the RTL with ECO 1's and ECO 2's patches applied through the cases below, cycle by cycle, and compared it with ECO 1 alone. We ran the bench's eleven tests on both in Verilator 5.046 with a monitor bound into every SRAM wrapper, the four-state reset check in Icarus with a watch on the six SRAMs (with the project's SRAM model and the platform's), a short Icarus test of capture with a core reset arriving on a write, timing of the SRAM paths at SS and FF on ECO 1's final database of release 1.3 run 8 and on the first ECO 2 final database of the development build (the flow's own parasitics in both), and the power-ratio check on that ECO 2 database. That first build took each gate's clock one buffer above the SRAM's buffer, a rule that was changed afterwards (ECO 2 run record).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ECO2-1
     - The power-ratio check counts an SRAM's cycles from the toggles of the net on its ``clk`` pin and its accesses as the share of time that ``ce_in`` is high times those cycles. Behind the gate that net toggles only on accesses, so ``cap1_a`` and ``cap1_b``, which see no access in the workload, stop the check, and in the idle run none of the six clock nets toggles. The rates that are printed are wrong as well: ``cap0_a`` has 120 accesses in the workload and is given 1 access in 120 cycles (0.00833 a cycle instead of 0.00583), and ``ref_a`` with 96 accesses would be given 0.
     - medium
     - ``scripts/power_ratio.tcl`` takes the cycle count from the ``core_clk`` port, which the SAIF records (41,161 toggles in the workload), and no longer asks the SRAM's own clock net to toggle. The idle and partial-load ratios are judged on standard-cell power and are not affected.
     - ``make power-ratio`` on the ECO 2 database, which now stops with ``power_ratio: FAIL, workload: clknet_sram_2 (u_capture.cap1_a.u_ram) does not toggle`` after ``1 accesses in 120 cycles`` for ``cap0_a``, and must pass after the fix
   * - ECO2-2
     - The interface text and the wrapper's comment say that ``ce`` is low through a core reset. Every ``ce`` is decoded from a request flop (``write_valid``, ``fetch_valid``, ``ref_write_valid``) that is cleared only by the first edge of the reset, so an access issued in the cycle before the reset takes effect still has ``ce`` high in the first reset cycle and gets its edge. In our capture test a write to ``cap0_a`` word 0 happened in that cycle, with and without the gate. Nothing is lost, because a reset clears the reference valid bit and frees both banks.
     - low
     - The interface table gives the first reset cycle and the later ones as separate rows, and the comment in the patch gives only the reason that holds (the macro keeps nothing that a reset clears).
     - the capture test with and without ECO 2 (write in the first reset cycle, one clock edge at the macro, no edge in the second and third)
   * - ECO2-3
     - The interface row for the first cycle after a reset describes an access that cannot happen. Capture opens a window only with a valid reference, the estimator starts only from idle with a valid reference after its restart and the divider's 1/λ, and a reference write needs a new packet after ``cfg_in_tready`` rises. In the bench the first SRAM access after a reset came 194 cycles after it. The bench's three reset tests make no SRAM access at all, so no test resets the block with an SRAM access in flight.
     - low
     - The interface states that no SRAM is accessed in the first cycle after a core reset and why. No bench case resets the block on a capture write or an estimator read, and none is added, because the bench is locked for ECO 2. The gap is listed in the ECO 2 run record.
     - the monitor in the bench runs (first access after a reset, accesses during the reset tests)
   * - ECO2-4
     - The interface text says that an SRAM's read data holds between accesses. That is true of the project's model only. The platform's model drives ``rd_out`` unknown at an edge with ``ce`` low, so before ECO 2 the word became unknown one edge after a read. No reader depends on either, because each registers the word in the cycle after the access (``est_rd_data`` behind ``read_valid``, the reference sample behind ``fetch_valid_1``).
     - low
     - The interface text gives the registering in the next cycle as the reason why no reader sees a difference and drops the promise that the word holds.
     - the four-state watch with both SRAM models; the monitor (read data never changed without an access)
   * - ECO2-5
     - The plan no longer describes the clock tree. Clock gating says that every gate's enable is ORed with its domain's reset. Clock tree counts 170 gates (159 on ``core_clk``), feeds each SRAM's ``BUFx12f`` from a leaf driver's net, and argues that an SRAM's hold check differs from its launching register by one buffer and a leaf net. The ECO 2 database has 176 gates, and each SRAM's buffer hangs below its own gate. On the first build, the hold slack at FF at ``ref_b``'s write data (``u_estimator.ref_write_data[55]``) went from 11.1 ps to 3.1 ps, because the SRAM's clock now passes the new gate (28.6 ps at FF).
     - low
     - The plan's Clock gating states the exception for the six SRAM gates and its reason, and Clock tree gives 176 gates (165 on ``core_clk``) and the path gate, buffer and pin for each SRAM. Each gate's tap is tried in place and chosen by the SRAM's arrival and the mean register arrival. On the final development build, sign-off's parasitics give 10.4 ps of hold at ``ref_b``'s inputs at FF and 23.6 ps or more at the other five SRAMs', so no hold buffer is needed.
     - ``make sram-clocks`` and ECO 2's sign-off on the development build (ECO 2 run record)

We found no other fault. In all eleven bench runs every SRAM got a clock edge in exactly the cycles with ``ce`` high and in no other, no read data changed without an access, no writer and reader met on one SRAM in one cycle, and every test passed as on ECO 1 alone. An access therefore happens at the same edge as before ECO 2, and the gate changes nothing that a port sees.

Back-to-back accesses hold. Capture writes one word every second valid cycle into the bank it fills while the estimator reads the other bank, and each bank's two SRAMs have their own gates, so neither sees the other's edges. In the bench runs no SRAM was read in two consecutive cycles, since each fetch waits for the sample before it, and two accesses in consecutive cycles would each get their own edge.

The estimator cannot read a bank before capture's last write to it. The window's end sets the bank full at the edge that closes cycle *t*, the last write (or the tail word) follows at the end of *t* + 1, and the earliest read, from an estimator idle in *t* + 1, comes at the end of *t* + 2. For a window of one or two pairs both are word 0 of the ``_a`` SRAM, which is a write and a read of one address at consecutive edges, and the read returns the new word. The windows test shows this three times on ``cap0_a``, with one cycle between the write and the read.

A reference write and an estimator read never share a cycle. A write waits for the grant, which rises one cycle after ``in_window`` falls, and the estimator's last fetch of an abandoned window is long past by then, because an update takes many cycles after its fetch. With the estimator idle, only writes reach the reference SRAMs. The closest read after a reference write on one SRAM was 29 cycles in the review test.

Shift works as before. ``scan_en`` drives the gate's test enable, so every edge reaches the SRAM in shift, and ``ce`` and ``we`` from the shifting flops can write the SRAM, as before ECO 2. The scan flush test does not look at the SRAMs. On entry and exit ``scan_en`` changes between bursts of clocks and is held by case analysis in both modes, as for the other 170 gates. We did not run the scan flush on the ECO 2 netlist.

The four-state start is the same with and without the gate. ``ce`` is unknown for the first core edge at the reference SRAMs and the first three at the capture SRAMs, and the gate's latch then passes unknown edges, which both SRAM models take as no access because an unknown ``ce`` fails their test. ``ce`` is known to be 0 from 0.444 ns and 2.220 ns on, before the core logic's reset rises at 17.3 ns, so no write is made before the reset. The RTL reaches that through the optimism of an unknown ``if``, and on silicon a write with any address can happen before the first reset with or without the gate. It does no harm, because the reset clears the reference valid bit and frees both banks. The four-state reset check passed with both models on both RTLs.

The gate's latch takes ``ce`` while the clock is low and closes at the rising edge, so a glitch on ``ce`` in the low phase cannot reach the SRAM's clock, and ``ce`` must settle before the edge at the gate, which is earlier than the SRAM's pin. On the final development build, with sign-off's parasitics, the gates' enables have at least 60.6 ps of setup slack at SS (``cap0_a``) and 145.0 ps of hold slack at FF (``cap1_b``) (``make sram-clocks``).
