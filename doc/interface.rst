Palencia-NLC interface
======================

Palencia-NLC is seen from outside through three interfaces: the sample stream on the core clock, the configuration stream pair on the fabric clock, and the scan ports. This page states what each port does, every configuration packet and its response, the register and status fields with their reset values, and the outcome wherever two requests meet on one register, memory or boundary cycle. The arithmetic that the ports observe is defined in the plan (Arithmetic and Estimator sections), with the reference model in ``model/`` as its executable form.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz (888.8 ps)
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - core_clk
     - the cycle carries a pair of samples
   * - ``in_pilot``
     - in
     - 1
     - core_clk
     - both samples of the pair lie in a pilot window
   * - ``in_data``
     - in
     - 24
     - core_clk
     - ``[11:0]`` earlier sample (lane 0), ``[23:12]`` later sample (lane 1), two's complement
   * - ``out_valid``
     - out
     - 1
     - core_clk
     - the cycle carries a corrected pair
   * - ``out_pilot``
     - out
     - 1
     - core_clk
     - ``in_pilot`` of the pair
   * - ``out_data``
     - out
     - 24
     - core_clk
     - corrected pair, same layout as ``in_data``
   * - ``fabric_clk``
     - in
     - 1
     -
     - fabric clock, 250 MHz (4.0 ns), asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - asynchronous
     - fabric reset, active low
   * - ``cfg_in_tvalid``, ``cfg_in_tdata[31:0]``, ``cfg_in_tlast``
     - in
     - 34
     - fabric_clk
     - configuration packets, AXI4-Stream
   * - ``cfg_in_tready``
     - out
     - 1
     - fabric_clk
     - the block accepts a beat
   * - ``cfg_out_tvalid``, ``cfg_out_tdata[31:0]``, ``cfg_out_tlast``
     - out
     - 34
     - fabric_clk
     - response packets, AXI4-Stream
   * - ``cfg_out_tready``
     - in
     - 1
     - fabric_clk
     - the fabric accepts a beat
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - chain 15 on fabric_clk, others core_clk
     - scan chains; ``scan_out`` is 0 until the chains are stitched

Sample stream
-------------

A cycle with ``in_valid`` high carries one pair. Samples are numbered in arrival order, so pair *k* holds samples 2\ *k* (lane 0) and 2\ *k* + 1 (lane 1). Cycles with ``in_valid`` low carry nothing, and the sample history advances only on valid cycles. There is no backpressure.

Each valid input pair produces exactly one valid output pair, in order. The latency is 8 cycles: a pair registered at the input on rising edge *E* is launched on ``out_data`` by edge *E* + 8, with ``out_valid`` high for that one cycle. ``out_pilot`` is the pair's ``in_pilot``. Between valid outputs ``out_data`` and ``out_pilot`` hold the last valid pair's values. After a core reset they are 0, and ``out_valid`` is 0 until a pair that entered after the reset comes out.

The corrected sample for sample index *n* is defined in the plan (Arithmetic). It uses the samples *n*, *n* − 1, ..., *n* − TAPS + 1 and the coefficient set that was active when the pair holding sample *n* was registered at the input. After a core reset the history reads as zero, so the first TAPS − 1 samples see zeros in their older taps. A sample corrected with order 3 disabled enters the history with a zero cube, so after a swap that enables order 3 the first TAPS − 1 samples see zeros in the order-3 terms of their older taps.

During a core reset the sample input is ignored, and ``out_valid`` is 0.

Pilot windows
-------------

A pilot window is a run of valid pairs with ``in_pilot`` high that follows a valid pair with ``in_pilot`` low. Its first pair is the window's boundary pair. Cycles with ``in_valid`` low neither end nor start a window. After a core reset no window can start until a valid pair with ``in_pilot`` low has been seen, so a window that was in progress when the reset ended is never captured and causes no swap.

