Palencia-NLC plan
=================

Palencia-NLC removes the nonlinear distortion that a fiber link adds to the uplink IF band of an analog-fronthaul receiver. It takes two real 12-bit samples per core cycle from the ADC deserializer, subtracts a memory polynomial of orders 2 and 3 over the last TAPS samples, and passes the corrected stream to the channelizer. The coefficients are learned on the chip: samples inside the link's pilot windows are captured to SRAM, an RLS estimator compares them with the known pilot composite, and the new coefficient set swaps in at a window boundary. The block is one hard macro, ``nlc``, hardened flat in ASAP7 at 1.125 GHz. The receiver has four of them, one per fiber port.

The ports, packets, registers and the outcome of colliding requests are in the interface specification (``doc/interface.rst``). This page gives the arithmetic, the units and their pipeline, the memories, the estimator, clocks and resets, and the floorplan, with the sizes and margins derived.

Arithmetic
----------

Samples are integers *x* in [−2048, 2047], read as Q0.11. The basis is exact: p2 = *x*\ :sup:`2` (23 bits, unsigned) and p3 = *x*\ :sup:`3` (34 bits, signed). Coefficients are 16-bit two's complement in Q1.14, written C for the integer. For sample *n* we form the exact sum

.. math::

   Y = x(n)\,2^{36} - \sum_{m} C_2[m]\,p_2(n-m)\,2^{11} - \sum_{m} C_3[m]\,p_3(n-m), \qquad m = 0 \ldots \mathrm{TAPS}-1

which fits in 53 bits signed at TAPS = 5. The output is Y / 2\ :sup:`36` rounded half to even and saturated to [−2048, 2047]. That is the only rounding in the compensation path. A disabled order or tap contributes exactly 0. A sample that is corrected with order 3 disabled keeps p3 = 0 in the history, so when a swap enables order 3 again, the older taps of the first TAPS − 1 samples after it read 0 in their order-3 terms, as they do after a reset. This lets the cube path hold still while order 3 is off (see Clock gating). In normalized terms the output is x − Σ c2·x² − Σ c3·x³ with x in [−1, 1), which is the form that the estimator fits.

Some examples, with every coefficient 0 except the one named. With c2[0] = 0.25 (C = 4096) and x = 64 the subtracted term is 4096·64²·2\ :sup:`11` / 2\ :sup:`36` = 0.5, so the exact result 63.5 is a tie and rounds to the even value 64. With x = −64 the result −64.5 rounds to −64. With the same value in c2[1] and a history sample of 64, a current sample of 63 gives 62.5, which rounds down to 62. With c2[0] = −2 (C = −32768) and x = 2047 the term is about −4092 and the result 6139 saturates to 2047.

Units and pipeline
------------------

Every unit is one SystemVerilog module in ``rtl/``. SRAMs, clock gates and synchronizers are reached only through the wrappers ``nlc_sram``, ``nlc_clock_gate``, ``nlc_sync`` and ``nlc_reset_sync``.

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``nlc``
     - top level, scan ports, reset handshake wiring
   * - ``nlc_pkg``
     - TAPS and derived sizes
   * - ``nlc_input``
     - input registers at the west edge, valid and pilot pipeline, boundary detection
   * - ``nlc_basis``
     - x² and x³ for one lane, pipelined
   * - ``nlc_history``
     - basis delay line over TAPS samples, shared by both lanes
   * - ``nlc_product``
     - one coefficient times one basis term, Booth coded, carry-save output, clock-gated and isolated by its enable
   * - ``nlc_lane_sum``
     - merge of 2·TAPS products and the aligned input, carry-propagate add, rounding, saturation, output registers
   * - ``nlc_coeff_bank``
     - active and pending sets, swap token
   * - ``nlc_capture``
     - window tracking, bank choice, sample packing, capture SRAMs
   * - ``nlc_estimator``
     - RLS sequencer and state, reference SRAMs
   * - ``nlc_mac``
     - 32 × 32 multiply with a 72-bit accumulator, two instances
   * - ``nlc_reciprocal``
     - sequential divider for 1/D and 1/λ
   * - ``nlc_config``
     - packet parser, configuration registers, reference writes, responses, status counters
   * - ``nlc_stream_fifo``
     - asynchronous FIFO, depth 8, 33 bits, Gray pointers, two instances
   * - ``nlc_fabric_port``
     - AXI4-Stream port logic and the fabric side of the reset handshake

