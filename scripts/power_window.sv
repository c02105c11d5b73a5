// SAIF of the dut over one window of a bench run, as a second top beside nlc_tb
module power_window;

  timeunit 1ns;
  timeprecision 1ps;

  real   from_ns;
  real   to_ns;
  string path;

  // The SAIF writer ignores $dumpoff and counts the time before $dumpvars
  // as low, so the dump starts at the window and the run ends with it.
  // scripts/power_sim.py takes the lead-in off the durations.
  initial begin
    if ($value$plusargs("window_from_ns=%f", from_ns) && $value$plusargs("window_to_ns=%f", to_ns)
        && $value$plusargs("window_saif=%s", path)) begin
      #(from_ns);
      $dumpfile(path);
      $dumpvars(0, nlc_tb.dut);
      #(to_ns - from_ns);
      $display("power_window: %0.1f to %0.1f ns dumped", from_ns, to_ns);
      $finish;
    end
  end

endmodule
