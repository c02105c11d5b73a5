--- a/tb/nlc_tb.sv
+++ b/tb/nlc_tb.sv
@@ -327,6 +327,9 @@
     if (!pair.valid && quiet_inputs) begin
       pair = '0;
     end
+    if (core_phase != PH_NORMAL && !pair.valid) begin
+      core_window_ok = 1'b0;
+    end
     in_valid = pair.valid;
     in_pilot = pair.pilot;
     in_data = {pair.s1, pair.s0};
@@ -417,6 +420,12 @@
   int          core_phase;
   int          core_reset_count;
 
+  // core edges at which the output register was cleared by a reset and loaded again
+  longint      core_dark_edge;
+  longint      core_light_edge;
+  bit          core_window_ok;
+  int          core_windows_checked;
+
   bit          out_checks_on;
   bit          data_blind;
   bit          zero_required;
@@ -461,6 +470,10 @@
     core_epoch = 0;
     core_phase = PH_OFF;
     core_reset_count = 0;
+    core_dark_edge = -1;
+    core_light_edge = -1;
+    core_window_ok = 1'b0;
+    core_windows_checked = 0;
     out_checks_on = 1'b0;
     data_blind = 1'b0;
     zero_required = 1'b0;
@@ -628,6 +641,12 @@
       output_missing(entry);
     end
     due = entries.size() != 0 && entries[0].reg_edge + latency == cycle;