Size
~~~~

The statement of work expected about 50,000 placed cells. At TAPS = 3, the smallest accepted, synthesis with every module kept (``make units``) gives these counts, in cells after mapping and before scan, buffering and the clock tree:

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells each
     - cells
   * - ``nlc_product``, order 2
     - 6
     - 1,397
     - 8,382
   * - ``nlc_product``, order 3
     - 6
     - 1,871
     - 11,226
   * - ``nlc_lane_sum``
     - 2
     - 2,985
     - 5,970
   * - ``nlc_basis``
     - 2
     - 3,162
     - 6,324
   * - ``nlc_history``, ``nlc_input``
     - 1
     -
     - 672
   * - ``nlc_estimator`` without its MACs and divider
     - 1
     -
     - 8,825
   * - ``nlc_mac``
     - 2
     - 5,622 and 5,696
     - 11,318
   * - ``nlc_reciprocal``
     - 1
     -
     - 661
   * - ``nlc_config``, ``nlc_capture``, ``nlc_coeff_bank``
     - 1
     -
     - 4,704
   * - ``nlc_stream_fifo``, ``nlc_fabric_port``, ``nlc_reset_control``
     -
     -
     - 1,869
   * - top-level glue
     -
     -
     - 296
   * - all units
     -
     -
     - 60,247

The flat synthesis that the flow uses gives 57,278 cells, because it shares logic across module boundaries. The compensation path (products, lane sums, basis, history and input) takes 32,600 of the kept count and the estimator with its two MACs and divider 20,800. The estimator's share is its two 32 × 32 MACs with 72-bit accumulators (11,300 cells) and its state (the 21 words of P for N = 6, w, π, k) and sequencer (8,800). Placement and routing then add buffers, hold buffers and the clock tree (see Clock tree and the run records). The planned size is therefore about 64,000 placed cells at TAPS = 3, well under the ceiling of 100,000. Nothing was added or left out to reach it.

The compensation path has nine register stages. Every adder that synthesis builds from ``+`` is a fast prefix adder only with the flow's settings (no ABC mapping of arithmetic and no stock adder map), so the split below assumes them.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - input registers at the west edge, with no logic in front of them
   * - 2
     - x² in carry-save form from a squarer array, Booth digits of x
   * - 3
     - x² carry-propagate add, x³ in carry-save as x times both x² rows
   * - 4
     - x³ carry-propagate add, history registers
   * - 5
     - products, Booth-coded −C times the basis, compressed to two rows
   * - 6
     - transport across the L, with one 4:2 compressor per tap
   * - 7
     - lane merge of 2·TAPS + 1 rows by 4:2 compressors, to carry-save
   * - 8
     - 53-bit carry-propagate add, half and sticky bits of the low 36 bits
   * - 9
     - half-even increment, saturation, output registers under the notch edge

Stage 3 is the tightest at synthesis (40 ps of slack at SS with RVT cells and ideal clocks). Putting the add of x² into stage 2 missed by up to 190 ps, and merging all 4·TAPS + 1 rows in stage 7 left under 1 ps at TAPS = 5, hence the split.

The latency is the number of edges from the one that registers a pair at the input to the one that launches its result, 8 cycles against the limit of 12. The spare cycles are held for what placed timing asks for.

Tap *m* of lane 0 uses sample 2\ *k* − *m* and tap *m* of lane 1 uses 2\ *k* + 1 − *m*, so the history holds the basis of the last TAPS − 1 samples. Each sample's basis feeds one product per lane per tap position, which is the fan-out named among the requirements' risks. Coefficients are Booth coded once per swap, because they are static between swaps, and the basis is the multiplicand.

