diff -ruN a/rtl/nlc.sv b/rtl/nlc.sv
--- a/rtl/nlc.sv
+++ b/rtl/nlc.sv
@@ -63,7 +63,7 @@
   // fabric port
   logic        in_fifo_valid;
   logic [32:0] in_fifo_data;
-  logic        in_fifo_ready;
+  logic        in_fifo_full_next;
   logic        out_fifo_valid;
   logic [32:0] out_fifo_data;
   logic        out_fifo_ready;
@@ -88,7 +88,7 @@
     .cfg_out_tready (cfg_out_tready),
     .in_fifo_valid  (in_fifo_valid),
     .in_fifo_data   (in_fifo_data),
-    .in_fifo_ready  (in_fifo_ready),
+    .in_fifo_full_next (in_fifo_full_next),
     .out_fifo_valid (out_fifo_valid),
     .out_fifo_data  (out_fifo_data),
     .out_fifo_ready (out_fifo_ready)
@@ -109,7 +109,8 @@
     .wr_clear (fabric_fifo_clear),
     .wr_valid (in_fifo_valid),
     .wr_data  (in_fifo_data),
-    .wr_ready (in_fifo_ready),
+    .wr_ready (),
+    .wr_full_next (in_fifo_full_next),
     .rd_clk   (core_clk),
     .rd_halt  (core_fifo_halt),
     .rd_clear (core_fifo_clear),
@@ -126,6 +127,7 @@
     .wr_valid (response_valid),
     .wr_data  (response_data),
     .wr_ready (response_ready),
+    .wr_full_next (),
     .rd_clk   (fabric_clk),
     .rd_halt  (fabric_fifo_halt),
     .rd_clear (fabric_fifo_clear),
diff -ruN a/rtl/nlc_fabric_port.sv b/rtl/nlc_fabric_port.sv
--- a/rtl/nlc_fabric_port.sv
+++ b/rtl/nlc_fabric_port.sv
@@ -1,7 +1,8 @@
 // AXI4-Stream port pair on fabric_clk, where request beats go straight into the cfg_in FIFO and
 // responses leave through one output register. The port is closed while either reset handshake
-// runs. A core reset that cuts a request makes the port drop the rest of it up to tlast, and one
-// that cuts a response closes it with 0xFFFFFFFF and tlast after the beat already presented.
+// runs, and tready and tvalid are driven straight from flops. A core reset that cuts a request
+// makes the port drop the rest of it up to tlast, and one that cuts a response closes it with
+// 0xFFFFFFFF and tlast after the beat already presented.
 module nlc_fabric_port (
   input  logic        clk,
   input  logic        rst_n,
@@ -27,7 +28,7 @@
 
   output logic        in_fifo_valid,
   output logic [32:0] in_fifo_data,
-  input  logic        in_fifo_ready,
+  input  logic        in_fifo_full_next,
 
   input  logic        out_fifo_valid,
   input  logic [32:0] out_fifo_data,
@@ -35,9 +36,13 @@
 );
 
   logic        rst;
+  logic        rst_next;
   logic        core_request_seen;
   logic        core_ack_seen;
+  logic        core_request_late;
+  logic        core_ack_late;
   logic        fabric_hold;
+  logic        halt_next;
 
   logic        in_accept;
   logic        in_open;
@@ -55,7 +60,8 @@
   nlc_reset_sync u_reset_sync (
     .clk         (clk),
     .rst_n_async (rst_n),
-    .rst         (rst)
+    .rst         (rst),
+    .rst_next    (rst_next)
   );
 
   nlc_sync #(
@@ -66,26 +72,42 @@
     .q   ({core_request_seen, core_ack_seen})
   );
 
+  // The handshake takes the synchronized request and acknowledge one flop later than the ready
+  // flop does, so that cfg_in_tready can be registered from their next values without touching
+  // the synchronizers' first stage.
+  always_ff @(posedge clk) begin
+    core_request_late <= core_request_seen;
+    core_ack_late <= core_ack_seen;
+  end
+
   // Handshake state, mirroring the core side. No reset: the held fabric reset forces the request
   // and the core acknowledge settles the hold flop.
   always_ff @(posedge clk) begin
     fabric_request <= rst | (fabric_request & ~fabric_hold);
     if (rst) begin
-      fabric_hold <= fabric_hold | (fabric_request & core_ack_seen);
+      fabric_hold <= fabric_hold | (fabric_request & core_ack_late);
     end else begin
-      fabric_hold <= ~fabric_hold & fabric_request & core_ack_seen;
+      fabric_hold <= ~fabric_hold & fabric_request & core_ack_late;
     end
-    fabric_ack <= core_request_seen;
+    fabric_ack <= core_request_late;
   end
 
   // FIFO fabric halves
-  assign fifo_halt = rst | fabric_request | fabric_hold | core_ack_seen | core_request_seen | fabric_ack;
-  assign fifo_clear = (fabric_request & core_ack_seen) | fabric_hold | core_request_seen;
+  assign fifo_halt = rst | fabric_request | fabric_hold | core_ack_late | core_request_late | fabric_ack;
+  assign fifo_clear = (fabric_request & core_ack_late) | fabric_hold | core_request_late;
+
+  // fifo_halt one cycle ahead
+  assign halt_next = rst_next | rst | (fabric_request & ~fabric_hold) | core_ack_seen | core_request_seen
+                   | core_request_late;
+
+  // Request side. The ready flop ignores the drop flag, because the handshake that sets the flag
+  // empties the FIFO and dropped beats are never pushed, so the FIFO cannot fill while it is set.
+  always_ff @(posedge clk) begin
+    cfg_in_tready <= ~halt_next & ~in_fifo_full_next;
+  end
 