A window ends at the first valid pair with ``in_pilot`` low, or at a core reset. A window holds at most 2,048 samples (1,024 pairs). A longer window is cut at 2,048 samples, which are kept, and the overlong count is incremented. The count covers every window longer than 2,048 samples, whether it was captured, dropped or discarded.

Configuration stream
--------------------

Both directions follow AXI4-Stream. A beat transfers on a rising ``fabric_clk`` edge with ``tvalid`` and ``tready`` both high. Once ``cfg_out_tvalid`` is high, the beat and ``tlast`` stay until they are taken, except during a fabric reset. A packet is a header beat followed by its payload beats, with ``tlast`` on the last beat of the packet.

Each output of the pair is driven by exactly one ``fabric_clk`` flop, with no logic between the flop and the pin.

.. list-table::
   :header-rows: 1

   * - output
     - driven by
     - loaded with
   * - ``cfg_in_tready``
     - ready flop
     - 1 if, in the next cycle, the fabric logic is out of reset, no reset handshake runs and the request FIFO has room
   * - ``cfg_out_tvalid``
     - response valid flop
     - 1 when a response beat or a closing word is loaded, 0 when it is taken, and 0 at the edge where a fabric reset takes effect
   * - ``cfg_out_tdata``, ``cfg_out_tlast``
     - response beat register
     - the beat that ``cfg_out_tvalid`` announces

Because ``cfg_in_tready`` is registered, the block decides one cycle ahead whether the request FIFO will have room. It adds the beat accepted in the current cycle to the FIFO's fill level as seen through the read pointer that has last crossed to ``fabric_clk``. The core can only free entries in the meantime, so the estimate is never too low and no beat is lost. It can be one entry too high for one cycle. When the core takes requests more slowly than they arrive, ``cfg_in_tready`` therefore rises one fabric cycle after a freed entry has crossed, and a full FIFO costs at most one fabric cycle of throughput each time it fills. While the FIFO has room, a beat can be accepted in every fabric cycle.

Header word (request and response):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:24
     - opcode
   * - 23:16
     - tag, returned unchanged in the response
   * - 15:0
     - number of payload words that follow the header

Requests are processed in arrival order, and responses leave in the same order. A request that is not a read gets no response unless it is refused, in which case it gets an error response. When no earlier request is waiting, the core processes a request in the cycle that ends on the fourth ``core_clk`` edge after the ``fabric_clk`` edge that accepted its last beat, or on the fifth when the FIFO's write pointer reaches the core too late for the first edge. That is at most 5 core cycles (4.4 ns). A written register changes on that edge, and the pending set and its ready bit change one edge later.

Request opcodes
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - payload words
     - payload and effect
   * - 0x01
     - ``WRITE_REF``
     - 1024
     - pilot reference, 2,048 samples in Q0.15; word *i* holds sample 2\ *i* in bits 15:0 and 2\ *i* + 1 in 31:16. See Reference writes.
   * - 0x02
     - ``WRITE_LAMBDA``
     - 1
     - forgetting factor λ in Q1.30; accepted from 0x3E000000 to 0x3FFFFFFF (0.96875 to 1 − 2\ :sup:`-30`); restarts the estimator
   * - 0x03
     - ``WRITE_DELTA_INV``
     - 1
     - initial diagonal δ\ :sup:`-1` of P in Q8.23; accepted from 0x00800000 to 0x40000000 (1.0 to 128.0); restarts the estimator
   * - 0x04
     - ``WRITE_FLOOR``
     - 1
     - floor on uᵀPu in Q8.23; accepted from 0 to 0x7FFFFFFF
   * - 0x05
     - ``WRITE_ENABLES``
     - 1
     - bit 0 enables order 2, bit 1 order 3, bits 8 + *m* enable tap *m* (*m* < TAPS); every other bit must be 0. Written to the pending set, which becomes ready; restarts the estimator
   * - 0x06
     - ``WRITE_EVERY``
     - 1
     - bits 7:0, the estimator takes one pilot window in EVERY; accepted from 1 to 255, other bits 0
   * - 0x07
     - ``WRITE_PENDING``
     - TAPS
     - pending coefficients; word *m* holds c2[*m*] in bits 15:0 and c3[*m*] in 31:16, Q1.14. The whole set is written at the well-formed end of the packet and becomes ready
   * - 0x08
     - ``SWAP_NOW``
     - 0
     - moves the pending set to the active set at once (see Coefficient swaps)
   * - 0x09
     - ``RESTART``
     - 0
     - restarts the estimator
   * - 0x10
     - ``READ_COEFF``
     - 0
     - response with the active and pending sets
   * - 0x11
     - ``READ_STATUS``
     - 0
     - response with the status words