Enables and swaps travel with the stream. The swap is a token that rides the slot of the boundary pair (or, for ``SWAP_NOW``, the slot in which it is applied) down the stage valid flops, and each product group loads its own copy of its coefficient and enable when the token reaches it. No enable net crosses the die in one cycle, and every pair is corrected by exactly one set. The token needs 8 cycles to clear the pipeline, hence the 8-cycle spacing of swaps in the interface specification.

Clock gating
~~~~~~~~~~~~

Each pipeline stage is clock-gated by the previous stage's valid flop, which sits beside its gate. Each product group is gated by its stage valid and its own enable, and its output is forced to zero while disabled; a disabled group also loads the Booth code of zero at the swap, so its array holds still while the basis changes. The cube path is gated by the order-3 enable that each pair is corrected with: the pair's Booth code of x is stored as zero when order 3 is off, so the cube array holds still and the pair's p3 is 0, and the cube registers of stages 3 and 4 and of the history are clocked only while they or the arriving pair hold a pair with order 3 on. The first final database drew 65.6% of full-load standard-cell power at partial load (order 3 off), over the 60% limit, because x³, the order-3 history and the arrays of the disabled order-3 groups kept toggling; these two gates are the RTL change that answered it. The estimator's state registers (P, w, π, k) are gated by the sequencer's write enables, and capture and configuration registers by their load enables. Every gate's enable is ORed with its domain's synchronized reset, so that a synchronous reset clocks every gated register for its whole length. Without that, registers behind a closed gate would keep their power-up state through a reset, and a stale history sample would leak into the first outputs after it. The six SRAM gates of ECO 2 are the exception. Each is enabled by its SRAM's chip enable alone, because the SRAM holds no state that a reset must clear, and a core reset clears the reference valid bit and frees both capture banks, so no word written before a reset is read after it (interface specification, SRAM clocks).

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - use
     - organisation
   * - ``cap0_a``, ``cap0_b``
     - capture bank 0
     - 512 words of 4 samples, word address bit 0 selects the SRAM
   * - ``cap1_a``, ``cap1_b``
     - capture bank 1
     - the same
   * - ``ref_a``, ``ref_b``
     - pilot reference
     - 2,048 samples in Q0.15, written by configuration

Every SRAM is a ``fakeram_256x64``. Sample *i* of a window is stored in word *i* / 4, slot *i* mod 4, at bits 16·slot + 15 down to 16·slot, sign-extended to 16 bits. Word *w* lies in SRAM ``_a`` when *w* is even and ``_b`` when odd, at address *w* / 2. The reference uses the same layout, with Q0.15 samples. Capture writes one word every two valid cycles into the bank that it owns, and the estimator reads the other, so every access to a single-port SRAM has one owner at a time by construction. The simulation model of the SRAM is the project's own (``tb/fakeram_256x64.sv``) and writes the word as given, where the platform's model ORs it into the old contents.

A bank is free, filling, full or in use. At a boundary pair, capture opens a window in a free bank (bank 0 first) if the reference is valid and the window is the one in EVERY that the estimator takes. A window counter, cleared by a core reset and by a write of EVERY, picks the windows 0, EVERY, 2·EVERY and so on. A picked window that finds no free bank is dropped and counted. A bank becomes full, with its length, at the window's end or at the window's 2,048th sample, whichever comes first, and the window is counted as captured then. The estimator takes full banks in the order in which they filled, so it can start on a cut window while the pilot run goes on.

Estimator
---------

The estimator runs exponentially weighted RLS over the N = 2·TAPS regressors of the enabled terms. Index *j* = *m* is order 2 at tap *m*, and *j* = TAPS + *m* is order 3 at tap *m*. A term is enabled when both its order and its tap are enabled in the pending set. Disabled rows and columns of P are neither used nor updated, and their weights stay 0.

Formats and ranges. All state is 32-bit two's complement.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - range or rule
   * - regressor u, desired d, error e, weights w
     - Q1.30
     - [−2, 2)
   * - P, π = Pu, gain k, D = λ + uᵀPu
     - Q8.23
     - [−256, 256)
   * - λ, 1/λ, γ = 1/D
     - Q1.30
     - λ in [0.96875, 1), so 1/λ and γ lie below 1.033
   * - δ\ :sup:`-1`
     - Q8.23
     - [1, 128]
   * - uᵀPu floor
     - Q8.23
     - [0, 256)

