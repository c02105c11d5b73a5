diff --git a/rtl/nlc.sv b/rtl/nlc.sv
--- a/rtl/nlc.sv
+++ b/rtl/nlc.sv
@@ -227,6 +227,7 @@ module nlc
   logic [1:0]              pending_order_en;
   logic [TAPS-1:0]         pending_tap_en;
   logic                    pending_ready;
+  logic                    swap_now_waiting;
   logic                    swap_pulse;
 
   nlc_coeff_bank u_coeff_bank (
@@ -250,6 +251,7 @@ module nlc
     .pending_order_en  (pending_order_en),
     .pending_tap_en    (pending_tap_en),
     .pending_ready     (pending_ready),
+    .swap_now_waiting  (swap_now_waiting),
     .swap_pulse        (swap_pulse)
   );
 
@@ -457,6 +459,7 @@ module nlc
     .pending_order_en  (pending_order_en),
     .pending_tap_en    (pending_tap_en),
     .pending_ready     (pending_ready),
+    .swap_now_waiting  (swap_now_waiting),
     .swap_pulse        (swap_pulse),
     .bank_state        (bank_state),
     .window_seen       (window_seen),
diff --git a/rtl/nlc_coeff_bank.sv b/rtl/nlc_coeff_bank.sv
--- a/rtl/nlc_coeff_bank.sv
+++ b/rtl/nlc_coeff_bank.sv
@@ -4,7 +4,8 @@
 // the boundary pair of a pilot window unless it was written on the edge that registered that pair, and SWAP_NOW makes
 // it active, ready or not, from the pair registered on the edge that takes the request. Swaps are at least eight
 // slots apart, so a boundary swap that comes sooner waits for the next boundary and SWAP_NOW for the eighth slot. A
-// swap raises swap1 in the stage-1 slot, and that token then loads the new set into every product group.
+// swap raises swap1 in the stage-1 slot, and that token then loads the new set into every product group. A waiting
+// SWAP_NOW is shown on swap_now_waiting, and configuration takes no request until it has swapped.
 module nlc_coeff_bank
   import nlc_pkg::*;
 (
@@ -28,6 +29,7 @@ module nlc_coeff_bank
   output logic [1:0]           pending_order_en,
   output logic [TAPS-1:0]      pending_tap_en,
   output logic                 pending_ready,
+  output logic                 swap_now_waiting,
   output logic                 swap_pulse
 );
 
@@ -38,7 +40,6 @@ module nlc_coeff_bank
   logic active_clk;
   logic pending_write;
   logic just_written;
-  logic swap_now_waiting;
   logic [2:0] holdoff;
   logic spacing_met;
 
diff --git a/rtl/nlc_config.sv b/rtl/nlc_config.sv
--- a/rtl/nlc_config.sv
+++ b/rtl/nlc_config.sv
@@ -47,6 +47,7 @@ module nlc_config
   input  logic [1:0]                 pending_order_en,
   input  logic [TAPS-1:0]            pending_tap_en,
   input  logic                       pending_ready,
+  input  logic                       swap_now_waiting,
   input  logic                       swap_pulse,
 
   input  logic [1:0][1:0]            bank_state,
@@ -140,6 +141,7 @@ module nlc_config
   logic           do_swap;
   logic           do_restart;
   logic           read_wait;
+  logic           swap_hold;
   logic [3:0]     settle;
 
   logic           error_found;
@@ -228,6 +230,11 @@ module nlc_config
   assign header_length_ok = (beat_word[15:0] == 16'(header_words));
   assign read_wait = (beat_opcode == OP_READ_COEFF || beat_opcode == OP_READ_STATUS) && settle != 4'd0;
 
+  // Hold the next header until a SWAP_NOW has made its swap. The coefficient bank defers a swap by up to eight
+  // cycles, and a request taken meanwhile would act first: a pending write would be swapped in by the earlier
+  // SWAP_NOW, and a second SWAP_NOW would share its swap.
+  assign swap_hold = cfg_swap_now | swap_now_waiting;
+
   // payload decode
   assign payload_is_ref = (request_opcode == OP_WRITE_REF);
   assign payload_is_pending = (request_opcode == OP_WRITE_PENDING);
@@ -291,7 +298,7 @@ module nlc_config
 
     case (state)
       HEADER: begin
-        if (beat_present && !read_wait) begin
+        if (beat_present && !read_wait && !swap_hold) begin
           beat_take = 1'b1;
           header_take = 1'b1;
           if (!header_known) begin