A restart abandons the window in progress at the end of the sample update in progress (counted as abandoned then), sets P = δ\ :sup:`-1`·I and the weights to 0, and recomputes 1/λ. It does not touch the capture banks, the pending set or the active set.

Responses
~~~~~~~~~

The response header has the request's opcode with bit 7 set (0x90 for ``READ_COEFF``, 0x91 for ``READ_STATUS``), the request's tag and the payload length.

``READ_COEFF`` payload, 2·TAPS + 1 words:

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0 to TAPS − 1
     - active set, word *m* = {c3[*m*], c2[*m*]}
   * - TAPS to 2·TAPS − 1
     - pending set, same layout
   * - 2·TAPS
     - bits 1:0 active order enables, 12:8 active tap enables, 17:16 pending order enables, 28:24 pending tap enables, bit 31 pending set ready

``READ_STATUS`` payload, 6 words. Counters are 16 bits, wrap at 65,535 and are cleared only by a core reset.

.. list-table::
   :header-rows: 1

   * - word
     - bits 31:16
     - bits 15:0
   * - 0
     - windows seen (boundary pairs)
     - windows captured to a bank in full
   * - 1
     - windows dropped because no bank was free
     - overlong windows (cut at 2,048 samples)
   * - 2
     - sets published by the estimator
     - sets discarded after a saturation
   * - 3
     - swaps made
     - windows abandoned (restart or reference write)
   * - 4
     - updates skipped under the uᵀPu floor
     - refused requests (error responses sent)
   * - 5
     - state word, below
     -

State word (status word 5):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - reference valid
   * - 1
     - pending set ready
   * - 2
     - estimator busy on a window
   * - 4:3
     - bank 0: 0 free, 1 filling, 2 full, 3 in use by the estimator
   * - 6:5
     - bank 1, same coding
   * - 15:8
     - EVERY
   * - 31:16
     - 0

Error response
~~~~~~~~~~~~~~

A refused request has no effect, except that a ``WRITE_REF`` refused after its first payload word has cleared the reference valid bit, discarded both banks and abandoned the estimator's window. It is answered by the header {0xFF, tag, 1} and one payload word {request opcode in bits 31:24, error code in bits 7:0}. The tag is the request's.

.. list-table::
   :header-rows: 1

   * - code
     - cause
   * - 1
     - unknown opcode; the packet is discarded up to its ``tlast``
   * - 2
     - the length field differs from the opcode's payload length; discarded up to ``tlast``
   * - 3
     - ``tlast`` came before the stated length (truncated packet)
   * - 4
     - no ``tlast`` on the last stated word; the rest is discarded up to ``tlast``
   * - 5
     - a value outside its accepted range, or a reserved bit set

The error response is sent when the error is found, before the rest of the packet is discarded. Where the last stated word both lacks ``tlast`` and holds a bad value, code 4 is given. A header of a zero-length opcode without ``tlast`` is code 4, and a header with ``tlast`` whose length is the opcode's and not zero is code 3. The refused-request counter counts an error response once its last beat has been queued for ``cfg_out``.

Reads are answered from a snapshot taken in one cycle, so a response never mixes two coefficient sets. A read waits 15 core cycles after the last write before taking its snapshot, so that it shows the effect of every earlier write, a deferred ``SWAP_NOW`` included.