We write rnd(*v*, *s*) for (*v* + 2\ :sup:`s−1`) >> *s* with an arithmetic shift, which is round to nearest with ties toward +∞, and sat(*v*) for *v* clipped to 32 bits signed. A clip is a saturation event. Every product is exact and every sum is exact in a 72-bit accumulator, so the order of the multiply-accumulates does not change any result and the sequencer may share the two MACs freely.

For a window of captured samples y[0..L−1] and reference samples s[0..L−1], the samples 0 to TAPS − 2 serve only as history. For each *i* from TAPS − 1 to L − 1, with x_m = y[*i* − *m*]:

#. u_m = x_m²·2\ :sup:`8` and u_{TAPS+m} = rnd(x_m³, 3), d = y[*i*]·2\ :sup:`19` − s[*i*]·2\ :sup:`15`.
#. π_i = sat(rnd(Σ_j P_ij·u_j, 30)) for each enabled *i*, with P_ij = P_ji for *j* < *i*.
#. a = Σ_j u_j·π_j. If sat(rnd(a, 30)) is below the floor, the update is skipped and counted, and nothing else changes.
#. D = sat(rnd(a + λ·2\ :sup:`23`, 30)).
#. γ = ⌊(2\ :sup:`54` + D) / (2D)⌋, which is 2\ :sup:`53` / D rounded half up; D ≤ 0 or γ ≥ 2\ :sup:`31` is a saturation event.
#. k_i = sat(rnd(π_i·γ, 30)).
#. e = sat(rnd(d·2\ :sup:`30` − Σ_j w_j·u_j, 30)).
#. w_i = sat(rnd(w_i·2\ :sup:`23` + k_i·e, 23)).
#. For each enabled pair *i* ≤ *j*: t = sat(rnd(P_ij·2\ :sup:`23` − k_i·π_j, 23)), then P_ij = sat(rnd(t·(1/λ), 30)).

1/λ is ⌊(2\ :sup:`61` + λ) / (2λ)⌋, computed by the same divider at each restart. A restart sets every P_jj to δ\ :sup:`-1`, every other P_ij and every w_j to 0.

A few rules settle the order of these steps. The first clip ends the update and the window at once, and later steps are not evaluated, so a clip in step 2 or 3 of an update that would have been skipped is a discard and not a skip. Step 4 uses the exact sum a, not its rounded value. The floor comparison is signed and strict, so with a floor of 0 an update whose sum rounds to 0 is not skipped. In step 9, k takes the row index and π the column index, and P_ji for *j* > *i* reads P_ij. A window of TAPS − 1 samples or fewer has no update.

On a saturation event the estimator stops the window, discards its set, restarts and counts the event. At the end of a window with at least one update that was not skipped, it publishes C_j = clip16(rnd(w_j, 16)) for the enabled terms and 0 for the others, in one cycle. A window whose updates were all skipped publishes nothing. The bank is freed at the end of every window, whether its set was published, discarded or not formed. P and w carry over from window to window, so the estimate keeps improving with every window.

A dark window shows why the floor is there. With x in {−1, 0, 1}, u is 256 for order 2 and rnd(±1, 3) = 0 for order 3, so at δ\ :sup:`-1` = 16 uᵀPu rounds to 0 and every update is skipped. Without the floor, each update would multiply the unexcited directions of P by 1/λ, and P would leave its 32-bit range within a few windows.

At N = 8 the update takes about 170 multiplies: 64 for π, 8 each for a, k, e and w, and 72 for P. With two MACs and the divider's 34 cycles in the chain, an update with every term enabled takes the cycles below at each accepted TAPS. A skipped update, or one with fewer terms, is shorter.

.. list-table::
   :header-rows: 1

   * - TAPS
     - N
     - cycles per update
     - window of 2,048 samples
   * - 3
     - 6
     - 102
     - about 209,000 cycles (186 µs)
   * - 4
     - 8
     - 135
     - about 276,000 cycles (245 µs)
   * - 5
     - 10
     - 176
     - about 360,000 cycles (320 µs)

