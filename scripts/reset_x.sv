// Four-state check that both resets, held for their minimum length, leave no control output unknown
module reset_x;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_NS = 0.8888;
  localparam real FABRIC_NS = 4.0;
  localparam real FABRIC_PHASE_NS = 1.37;
  localparam real RESET_NS = 64.0;
  localparam real WATCH_NS = 1000.0;
  localparam int  READY_FABRIC_CYCLES = 40;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_pilot = 1'b0;
  logic [23:0] in_data = '0;
  logic        out_valid;
  logic        out_pilot;
  logic [23:0] out_data;
  logic        fabric_clk = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        cfg_in_tvalid = 1'b0;
  logic        cfg_in_tready;
  logic [31:0] cfg_in_tdata = '0;
  logic        cfg_in_tlast = 1'b0;
  logic        cfg_out_tvalid;
  logic        cfg_out_tready = 1'b0;
  logic [31:0] cfg_out_tdata;
  logic        cfg_out_tlast;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  nlc dut (.*);

  // clocks at their functional periods, the fabric clock offset from the core's
  initial forever #(CORE_NS / 2.0) core_clk = ~core_clk;
  initial begin
    #(FABRIC_PHASE_NS);
    forever #(FABRIC_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  // Every flop starts at X. Both resets are held from time 0 for exactly
  // the minimum length, then released together.
  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
  end

  // control outputs
  localparam int OUTPUTS = 8;
  int  unknown = 0;
  real first_ns [OUTPUTS];

  function automatic string output_name(input int index);
    case (index)
      0: return "out_valid";
      1: return "out_pilot";
      2: return "out_data";
      3: return "cfg_in_tready";
      4: return "cfg_out_tvalid";
      5: return "cfg_out_tlast";
      6: return "cfg_out_tdata";
      default: return "scan_out";
    endcase
  endfunction

  initial begin
    for (int index = 0; index < OUTPUTS; index++) first_ns[index] = -1.0;
  end

  // Narrow outputs are zero-extended, so only their own bits can be X or Z.
  task automatic look(input int index, input logic [31:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (first_ns[index] < 0.0) first_ns[index] = $realtime;
    end
  endtask

  task automatic sample();
    look(0, 32'(out_valid));
    look(1, 32'(out_pilot));
    look(2, 32'(out_data));
    look(3, 32'(cfg_in_tready));
    look(4, 32'(cfg_out_tvalid));
    look(5, 32'(cfg_out_tlast));
    if (cfg_out_tvalid === 1'b1) look(6, cfg_out_tdata);
    look(7, 32'(scan_out));
  endtask

  // Outputs are judged from the end of the reset on, at both edges of both clocks.
  initial begin
    #(RESET_NS);
    fork
      forever begin
        @(core_clk);
        #0.01 sample();
      end
      forever begin
        @(fabric_clk);
        #0.01 sample();
      end
    join_none
  end

  // The watch also sees the block come out of reset, so that a run where
  // nothing happens cannot pass.
  real ready_ns = -1.0;
  always @(posedge cfg_in_tready) begin
    if (ready_ns < 0.0 && $realtime > RESET_NS) ready_ns = $realtime;
  end

  initial begin : verdict
    int outputs;
    #(RESET_NS + WATCH_NS);
    sample();
    outputs = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (first_ns[index] >= 0.0) begin
        $display("reset_x: %s unknown from %0.3f ns", output_name(index), first_ns[index]);
        outputs++;
      end
    end
    if (ready_ns < 0.0) begin
      $display("RESET_X FAIL: cfg_in_tready never rose after the reset");
    end else if (ready_ns - RESET_NS > READY_FABRIC_CYCLES * FABRIC_NS) begin
      $display("RESET_X FAIL: cfg_in_tready rose %0.1f ns after the reset, over %0d fabric cycles",
               ready_ns - RESET_NS, READY_FABRIC_CYCLES);
    end else if (unknown != 0) begin
      $display("RESET_X FAIL: %0d unknown samples on %0d outputs after %0.0f ns of reset", unknown, outputs, RESET_NS);
    end else begin
      $display("RESET_X PASS: every control output known for %0.0f ns after %0.0f ns of reset, cfg_in_tready up after %0.1f ns",
               WATCH_NS, RESET_NS, ready_ns - RESET_NS);
    end
    $finish;
  end

endmodule