Capture changes a bank's state on the second core edge after the edge that registers the deciding pair at the input, and the counts of windows seen, captured, dropped and overlong on the fourth. When an estimation ends, the busy bit clears one edge before the bank is freed and the set is published (pending set and ready bit) and two edges before the published, discarded or abandoned count, so one snapshot can show a bank full before its window is counted, or the estimator not busy while its bank is still in use.

Reference writes
~~~~~~~~~~~~~~~~

The reference is held in two SRAMs and carries a valid bit, which is 0 after a core reset. The first payload word of ``WRITE_REF`` clears it, and only a well-formed end of the packet sets it again, so a write that is cut or refused after its first payload word leaves no valid reference. While it is clear, the estimator starts no window and publishes no set, and capture opens no window.

The start of a reference write discards both capture banks, full or filling, since they hold samples of the old pilot. It also abandons the estimator's window at the end of the sample update in progress (counted as abandoned). The write waits for that, which holds ``cfg_in_tready`` low for at most 400 core cycles. The write does not restart the estimator. P and the weights keep the updates made before the abandon. Only windows whose boundary pair arrives after the valid bit is set again are captured.

Coefficient swaps
~~~~~~~~~~~~~~~~~

The coefficient set is c2[0..TAPS−1], c3[0..TAPS−1], the order enables and the tap enables. The active set corrects the stream. The pending set is written by ``WRITE_PENDING``, ``WRITE_ENABLES`` and the estimator's publication, and each of them makes it ready. A publication writes all coefficients at once, in one cycle, and leaves the pending enables as they are. A disabled order or tap contributes exactly 0, and the estimator publishes 0 for it.

A ready pending set becomes active at the boundary pair of a pilot window: that pair and every later one use it. A set that becomes ready in the cycle in which the boundary pair is registered at the input waits for the next boundary. It replaces a set that was ready before, and that boundary makes no swap. ``SWAP_NOW`` makes the pending set active from the first pair registered after the request is processed, ready or not. A boundary swap also serves a ``SWAP_NOW`` that is still waiting, and a publication in the same cycle as a ``SWAP_NOW`` is taken by it. A swap clears the ready bit and is counted.

A swap takes 8 core cycles to reach every product group. A swap that would start within 8 cycles of the previous one is deferred: ``SWAP_NOW`` to the eighth cycle, a boundary swap to the next boundary. The block takes no further request until a ``SWAP_NOW`` has made its swap, so every request behind it takes effect after that swap, and each ``SWAP_NOW`` makes a swap of its own.

After a core reset both sets hold zero coefficients with every order and tap enabled, and the pending set is not ready. The corrected output then equals the input.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``WRITE_REF`` while the estimator is busy
     - the window is abandoned at the end of the update in progress, then the write proceeds; at most 400 core cycles of backpressure
   * - ``WRITE_REF`` while a bank is full or filling
     - both banks are discarded; the filling window is not completed
   * - publication in the boundary cycle
     - the set replaces one that was ready before and waits for the next boundary, and this boundary makes no swap
   * - ``WRITE_PENDING`` against a publication
     - the later of the two in core cycles wins whole; in the same cycle the configuration write wins
   * - ``WRITE_PENDING`` cut or refused
     - the pending set is unchanged
   * - ``WRITE_ENABLES`` during a window
     - the estimator restarts and abandons the window; the new enables become active at the next swap
   * - ``WRITE_LAMBDA`` or ``WRITE_DELTA_INV`` during a window
     - the estimator restarts and abandons the window
   * - ``SWAP_NOW`` within 8 cycles of a swap
     - deferred to the eighth cycle
   * - any request behind a deferred ``SWAP_NOW``
     - takes effect after that swap; a pending set written there stays pending and ready
   * - ``SWAP_NOW`` behind a deferred ``SWAP_NOW``
     - makes a swap of its own 8 cycles after the first one's, and both are counted
   * - any request during a core reset
     - not accepted: ``cfg_in_tready`` is low
   * - any request during a fabric reset
     - not accepted: ``cfg_in_tready`` is low
   * - response cut by a core reset
     - the beat already presented stays until taken, then the word 0xFFFFFFFF with ``tlast`` closes the packet
   * - response cut by a fabric reset
     - ``cfg_out_tvalid`` falls with the reset and the response is lost
   * - request cut by either reset
     - discarded; after a core reset the block drops the remaining beats of the cut packet up to its ``tlast``