A window that comes sooner at EVERY = 1 finds no free bank, and is dropped and counted.

Reference model
~~~~~~~~~~~~~~~

``model/nlc_model.py`` implements the compensation filter and the estimator, bit-exact in these formats, and ``model/gen_cases.py`` writes the vectors in ``tests/cases/``. The model also shows the estimator converging on a planted memory-polynomial distortion and runs the dark window; the figures are in the model's output and in runs/.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``core_clk``
     - 888.8 ps
     - the compensation path, capture, estimator, coefficient bank, configuration registers, core halves of both FIFOs
   * - ``fabric_clk``
     - 4.0 ns
     - AXI4-Stream port logic, fabric halves of both FIFOs

The clocks are asynchronous. All control and coefficient registers live in the core domain, so no quasi-static value crosses. Each crossing is a Gray-pointer FIFO or a two-flop synchronizer (``nlc_sync``), and the constraints bound each one by one core period.

ASAP7 has no scan flop with an asynchronous reset, so every flop uses a synchronous reset. Each reset port enters a three-flop synchronizer (``nlc_reset_sync``) in its own domain, with assertion and release both synchronous.

The two halves of each FIFO are reset together by a request and acknowledge handshake, each leg through an ``nlc_sync``. A core reset raises the core's request. The fabric side lowers ``cfg_in_tready``, stops presenting new response beats, clears its halves and acknowledges. Only then does the core logic enter reset, so no beat is accepted while the logic behind the port is in reset. When the core reset ends, the core logic leaves reset as its request falls, while the core halves of the FIFOs stay halted until the acknowledge falls. The fabric side drops its acknowledge and only then accepts beats again, so ``cfg_in_tready`` is low whenever the logic on either side is in reset. A fabric reset works the other way round: the fabric side is in reset at once, with ``cfg_in_tready`` and ``cfg_out_tvalid`` low, and the core side abandons its request and response, clears its halves and acknowledges.

