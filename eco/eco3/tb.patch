--- a/tb/nlc_tb.sv
+++ b/tb/nlc_tb.sv
@@ -3479,6 +3479,185 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // swap_order: requests queued behind a deferred SWAP_NOW
+
+  task automatic send_read(input logic [7:0] opcode, output logic [7:0] tag);
+    tag = new_tag();
+    send1(header(opcode, tag, 0));
+  endtask
+
+  // response to a read sent by send_read
+  task automatic recv_read(input logic [7:0] opcode, input logic [7:0] tag, output logic [31:0] payload[$]);
+    logic [31:0] words[$];
+    int          length;
+    length = (opcode == OP_READ_COEFF) ? COEFF_WORDS : 6;
+    recv(words, 20000.0);
+    if (words.size() != length + 1 || words[0] !== header(opcode | 8'h80, tag, length)) begin
+      error($sformatf("read %02h answered with %0d words, header %08h, expected %08h", opcode, words.size(), words[0],
+                      header(opcode | 8'h80, tag, length)));
+    end
+    payload = words[1:$];
+    while (payload.size() < length) payload.push_back('0);
+  endtask
+
+  function automatic bit active_matches(input logic [31:0] coeff[$], input coeff_set_t set);
+    for (int m = 0; m < TAPS; m++) begin
+      if (coeff[m] !== coeff_word(set, m)) return 1'b0;
+    end
+    return coeff[2 * TAPS][1:0] === set.order_en && coeff[2 * TAPS][8 +: TAPS] === set.tap_en;
+  endfunction
+
+  function automatic int swaps_since(input logic [31:0] status[$], input int start);
+    return (field(status, 3, 1) - start) & 16'hFFFF;
+  endfunction
+
+  // A ready set is swapped in by one SWAP_NOW and again by a second one, which the spacing defers. A write
+  // queued right behind them takes effect after the second swap, so its set stays pending and ready.
+  task automatic do_swap_behind(input bit enables, input bit stalled);
+    logic [31:0] status[$];
+    logic [31:0] coeff[$];
+    logic [7:0]  status_tag;
+    logic [7:0]  coeff_tag;
+    logic [7:0]  after_tag;
+    logic [7:0]  held_tags [10];
+    coeff_set_t  first;
+    coeff_set_t  written;
+    int          start_swaps;
+    int          t;
+    string       where;
+
+    where = enables ? "WRITE_ENABLES behind two SWAP_NOW" : "WRITE_PENDING behind two SWAP_NOW";
+    if (stalled) where = {where, " and a held cfg_out"};
+    first = with_pending_enables(random_set(3000));
+    written = with_pending_enables(random_set(3000));
+    // Only order 2 and the last tap change, because a swap that turns order 3 back on can land unseen on a
+    // pair that both sets explain.
+    if (enables) begin
+      written = first;
+      written.order_en[0] = ~first.order_en[0];
+      written.tap_en = first.tap_en ^ TAPS'(1 << (TAPS - 1));
+    end
+    do_write_pending(first);
+    core_wait(SWAP_SPACING);
+
+    // The reads hold the parser while the rest queues up, so that it then takes both SWAP_NOW and the write
+    // on consecutive core cycles.
+    if (stalled) begin
+      do_read_status(status);
+      check_status(status, M_ALL, {where, ", before"});
+      rx_ready_pct = 0;
+      foreach (held_tags[i]) send_read(OP_READ_COEFF, held_tags[i]);
+    end else begin
+      send_single(OP_WRITE_FLOOR, DEFAULT_FLOOR);
+      send_read(OP_READ_STATUS, status_tag);
+    end
+    t = open_transition(new_set(first), 1'b0);
+    send_bare(OP_SWAP_NOW);
+    send_bare(OP_SWAP_NOW);
+    if (enables) begin
+      send_single(OP_WRITE_ENABLES, enables_payload(written));
+    end else begin
+      send_pending(written, new_tag());
+    end
+    send_read(OP_READ_COEFF, coeff_tag);
+    send_read(OP_READ_STATUS, after_tag);
+
+    // reads ahead of the swaps
+    if (stalled) begin
+      fabric_wait(200);
+      if (tx_q.size() == 0) error($sformatf("%s: the requests did not back up while cfg_out was held", where));
+      rx_ready_pct = 100;
+      foreach (held_tags[i]) begin
+        recv_read(OP_READ_COEFF, held_tags[i], coeff);
+        check_coeff(coeff, $sformatf("%s, held read %0d", where, i));
+      end
+    end else begin
+      recv_read(OP_READ_STATUS, status_tag, status);
+      check_status(status, M_ALL, {where, ", before"});
+    end
+    start_swaps = field(status, 3, 1);
+
+    // two swaps of the first set
+    st_swaps += 2;
+    reg_pending = written;
+    reg_ready = 1'b1;
+    recv_read(OP_READ_COEFF, coeff_tag, coeff);
+    core_wait(LATENCY + 2);
+    close_transition(t);
+    check_coeff(coeff, where);
+    if (active_matches(coeff, written)) error($sformatf("%s: the set written behind them was swapped in", where));
+    if (coeff[2 * TAPS][31] !== 1'b1) error($sformatf("%s: the set written behind them is not ready", where));
+    recv_read(OP_READ_STATUS, after_tag, status);
+    if (swaps_since(status, start_swaps) != 2) begin
+      error($sformatf("%s: %0d swaps counted, expected 2", where, swaps_since(status, start_swaps)));
+      st_swaps = field(status, 3, 1);
+    end
+    check_status(status, M_ALL, where);
+
+    // the written set has a swap of its own
+    do_swap_now();
+  endtask
+
+  // Three SWAP_NOW in a row with a set ready. The second waits for the spacing, and the third, taken while
+  // the second waits, must still make a swap of its own.
+  task automatic do_swap_three();
+    logic [31:0] status[$];
+    logic [31:0] coeff[$];
+    logic [7:0]  status_tag;
+    logic [7:0]  coeff_tag;
+    logic [7:0]  after_tag;
+    coeff_set_t  first;
+    int          start_swaps;
+    int          t;
+
+    first = with_pending_enables(random_set(3000));
+    do_write_pending(first);
+    core_wait(SWAP_SPACING);
+    send_single(OP_WRITE_FLOOR, DEFAULT_FLOOR);
+    send_read(OP_READ_STATUS, status_tag);
+    t = open_transition(new_set(first), 1'b0);
+    repeat (3) send_bare(OP_SWAP_NOW);
+    send_read(OP_READ_COEFF, coeff_tag);
+    send_read(OP_READ_STATUS, after_tag);
+
+    recv_read(OP_READ_STATUS, status_tag, status);
+    check_status(status, M_ALL, "three SWAP_NOW, before");
+    start_swaps = field(status, 3, 1);
+
+    st_swaps += 3;
+    reg_ready = 1'b0;
+    recv_read(OP_READ_COEFF, coeff_tag, coeff);
+    core_wait(LATENCY + 2);
+    close_transition(t);
+    check_coeff(coeff, "three SWAP_NOW");
+    recv_read(OP_READ_STATUS, after_tag, status);
+    if (swaps_since(status, start_swaps) != 3) begin
+      error($sformatf("three SWAP_NOW: %0d swaps counted, expected 3", swaps_since(status, start_swaps)));
+      st_swaps = field(status, 3, 1);
+    end
+    check_status(status, M_ALL, "three SWAP_NOW");
+  endtask
+
+  task automatic test_swap_order();
+    watchdog_ns = 100000.0;
+    start_run();
+    fill_valid_pct = 50;
+    rx_ready_pct = 100;
+    tx_gap_pct = 0;
+
+    // The fabric edges drift against the core edges, so each round meets the parser at other phases.
+    for (int round = 0; round < 4; round++) begin
+      swap_three();
+      swap_behind(1'b0, 1'b0);
+      swap_behind(1'b1, 1'b0);
+      swap_behind(1'b0, 1'b1);
+      swap_behind(1'b1, 1'b1);
+    end
+    status_check(M_ALL, "swap_order end");
+    coeff_check("swap_order end");
+  endtask
+
+  // --------------------------------------------------------------------------
   // Configuration steps run in one process, because the simulator copies a task body into every caller
 
   localparam int SVC_READ_STATUS = 1;
@@ -3500,6 +3679,8 @@
   localparam int SVC_ESTIMATE = 17;
   localparam int SVC_FIRST_READ = 18;
   localparam int SVC_RESET_FIRST_CYCLE = 19;
+  localparam int SVC_SWAP_BEHIND = 20;
+  localparam int SVC_SWAP_THREE = 21;
 
   int          svc_cmd;
   bit          svc_busy = 1'b0;
@@ -3548,6 +3729,8 @@
         SVC_ESTIMATE: do_estimate_pilot(svc_int, svc_int2, svc_where);
         SVC_FIRST_READ: do_check_first_read(svc_tag, svc_real, svc_where);
         SVC_RESET_FIRST_CYCLE: do_reset_first_cycle(svc_value[1], svc_value[0], svc_int, svc_int2);
+        SVC_SWAP_BEHIND: do_swap_behind(svc_value[1], svc_value[0]);
+        SVC_SWAP_THREE: do_swap_three();
         default: fatal("unknown service request");
       endcase
       svc_busy = 1'b0;
@@ -3665,6 +3848,15 @@
     svc(SVC_RESET_FIRST_CYCLE);
   endtask
 
+  task automatic swap_behind(input bit enables, input bit stalled);
+    svc_value = {30'd0, enables, stalled};
+    svc(SVC_SWAP_BEHIND);
+  endtask
+
+  task automatic swap_three();
+    svc(SVC_SWAP_THREE);
+  endtask
+
   task automatic check_first_read(input logic [7:0] tag, input real released_ns, input string where);
     svc_tag = tag;
     svc_real = released_ns;
@@ -3710,6 +3902,7 @@
       "extremes": test_extremes();
       "estimator": test_estimator();
       "review": test_review();
+      "swap_order": test_swap_order();
       default: error($sformatf("unknown test %s", test_name));
     endcase
 
--- a/design.json
+++ b/design.json
@@ -48,7 +48,8 @@
       "+test=windows",
       "+test=extremes",
       "+test=estimator",
-      "+test=review"
+      "+test=review",
+      "+test=swap_order"
     ]
   },
   "spec": "doc/plan.rst",