Resets
------

Both resets are asynchronous inputs, active low, and are synchronized inside the block, so a reset takes effect and ends on the block's own clock edges. The minimum length of either reset, alone or together, is 64 ns (16 fabric cycles) with both clocks running. Both resets must be asserted at power-up, and after a reset ends it must stay released for at least 64 ns before it is asserted again.

A core reset clears the sample pipeline, the history, the capture banks, the estimator, the coefficient sets, every configuration register and every counter. Before the core logic enters reset, the fabric side lowers ``cfg_in_tready``, so no beat is accepted while the logic behind it is in reset. Requests that the core had not yet processed are lost. After the reset ends, ``cfg_in_tready`` rises within 40 fabric cycles.

A fabric reset clears the fabric half of both configuration FIFOs and the AXI4-Stream port. ``cfg_in_tready`` and ``cfg_out_tvalid`` are low while it lasts. The core side abandons the request and the response in progress, and empties its halves of both FIFOs, but keeps every register, coefficient, counter and the sample stream. ``cfg_in_tready`` rises within 40 fabric cycles after the reset ends.

Port timing around a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The core's request and acknowledge reach the fabric side through a two-flop synchronizer followed by one more flop. The handshake and the FIFO halt work from the third flop, and the ready flop works from the second, so it sees every change of the handshake one cycle before the halt does, and ``cfg_in_tready`` falls and rises in the same cycles as the halt. The fabric reset is anticipated in the same way from the second stage of its three-flop synchronizer, which both the ready flop and the response valid flop use. The first stage of a synchronizer feeds nothing but the next stage.

This is the port of ECO 1, which layout 2 also carries. Releases 1.0 and 1.1 are built without it and decode both outputs after their flops. Compared with release 1.0, each fabric leg of the handshake takes one more fabric cycle. The port closes one fabric cycle later after a core reset is asserted, the core logic enters reset one fabric cycle later, and ``cfg_in_tready`` rises one fabric cycle later after either reset ends. The minimum reset length of 64 ns is unchanged.

The tables below give what the port does in each fabric cycle. Around a core reset, cycle *n* is the first in which the core's request is high at the output of the two-flop synchronizer, and cycle *m* is the first in which its fall is seen there.

.. list-table::
   :header-rows: 1

   * - fabric cycle
     - request direction
     - response direction
   * - up to *n*
     - ``cfg_in_tready`` follows the request FIFO as usual. A beat accepted in cycle *n* enters the FIFO, whose core half is already halted, and is lost with the other requests that the core has not processed.
     - A beat can still be loaded from the response FIFO at the end of cycle *n*.
   * - *n* + 1
     - ``cfg_in_tready`` is low. The fabric halves of both FIFOs are halted and cleared.
     - No beat is loaded. The beat presented stays until it is taken.
   * - *n* + 2
     - The acknowledge to the core rises. A packet that is still open is marked, so that its remaining beats will be dropped.
     - A response that is still open is marked. Once the beat presented has been taken, 0xFFFFFFFF with ``tlast`` is presented.
   * - *n* + 2 to *m* + 1
     - ``cfg_in_tready`` stays low, and the core logic is in reset for part of this time.
     - The closing word, if any, is presented until it is taken. No other beat is loaded.
   * - *m* + 2
     - ``cfg_in_tready`` rises and the acknowledge falls. The remaining beats of a marked packet are accepted and dropped up to its ``tlast``.
     - Responses to new requests leave as usual.

Around a fabric reset, cycle *r* is the first in which the synchronized fabric reset is high.