Minimum reset length. The core request passes the three-flop reset synchronizer (3 core cycles), its own flop (1) and three fabric flops (the synchronizer's two and the flop that the registered ``cfg_in_tready`` of ECO 1 adds behind it), the fabric registers its response (1), and the acknowledge passes two core flops and one more (3). That is 7 core cycles and 4 fabric cycles, 22.2 ns, before the core enters reset. The core logic then needs one cycle with every clock gate open to clear, and the release handshake mirrors the assertion. A fabric reset reaches the fabric's hold flop after 8 fabric and 3 core cycles, 34.7 ns. 64 ns (16 fabric cycles) covers the core assertion path 2.9 times and the fabric one 1.8 times, and the bench tests both resets at exactly that length. Before ECO 1 the two paths were 18.2 and 30.7 ns. The handshake flops carry no reset of their own, because each side's flops settle from its own held reset and the other side's acknowledge. Both resets must therefore be asserted at power-up, and a reset must stay released for at least 64 ns before it is asserted again, since a reset that returns inside the release handshake can take the old acknowledge.

Constraints
-----------

Both clocks carry 27 ps of setup and 8 ps of hold uncertainty. Sample inputs and outputs have 355 ps of budget each outside the block, counted from the mean clock arrival over the ``core_clk`` registers, and configuration ports 2.0 ns from the mean arrival over the ``fabric_clk`` registers. Port drivers are ``BUFx2_ASAP7_75t_R`` and loads 5 fF. Each crossing has ``set_max_delay -ignore_clock_latency`` of one core period (888 ps) with its hold check removed. In shift mode ``scan_en`` is 1 by case analysis and both clocks run at 10 ns.

The input register at the west edge has 888.8 − 355 − 27 = 506 ps for the pin-to-flop wire, the input buffer and the setup, and the output register under the notch edge has the same for its clock-to-output and the wire to the pin. That is why stage 1 and stage 9 do no arithmetic.

Clock tree
----------

``core_clk`` reaches 7,369 registers and the six SRAMs, and ``fabric_clk`` 342 registers. Most registers sit behind one of the 170 clock gates of the RTL (``nlc_clock_gate``, 159 on ``core_clk``). ECO 2 and layout 2 add one gate ahead of each SRAM, 176 in all (165 on ``core_clk``). A gate drives between 1 and 203 registers of one pipeline stage, product group or register group, so the placer puts it beside its loads: on the run 3 database a gate stood 3.2 um from the centre of its registers on average and 23 um at most. We therefore do not clone gates. Only 216 ``core_clk`` registers are ungated: the valid flops of the pipeline, the synchronizers, the reset control and the estimator's sequencer.

The tree builder makes one tree over the gates' clock pins and one over the ungated registers, each below the ``core_clk`` root, and a local tree below each gate. It balances the two with delay buffers: a string of them at the root of the ungated tree, sized against the gates' branches, and a few in the gate tree for the gates with the largest local trees. ``flow/nlc/clock_prepare.tcl`` gives the builder a buffer distance of 100 um, longer than the path through a tree's trunk from its root to a branch point of its last level (65 um for the gate tree), so a trunk holds the root buffer and one buffer at each of those branch points. With the builder's own choice of each level's wire, whether a level carried a buffer turned on its length, so the depth of the gate tree turned on which way its first level ran, which a few gates near the die's edge decide: on layout 2's placement the gates' region is 136 um wide and 124 um tall, and without the setting every gate got one buffer more than on release 1.0's placement, whose region is 122 um each way (Layout 2, Run 14). After the tree, ``flow/nlc/clock.tcl`` does three things before timing repair:

* Each SRAM gets a ``BUFx12f`` of its own beside its clock pin, fed from the net that drives the nearest leaf buffer, so the SRAM is clocked one buffer below the same branch as its neighbours and its pin loads no register's leaf net.
* In ECO 2 and layout 2, a clock gate (``ICGx1``, enable ``ce``, test enable ``scan_en``) drives each SRAM's ``BUFx12f``, which still drives the 25 fF pin, because an ``ICGx1`` on the pin itself gives an edge slower than the SRAM's limit. ECO 2 had to keep the routed tree, so it tried the nets one to three buffers above the buffer in place and took, for each SRAM, the one that kept its arrival closest to the ungated one (ECO 2 run record). Layout 2 builds the tree anew, and ``clock.tcl`` holds each gate back from the tree builder and puts it on the net that feeds the leaf buffer nearest the SRAM, where the ungated SRAM's buffer was. The tree then carries the same loads as without gates, and each SRAM is clocked about 35 ps later at SS, the gate's delay, which costs nothing against its read paths' setup and its input hold that the flow repairs after the tree. Gates one buffer higher put their wires on nets of the gate tree and made the registers below them up to 57 ps late (Layout 2, Run 11).
* Delay buffers come off the ungated string while that brings the sample port registers closer to the mean arrival. The design review asks for these registers within 30 ps of the mean (DR9), since the port budgets count from the mean. The stock string put ``u_input.s1_valid`` 38.7 ps after the mean at SS in run 3. Before each buffer comes off, the step checks that the sample port register furthest from the mean would come closer. The placement estimate reads the ungated branch about 8 ps early against extraction (run 3), which this leaves uncorrected.
* The scan chains are reordered leaf by leaf, latest leaf first (see Scan).

Buffers are ``BUFx12f``, ``BUFx8`` and ``BUFx4`` in LVT, and clock nets are routed on M4 to M7, so the flow estimates clock wires with M5's resistance. The tree must reach these figures at SS on the final database, measured by ``make clock-report``:

.. list-table::
   :header-rows: 1

   * - figure
     - target at SS
   * - mean insertion delay, ``core_clk``
     - 355 ps or less
   * - global skew over the ``core_clk`` registers (latest less earliest)
     - 90 ps or less
   * - sample port registers from the mean ``core_clk`` arrival
     - 30 ps or less, also at TT and FF (DR9)
   * - clock slew at any register, TT
     - 60 ps or less (the kit's limit in sign-off)

The insertion delay is set by what the chip pays for it. The port budgets count from the mean arrival, so the chip balances its own registers next to the block against the block's mean insertion delay L. At chip level the block's tree is then a clock path that the chip's registers do not share, and with 5% derates late and early a boundary path loses about 0.1 L of setup and of hold there, on top of what the block's own sign-off sees. We let that loss take at most a tenth of the 355 ps outside budget of the sample ports, so 0.1 L ≤ 35.5 ps and L ≤ 355 ps at SS. Hold at FF gives a looser bound: FF insertion is about 0.57 of SS (run 5), and 0.1 L at FF must stay within the 15 ps hold margin that the flow repairs to plus the 8 ps hold uncertainty, so L ≤ 400 ps at SS.

The other two figures do not depend on L. DR9 is a matter of balance between the gated and ungated trees, which the flow step above adjusts, and the SRAMs hang one ``BUFx12f`` below a register leaf's driver, so the clock path that an SRAM's hold check does not share with its launching register is one buffer and a leaf net, whatever the depth above it. An earlier version of this plan asked for 330 ps, the insertion that a stock tree of this size reached with the wire setting above, with no derivation. Run 4 reached 317.0 ps and run 5 342.3 ps at SS, and layout 2 322.6 ps with a skew of 80.4 ps in run 14.

Scan
~~~~

Every flop is a scan flop (``SDFHx*``), stitched into 16 chains after global placement: chains 0 to 14 take the ``core_clk`` flops and chain 15 the ``fabric_clk`` flops, each chain a compact strip of the die. Once the tree is built, each chain keeps its flops but visits them leaf net by leaf net, from the latest clock arrival to the earliest. Neighbours on one leaf see no skew, and a step between leaves goes to a flop clocked no later, so the shift path needs no hold buffer for skew. The chain starts at its earliest leaf and then steps once from there to the latest, so ``scan_in`` meets the earliest flops of its chain. Its budget counts from the mean arrival, so this gives it a hold margin like that of the other inputs. A chain that started at the mean left ``scan_in`` the worst hold path at SS (5.6 ps in run 4), with ``scan_out`` over 100 ps. In run 3, 4,896 of the 5,727 hold buffers sat between scan neighbours on different branches.

Floorplan
---------

The outline is an L: the bounding box less its northeast quarter, where the channelizer's input buffer sits. Nothing of ours is placed or routed in the notch. The starting utilization is 54%, counted at the floorplan as the synthesized cells after the scan swap plus the six SRAMs (4,213 um²) over the area of the L. The box is derived from the first synthesis in runs/ and fixed at RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit ``9e27388``, the change that gates the cube path while order 3 is off. The first routed run of that RTL met every limit that the RTL decides, partial-load power included, so no further RTL change is planned. The outline is fixed with it:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bounding box
     - 179.28 × 179.28 um
   * - notch
     - x ≥ 89.64 um and y ≥ 89.64 um, the northeast quarter
   * - die area of the bounding box (``die_area_um2``)
     - 32,141.3 um²
   * - area of the L
     - 24,106 um²
   * - starting utilization
     - 53.5% (8,683 um² of cells after the scan swap and 4,213 um² of SRAMs)

From freeze on, CI runs coverage with the bench, and any RTL change needs a failing test, a report or a review finding as its reason.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - west edge, low
     - sample input pins, ``core_clk``, ``core_rst_n``, input registers, basis
   * - south band, full width
     - history bus and product array, flowing west to east, lane 0 below lane 1
   * - southeast arm, below the notch
     - lane merges and output registers, output pins on the notch's inner horizontal edge
   * - northwest arm
     - two SRAM columns with the estimator, capture and coefficient bank between them
   * - south edge, west half
     - configuration, fabric clock, fabric reset and scan pins, FIFOs and fabric port

The SRAM columns stand flush with the west edge (``ref_a``, ``cap0_a``, ``cap0_b``, mirrored so that their pins face east) and with the notch's west edge (``ref_b``, ``cap1_a``, ``cap1_b``, pins facing west), so every SRAM's pins face the estimator between them. The power grid has M1 and M2 rails, straps on M5 to M7 and a mesh on M8 and M9, with the block's supply pins on M9. Signals use M2 to M7.
