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