+    if ((core_phase == PH_ENTERING || core_phase == PH_HELD) && core_dark_edge < 0 && due && out_valid === 1'b0) begin
+      core_dark_edge = cycle;
+    end
+    if (core_phase != PH_NORMAL && core_dark_edge >= 0 && core_light_edge < 0 && out_valid === 1'b1) begin
+      core_light_edge = cycle;
+    end
     if (out_valid !== 1'b0) begin
       valid_outputs++;
       if (core_phase == PH_HELD) begin
@@ -717,6 +736,12 @@
   real      stall_start_ns;
   real      longest_stall_ns;
   bit       out_presented;
+  real      fabric_sample_ns;
+  logic [2:0] fabric_sync_model;
+  longint   fabric_edge;
+  longint   fabric_fall_edge;
+  longint   fabric_rise_edge;
+  real      ready_edges_ns[$];
 
   initial begin
     tx_presented = 1'b0;
@@ -739,6 +764,11 @@
     stall_start_ns = -1.0;
     longest_stall_ns = 0.0;
     out_presented = 1'b0;
+    fabric_sample_ns = -1.0;
+    fabric_sync_model = '0;
+    fabric_edge = 0;
+    fabric_fall_edge = 0;
+    fabric_rise_edge = -1;
   end
 
   always @(negedge fabric_clk) begin : fabric_master
@@ -780,6 +810,99 @@
     cfg_out_tready = $urandom_range(99) < rx_ready_pct;
   end
 
+  // cycle r is the first with the synchronized fabric reset high
+  function automatic string fabric_edge_text();
+    string text;
+    text = $sformatf("cycle r + %0d", fabric_edge - fabric_fall_edge - 3);
+    if (fabric_rise_edge > fabric_fall_edge) begin
+      text = {text, $sformatf(", %0d edges after fabric_rst_n was sampled high", fabric_edge - fabric_rise_edge)};
+    end
+    return text;
+  endfunction
+
+  // Port timing around an aligned reset of one domain. Cycle numbers follow the fabric edge that ends
+  // them. Around a core reset, n and m are the cycles in which the rise and the fall of the core's request
+  // are first seen at the output of the fabric two-flop synchronizer.
+  real      timing_request_rise_ns;
+  real      timing_request_fall_ns;
+  longint   timing_n_edge;
+  longint   timing_m_edge;
+  bit       timing_cut_held;
+  logic [32:0] timing_cut_beat;
+  bit       timing_fabric;
+
+  initial begin
+    timing_request_rise_ns = -1.0;
+    timing_request_fall_ns = -1.0;
+    timing_n_edge = -1;
+    timing_m_edge = -1;
+    timing_cut_held = 1'b0;
+    timing_cut_beat = '0;
+    timing_fabric = 1'b0;
+  end
+
+  function automatic void check_core_timing();
+    longint cycle;
+    string  name;
+    if (timing_request_rise_ns > 0.0 && timing_n_edge < 0 && $realtime + 0.020 > timing_request_rise_ns) begin
+      timing_n_edge = fabric_edge + 2;
+    end
+    if (timing_request_fall_ns > 0.0 && timing_m_edge < 0 && $realtime + 0.020 > timing_request_fall_ns) begin
+      timing_m_edge = fabric_edge + 2;
+    end
+    if (timing_n_edge < 0 || fabric_edge <= timing_n_edge) begin
+      return;
+    end
+    cycle = fabric_edge - timing_n_edge;
+    name = (timing_m_edge >= 0 && fabric_edge > timing_m_edge) ? $sformatf("m + %0d", fabric_edge - timing_m_edge) :
+                                                                 $sformatf("n + %0d", cycle);
+
+    // closed from n + 1 to m + 1, open again in m + 2
+    if (timing_m_edge >= 0 && fabric_edge == timing_m_edge + 2) begin
+      if (cfg_in_tready !== 1'b1) begin
+        error("cfg_in_tready is not high in cycle m + 2 after the core reset");
+      end
+      timing_request_rise_ns = -1.0;
+      timing_request_fall_ns = -1.0;
+      timing_n_edge = -1;
+      timing_m_edge = -1;
+      return;
+    end
+    if (cfg_in_tready !== 1'b0) begin
+      error($sformatf("cfg_in_tready is high in cycle %s of the core reset handshake", name));
+    end
+
+    // From n + 2 on, the beat presented in n + 1 stays until taken and only the closing word may follow.
+    if (cycle == 1) begin
+      timing_cut_held = cfg_out_tvalid === 1'b1 && cfg_out_tready !== 1'b1;
+      timing_cut_beat = {cfg_out_tlast, cfg_out_tdata};
+    end else if (cfg_out_tvalid === 1'b1) begin
+      if (timing_cut_held && {cfg_out_tlast, cfg_out_tdata} === timing_cut_beat) begin
+        timing_cut_held = cfg_out_tready !== 1'b1;
+      end else if (cfg_out_tlast !== 1'b1 || cfg_out_tdata !== ABORT_WORD) begin
+        error($sformatf("cfg_out beat %08h loaded in cycle %s of the core reset handshake", cfg_out_tdata, name));
+      end
+    end
+  endfunction
+
+  // The synchronized fabric reset is last high two edges after fabric_rst_n is sampled high, and
+  // cfg_in_tready rises in the fifth cycle after that.
+  function automatic void check_fabric_timing();
+    longint cycle;
+    if (!timing_fabric || fabric_rise_edge <= fabric_fall_edge) begin
+      return;
+    end
+    cycle = fabric_edge - fabric_rise_edge - 2;
+    if (cycle == 5) begin
+      if (cfg_in_tready !== 1'b1) begin
+        error("cfg_in_tready is not high in the fifth cycle after the synchronized fabric reset ends");
+      end
+      timing_fabric = 1'b0;
+    end else if (cycle >= 1 && cfg_in_tready !== 1'b0) begin
+      error($sformatf("cfg_in_tready is high in cycle %0d after the synchronized fabric reset ends", cycle));
+    end
+  endfunction
+
   always @(fabric_sample) begin : fabric_monitor
     rx_beat_t beat;
 
@@ -796,6 +919,29 @@
       rx_q.push_back(beat);
     end
     out_presented = cfg_out_tvalid === 1'b1;
+    fabric_sample_ns = $realtime;
+
+    // The block's fabric reset acts from the third edge that samples fabric_rst_n low until the third
+    // that samples it high (three-flop synchronizer), and the port must be closed at every edge between.
+    fabric_edge++;
+    if (fabric_sync_model[2]) begin
+      if (cfg_in_tready !== 1'b0) begin
+        error($sformatf("cfg_in_tready is high during the fabric reset, %s", fabric_edge_text()));
+      end
+      if (cfg_out_tvalid !== 1'b0) begin
+        error($sformatf("cfg_out_tvalid is high during the fabric reset, %s", fabric_edge_text()));
+      end
+    end
+    check_core_timing();
+    check_fabric_timing();
+    if (fabric_rst_n !== 1'b1 && !fabric_sync_model[0]) fabric_fall_edge = fabric_edge;
+    if (fabric_rst_n === 1'b1 && fabric_sync_model[0]) fabric_rise_edge = fabric_edge;
+    fabric_sync_model = {fabric_sync_model[1:0], fabric_rst_n !== 1'b1};
+
+    // edges with the port open, judged against the core's reset once it is over
+    if (core_phase != PH_NORMAL && cfg_in_tready === 1'b1) begin
+      ready_edges_ns.push_back($realtime + 0.020);
+    end
 
     if (fabric_checks_on) begin
       if (core_phase == PH_HELD && cfg_in_tready !== 1'b0) begin
@@ -1157,6 +1303,10 @@
 
   function automatic void core_reset_asserted();
     core_phase = PH_ENTERING;
+    core_dark_edge = -1;
+    core_light_edge = -1;
+    core_window_ok = fill_valid_pct == 100 && !random_inputs;
+    ready_edges_ns.delete();
     foreach (entries[i]) begin
       if (entries[i].kind == MUST) entries[i].kind = MAY_PREFIX;
     end
@@ -1182,7 +1332,53 @@
     clear_status_model();
   endfunction
 
-  task automatic reset_pulse(input bit core, input bit fabric, input real length_ns);
+  // With a pair due at every edge, the core logic was in reset from the edge before the first missing
+  // output to the edge before the first pair that came out again, and the port must be closed between.
+  function automatic void check_core_window();
+    real from_ns;
+    real to_ns;
+    if (core_window_ok && core_dark_edge >= 0 && core_light_edge >= 0) begin
+      from_ns = (real'(core_dark_edge - 1) - 0.5) * core_period_ns;
+      to_ns = (real'(core_light_edge - latency - 1) - 0.5) * core_period_ns;
+      foreach (ready_edges_ns[i]) begin
+        if (ready_edges_ns[i] > from_ns + 0.010 && ready_edges_ns[i] < to_ns - 0.010) begin
+          error($sformatf("cfg_in_tready is high at %0.3f ns while the core logic is in reset (core edges %0d to %0d)",
+                          ready_edges_ns[i], core_dark_edge - 1, core_light_edge - latency - 1));
+        end
+      end
+      core_windows_checked++;
+    end
+    ready_edges_ns.delete();
+  endfunction
+
+  // core edge after which the core's request follows a change of core_rst_n at a time
+  function automatic real request_edge_ns(input real at);
+    return (real'(core_edges_at(at) + 4) - 0.5) * core_period_ns;
+  endfunction
+
+  // true when neither end of a core reset starting now lies within 20 ps of a core edge, nor does the
+  // request it causes change within 50 ps of a fabric rising edge
+  function automatic bit core_timing_clear(input real length_ns);
+    real next_rise;
+    real at;
+    real offset;
+    next_rise = $realtime + fabric_period_ns / 2.0 - 0.005;
+    for (int i = 0; i < 2; i++) begin
+      at = $realtime + i * length_ns;
+      offset = at / core_period_ns + 0.5 - $floor(at / core_period_ns + 0.5);
+      if (offset * core_period_ns < 0.020 || (1.0 - offset) * core_period_ns < 0.020) return 1'b0;
+      offset = (request_edge_ns(at) - next_rise) / fabric_period_ns;
+      offset = offset - $floor(offset);
+      if (offset * fabric_period_ns < 0.050 || (1.0 - offset) * fabric_period_ns < 0.050) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // An aligned pulse starts and ends 5 ps after a fabric falling edge, just before the master and the
+  // sink drive their next cycle, and has the port timing of its domain checked cycle by cycle. Any other
+  // pulse keeps its ends clear of fabric rising edges, so that the monitor knows the edge at which the
+  // synchronizer takes each level.
+  task automatic reset_pulse(input bit core, input bit fabric, input real length_ns, input bit aligned = 1'b0);
     int core_count;
     int fabric_count;
 
@@ -1190,6 +1386,21 @@
     while ((core && $realtime - core_release_ns < RESET_NS) || (fabric && $realtime - fabric_release_ns < RESET_NS)) begin
       #(1.0);
     end
+    if (aligned) begin
+      // A fabric cycle later the core edges have moved by half a period against the fabric ones.
+      do begin
+        @(negedge fabric_clk);
+        #0.005;
+      end while (core && !core_timing_clear(length_ns));
+      if (core && !fabric) begin
+        timing_n_edge = -1;
+        timing_m_edge = -1;
+        timing_request_fall_ns = -1.0;
+        timing_request_rise_ns = request_edge_ns($realtime);
+      end
+    end else if ($realtime - fabric_sample_ns < 0.080) begin
+      #0.100;
+    end
     if (trace) $display("%0.3f ns: reset core %0d fabric %0d", $realtime, core, fabric);
     if (core) begin
       core_rst_n = 1'b0;
@@ -1211,8 +1422,14 @@
       core_reset_acted();
     end
     #(length_ns - CORE_ENTER_NS);
+    if (!aligned && $realtime - fabric_sample_ns < 0.080) begin
+      #0.100;
+    end
     if (core) begin
       core_rst_n = 1'b1;
+      if (aligned && !fabric) begin
+        timing_request_fall_ns = request_edge_ns($realtime);
+      end
       core_phase = PH_RELEASING;
       core_epoch++;
       core_reset_model();
@@ -1222,12 +1439,16 @@
       fork
         begin
           #(RELEASE_NS);
-          if (core_reset_count == core_count) core_phase = PH_NORMAL;
+          if (core_reset_count == core_count) begin
+            check_core_window();
+            core_phase = PH_NORMAL;
+          end
         end
       join_none
     end
     if (fabric) begin
       fabric_rst_n = 1'b1;
+      timing_fabric = aligned && !core;
       fabric_phase = PH_RELEASING;
       fabric_release_ns = $realtime;
       fabric_reset_count++;
@@ -2125,6 +2346,7 @@
     for (int delay = 0; delay < 12; delay++) begin
       core_cut_crossing(delay);
     end
+    reset_first_cycle_cases(1'b1, 1'b0);
     core_reset_zero_history(6000);
     status_check(M_ALL, "reset_core end");
   endtask
@@ -2230,6 +2452,7 @@
     for (int delay = 0; delay < 12; delay++) begin
       fabric_cut_crossing(delay);
     end
+    reset_first_cycle_cases(1'b0, 1'b1);
     window_between();
     coeff_check("coefficients kept through fabric resets");
     status_check(M_ALL, "reset_fabric end");
@@ -2268,6 +2491,114 @@
     coeff_check("coefficients after both resets");
   endtask
 
+  task automatic wait_first_accept(input longint count, output real at);
+    int waited;
+    waited = 0;
+    while (tx_accepted <= count) begin
+      @(negedge fabric_clk);
+      waited++;
+      if (waited > 4000) fatal("no request beat taken after the reset");
+    end
+    at = tx_last_accept_ns;
+  endtask
+
+  // A reset of the minimum length cuts a READ_COEFF response, a WRITE_PENDING after some of its beats, or
+  // both (-1 leaves that direction idle). The reset is aligned, and from the first rising edge after it
+  // the sink is ready and the master offers a READ_STATUS, behind the rest of the cut packet when the
+  // fabric side was not reset.
+  task automatic do_reset_first_cycle(input bit core, input bit fabric, input int beats, input int ready_pct);
+    logic [31:0] expected[$];
+    logic [31:0] words[$];
+    logic [31:0] got[$];
+    logic [7:0]  tag;
+    logic [7:0]  first;
+    longint      accepted_start;
+    real         asserted;
+    real         released;
+    real         first_accept;
+    int          windows;
+    string       where;
+
+    where = core ? (fabric ? "both resets" : "core reset") : "fabric reset";
+    if (ready_pct >= 0) where = {where, $sformatf(" cutting a response (sink %0d%% ready)", ready_pct)};
+    if (beats > 0) where = {where, $sformatf(" cutting a request after %0d beats", beats)};
+    tx_spacing = 0;
+
+    // packets in flight
+    if (ready_pct >= 0) begin
+      tag = new_tag();
+      model_coeff_words(words);
+      expected.push_back(header(8'h90, tag, COEFF_WORDS));
+      foreach (words[i]) expected.push_back(words[i]);
+      rx_ready_pct = ready_pct;
+      send1(header(OP_READ_COEFF, tag, 0));
+      wait_out_presented();
+    end
+    if (beats > 0) begin
+      accepted_start = tx_accepted;
+      tx_spacing = 6;
+      send_pending(random_set(3000), new_tag());
+      wait_accepted(accepted_start + beats);
+    end
+
+    // reset, then access in the first cycle
+    windows = core_windows_checked;
+    reset_pulse(core, fabric, RESET_NS, 1'b1);
+    released = $realtime;
+    asserted = released - RESET_NS;
+    accepted_start = tx_accepted;
+    tx_spacing = 0;
+    rx_ready_pct = 100;
+    queue_first_read(first);
+    wait_first_accept(accepted_start, first_accept);
+    if (first_accept - released > 40.0 * fabric_period_ns) begin
+      error($sformatf("%s: first request beat taken %0.1f ns after the reset ended", where, first_accept - released));
+    end
+
+    // cut response
+    if (ready_pct >= 0 && !fabric) begin
+      if (ready_pct == 0 && (rx_q.size() == 0 || rx_q[0].at > released + fabric_period_ns / 2.0)) begin
+        error($sformatf("%s: the held beat was not taken at the first edge after the reset", where));
+      end
+      recv(got, 20000.0);
+      if (ready_pct == 0) begin
+        if (got.size() != 2 || got[0] !== expected[0] || got[1] !== ABORT_WORD) begin
+          error($sformatf("%s: held response closed with %0d beats, %08h %08h", where, got.size(), got[0],
+                          (got.size() > 1) ? got[1] : 32'd0));
+        end
+      end else begin
+        check_closed_response(got, expected, where);
+      end
+    end else if (ready_pct >= 0) begin
+      take_lost_response(expected, asserted + 3.0 * fabric_period_ns, core, where);
+    end
+
+    // The first beat taken after the reset is timed above, so the read is judged on its words alone.
+    recv(got, 20000.0);
+    check_read_words(got, first, tx_last_accept_ns, where);
+    expect_no_response(10);
+    do_coeff_check(where);
+    wait_reset_settled();
+    if (core && core_windows_checked == windows) begin
+      error($sformatf("%s: the core reset could not be timed from the sample outputs", where));
+    end
+  endtask
+
+  // request beats taken before the reset and the sink's readiness, -1 where that direction is idle
+  task automatic reset_first_cycle_cases(input bit core, input bit fabric);
+    int beats[7] = '{-1, 1, TAPS, -1, -1, 3, TAPS};
+    int ready_pct[7] = '{-1, -1, -1, 0, 25, 0, 25};
+    fill_valid_pct = 100;
+    foreach (beats[i]) begin
+      reset_first_cycle(core, fabric, beats[i], ready_pct[i]);
+      if (core) begin
+        load_active(random_set(3000));
+      end else begin
+        window_between();
+      end
+    end
+  endtask
+
   task automatic test_reset_both();
     watchdog_ns = 300000.0;
 
@@ -2305,6 +2636,7 @@
       both_cut(1'b0, delay);
       both_cut(1'b1, delay);
     end
+    reset_first_cycle_cases(1'b1, 1'b1);
     core_reset_zero_history(5000);
     status_check(M_ALL, "reset_both end");
   endtask
@@ -3167,6 +3499,7 @@
   localparam int SVC_SETTLE = 16;
   localparam int SVC_ESTIMATE = 17;
   localparam int SVC_FIRST_READ = 18;
+  localparam int SVC_RESET_FIRST_CYCLE = 19;
 
   int          svc_cmd;
   bit          svc_busy = 1'b0;
@@ -3214,6 +3547,7 @@
         SVC_SETTLE: do_settle_estimates_skipping(svc_int, svc_int2, svc_where);
         SVC_ESTIMATE: do_estimate_pilot(svc_int, svc_int2, svc_where);
         SVC_FIRST_READ: do_check_first_read(svc_tag, svc_real, svc_where);
+        SVC_RESET_FIRST_CYCLE: do_reset_first_cycle(svc_value[1], svc_value[0], svc_int, svc_int2);
         default: fatal("unknown service request");
       endcase
       svc_busy = 1'b0;
@@ -3324,6 +3658,13 @@
     estimate_pilot(samples, 2, where);
   endtask
 
+  task automatic reset_first_cycle(input bit core, input bit fabric, input int beats, input int ready_pct);
+    svc_value = {30'd0, core, fabric};
+    svc_int = beats;
+    svc_int2 = ready_pct;
+    svc(SVC_RESET_FIRST_CYCLE);
+  endtask
+
   task automatic check_first_read(input logic [7:0] tag, input real released_ns, input string where);
     svc_tag = tag;
     svc_real = released_ns;
