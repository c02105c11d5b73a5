// Scan flush of every chain of the netlist, in shift mode with both clocks at 10 ns
module scan_flush;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 10.0;
  localparam int  CHAINS = 16;
  localparam int  BITS = 256;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_pilot = 1'b0;
  logic [23:0] in_data = '0;
  logic        out_valid;
  logic        out_pilot;
  logic [23:0] out_data;
  logic        fabric_clk = 1'b0;
  logic        fabric_rst_n = 1'b1;
  logic        cfg_in_tvalid = 1'b0;
  logic        cfg_in_tready;
  logic [31:0] cfg_in_tdata = '0;
  logic        cfg_in_tlast = 1'b0;
  logic        cfg_out_tvalid;
  logic        cfg_out_tready = 1'b0;
  logic [31:0] cfg_out_tdata;
  logic        cfg_out_tlast;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  nlc dut (.*);

  // chain lengths and parities from scripts/scan_chains.tcl
  int length [CHAINS];
  int parity [CHAINS];
  int longest = 0;

  initial begin : read_chains
    string path;
    string header;
    int handle;
    int chain;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN_FLUSH FAIL: no +chains= file");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("SCAN_FLUSH FAIL: cannot open %s", path);
      $finish;
    end
    void'($fgets(header, handle));
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(handle, "%d %d %d", chain, length[line], parity[line]) != 3 || chain != line || length[line] < 1) begin
        $display("SCAN_FLUSH FAIL: line %0d of %s does not describe chain %0d", line + 2, path, line);
        $finish;
      end
      if (length[line] > longest) longest = length[line];
    end
    $fclose(handle);
  end

  // Pattern of each chain: alternating bits, then a walking one at a place
  // of its own, then a pseudo-random tail.
  function automatic logic pattern(input int chain, input int index);
    logic [15:0] lfsr;
    if (index < 0) return 1'bx;
    if (index < 64) return index[0];
    if (index < 128) return index == 64 + (chain * 7) % 64;
    lfsr = 16'hACE1 ^ 16'(chain * 40503);
    for (int step = 128; step <= index; step++) begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
    return lfsr[0];
  endfunction

  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;

  // Each bit goes in before a rising edge, and after edge e the chain's
  // output holds the bit that went in before edge e - length + 1, inverted
  // when the chain inverts.
  int errors [CHAINS];
  int checked = 0;

  initial begin : shift
    int edges;
    logic expected;
    logic seen;
    #1;
    edges = longest + BITS;
    for (int chain = 0; chain < CHAINS; chain++) errors[chain] = 0;
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      @(negedge core_clk);
      if (edge_index > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          int index;
          index = edge_index - 1 - length[chain] + 1;
          if (index >= 0 && index < BITS) begin
            expected = pattern(chain, index) ^ (parity[chain] != 0);
            seen = scan_out[chain];
            checked++;
            if (seen !== expected) begin
              errors[chain]++;
              if (errors[chain] <= 3) begin
                $display("scan_flush: chain %0d, bit %0d: scan_out %b, expected %b", chain, index, seen, expected);
              end
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = edge_index < BITS ? pattern(chain, edge_index) : 1'b0;
      end
    end
    verdict();
  end

  task automatic verdict();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        $display("scan_flush: chain %0d, %0d of %0d bits wrong", chain, errors[chain], BITS);
        failed++;
      end
    end
    if (checked != CHAINS * BITS) begin
      $display("SCAN_FLUSH FAIL: %0d bits checked, expected %0d", checked, CHAINS * BITS);
    end else if (failed != 0) begin
      $display("SCAN_FLUSH FAIL: %0d of %0d chains wrong", failed, CHAINS);
    end else begin
      $display("SCAN_FLUSH PASS: %0d bits through each of %0d chains, longest %0d flops", BITS, CHAINS, longest);
    end
    $finish;
  endtask

endmodule