-  // request side
-  assign cfg_in_tready = ~fifo_halt & (in_drop | in_fifo_ready);
   assign in_accept = cfg_in_tvalid & cfg_in_tready;
-  assign in_fifo_valid = cfg_in_tvalid & ~fifo_halt & ~in_drop;
+  assign in_fifo_valid = in_accept & ~in_drop;
   assign in_fifo_data = {cfg_in_tlast, cfg_in_tdata};
 
   always_ff @(posedge clk) begin
@@ -96,7 +118,7 @@
       if (in_accept) begin
         in_open <= ~cfg_in_tlast;
       end
-      if (core_request_seen & in_open) begin
+      if (core_request_late & in_open) begin
         in_drop <= 1'b1;
       end else if (in_accept & cfg_in_tlast) begin
         in_drop <= 1'b0;
@@ -110,8 +132,9 @@
   assign out_load_fifo = out_fifo_ready & out_fifo_valid;
   assign out_load_close = out_free & out_cut;
 
+  // Response flops clear one cycle before rst, so that cfg_out_tvalid is low with it.
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst | rst_next) begin
       out_valid <= 1'b0;
       out_open <= 1'b0;
       out_cut <= 1'b0;
@@ -124,7 +147,7 @@
       end else if (out_load_fifo) begin
         out_open <= ~out_fifo_data[32];
       end
-      out_cut <= ~out_load_close & (out_cut | (core_request_seen & out_open));
+      out_cut <= ~out_load_close & (out_cut | (core_request_late & out_open));
     end
   end
 
@@ -145,7 +168,7 @@
     end
   end
 
-  assign cfg_out_tvalid = out_valid & ~rst;
+  assign cfg_out_tvalid = out_valid;
   assign cfg_out_tdata = out_beat[31:0];
   assign cfg_out_tlast = out_beat[32];
 
diff -ruN a/rtl/nlc_reset_control.sv b/rtl/nlc_reset_control.sv
--- a/rtl/nlc_reset_control.sv
+++ b/rtl/nlc_reset_control.sv
@@ -25,7 +25,8 @@
   nlc_reset_sync u_reset_sync (
     .clk         (clk),
     .rst_n_async (rst_n),
-    .rst         (pin_reset)
+    .rst         (pin_reset),
+    .rst_next    ()
   );
 
   nlc_sync #(
diff -ruN a/rtl/nlc_reset_sync.sv b/rtl/nlc_reset_sync.sv
--- a/rtl/nlc_reset_sync.sv
+++ b/rtl/nlc_reset_sync.sv
@@ -2,7 +2,8 @@
 module nlc_reset_sync (
   input  logic clk,
   input  logic rst_n_async,
-  output logic rst
+  output logic rst,
+  output logic rst_next
 );
 
   logic [2:0] stages;
@@ -12,5 +13,6 @@
   end
 
   assign rst = stages[2];
+  assign rst_next = stages[1];
 
 endmodule
diff -ruN a/rtl/nlc_stream_fifo.sv b/rtl/nlc_stream_fifo.sv
--- a/rtl/nlc_stream_fifo.sv
+++ b/rtl/nlc_stream_fifo.sv
@@ -13,6 +13,7 @@
   input  logic             wr_valid,
   input  logic [WIDTH-1:0] wr_data,
   output logic             wr_ready,
+  output logic             wr_full_next,
 
   input  logic             rd_clk,
   input  logic             rd_halt,
@@ -28,7 +29,9 @@
   logic [ADDR_BITS:0] wr_binary;
   logic [ADDR_BITS:0] wr_binary_next;
   logic [ADDR_BITS:0] wr_gray;
+  logic [ADDR_BITS:0] wr_gray_next;
   logic [ADDR_BITS:0] rd_gray_at_wr;
+  logic [ADDR_BITS:0] wr_full_gray;
   logic               wr_full;
   logic               wr_push;
   logic               wr_pointer_clk;
@@ -52,10 +55,17 @@
     .q   (rd_gray_at_wr)
   );
 
-  assign wr_full = (wr_gray == {~rd_gray_at_wr[ADDR_BITS:ADDR_BITS-1], rd_gray_at_wr[ADDR_BITS-2:0]});
+  assign wr_full_gray = {~rd_gray_at_wr[ADDR_BITS:ADDR_BITS-1], rd_gray_at_wr[ADDR_BITS-2:0]};
+  assign wr_full = (wr_gray == wr_full_gray);
   assign wr_ready = ~wr_full & ~wr_halt & ~wr_clear;
   assign wr_push = wr_valid & wr_ready;
   assign wr_binary_next = wr_binary + 1'b1;
+  assign wr_gray_next = wr_binary_next ^ (wr_binary_next >> 1);
+
+  // Full at the next edge if the read pointer stands still. A read can only free entries, so the
+  // flag may be registered. A read-side clear moves the pointer back, but only while this half is
+  // halted.
+  assign wr_full_next = wr_full | (wr_push & (wr_gray_next == wr_full_gray));
 
   nlc_clock_gate u_wr_pointer_gate (
     .clk         (wr_clk),
@@ -70,7 +80,7 @@
       wr_gray <= '0;
     end else begin
       wr_binary <= wr_binary_next;
-      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
+      wr_gray <= wr_gray_next;
     end
   end
 