.. list-table::
   :header-rows: 1

   * - fabric cycle
     - request direction
     - response direction
   * - *r* − 1
     - ``cfg_in_tready`` is as in normal operation. A beat accepted here is treated like every other beat accepted before the reset.
     - ``cfg_out_tvalid`` is as in normal operation. A beat taken at the end of this cycle is transferred once, and no beat follows it. A beat that is not taken is lost with the rest of the response.
   * - *r* to the end of the reset
     - ``cfg_in_tready`` is low.
     - ``cfg_out_tvalid`` is low.
   * - after the reset
     - ``cfg_in_tready`` rises once the core has dropped its acknowledge. At the nominal clock periods this is cycle *s* + 4, where *s* is the first cycle in which the synchronized fabric reset is low.
     - ``cfg_out_tvalid`` stays low until a response to a new request is loaded.

Reset values
------------

.. list-table::
   :header-rows: 1

   * - register
     - reset value
   * - λ
     - 0x3FBE76C9 (0.996)
   * - δ\ :sup:`-1`
     - 0x08000000 (16.0)
   * - uᵀPu floor
     - 0x00000400 (2\ :sup:`-13`)
   * - EVERY
     - 1
   * - active and pending coefficients
     - 0
   * - active and pending enables
     - all orders and taps enabled
   * - pending ready, reference valid
     - 0
   * - counters
     - 0

SRAM clocks (ECO 2)
-------------------

In ECO 2 and layout 2, each SRAM's clock passes a clock gate of its own inside ``nlc_sram``, enabled by the SRAM's chip enable ``ce`` and opened for shift by ``scan_en``. Releases up to 1.3 clock every SRAM on every core edge. The gate is an ICG: its latch is transparent while the clock is low, so the chip enable that the logic settles during cycle *k* decides whether the SRAM gets the rising edge that ends cycle *k*, which is the edge at which it samples ``ce``, ``we``, the address and the write data. The gate changes nothing that a port can see, in any cycle or mode.

Each ``ce`` is decoded from one request flop of its owner, with a synchronous reset: ``write_valid`` for capture writes, ``fetch_valid`` for estimator reads of a bank and of the reference, and ``ref_write_valid`` for reference writes.

.. list-table::
   :header-rows: 1

   * - case
     - SRAM clock edge
     - what the SRAM does
   * - ``ce`` high in cycle *k* (a read or a write, in any cycle including back-to-back ones)
     - at the end of cycle *k*, as before
     - the access, as before; a read's word appears after that edge, and its reader registers it in cycle *k* + 1
   * - ``ce`` low in cycle *k*
     - none
     - nothing; before ECO 2 the edge came and the SRAM made no access
   * - first cycle of a core reset
     - at its end if an access was issued in the cycle before, because the request flops are cleared only by that edge
     - that access, as before ECO 2
   * - later cycles of a core reset
     - none, because every request flop is 0
     - nothing
   * - cycles after a core reset
     - none until the first access, which cannot come in the first cycle: a reference write needs a new configuration packet, and capture and the estimator need a valid reference
     - the first access gets its edge like any other
   * - ``scan_en`` high (shift)
     - every edge
     - as before ECO 2; ``ce`` and ``we`` follow the shifting flops, so an SRAM can be written during shift, but the chains hold no SRAM state and no test reads the SRAM's contents

Every reader registers an SRAM's word in the cycle after the access and never later, so the gate changes nothing that a reader sees. This holds with the project's SRAM model, whose word holds until the next access, and with the platform's, which drives the word unknown at an edge with ``ce`` low. The enable is not ORed with a reset, as the enables of the other gates are, because the SRAM holds no state that a reset must clear. A core reset clears the reference valid bit and frees both banks, so no word written before a reset is read after it.

Scan
----

``scan_en`` is 0 in functional operation. In shift mode it is 1, every clock gate passes the clock, and both clocks run at 10 ns. Chains 0 to 14 run on ``core_clk`` and chain 15 on ``fabric_clk``. ASAP7's scan flop has only an inverted output, so a chain may invert an odd or even number of times; the flush test in the project states the polarity of each chain.
