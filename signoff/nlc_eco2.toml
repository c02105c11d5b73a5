# Palencia-NLC sign-off configuration, ECO 2 on ECO 1's database
include = ["signoff/nlc.limits.toml"]
design = "build/eco2/design.json"

# files.synth is the patched RTL's own synthesis, as equivalence needs
[files]
synth = "build/orfs/results/asap7/nlc/eco2/1_2_yosys.v"
odb = "build/orfs/results/asap7/nlc/eco2/6_final.odb"
gds = "build/orfs/results/asap7/nlc/eco2/6_final.gds"

# the platform's model ORs writes into the old word; ours writes the word as given
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the workload's steady window, printed by the bench
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Scan is added after synthesis: flow/lib/scan.tcl swaps every flop for a scan
# flop and stitches 16 chains from scan_in to scan_out. Functional mode holds
# scan_en low; the chains are flushed by the project's own check (make scan-flush).
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis by the project's scan script; shift is checked by the scan flush simulation"

# Clock-domain crossings (plan, Clocks and resets; interface, Resets)
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_control.u_reset_sync.stages"]
modes = ["func"]
reason = "the core reset enters through its own three-flop synchronizer on core_clk, which its assertion and its release both pass"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_port.u_reset_sync.stages"]
modes = ["func"]
reason = "the fabric reset enters through its own three-flop synchronizer on fabric_clk, which its assertion and its release both pass"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_port.fabric_ack", "u_fabric_port.fabric_request", "u_reset_control.core_ack", "u_reset_control.core_request"]
reason = "reset handshake: each request and acknowledge is one level held until answered, taken by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_request_fifo.wr_gray", "u_request_fifo.rd_gray", "u_response_fifo.wr_gray", "u_response_fifo.rd_gray", "u_request_fifo.rd_binary[3]", "u_response_fifo.rd_binary[3]"]
reason = "FIFO pointers cross in Gray code through two-flop synchronizers; the top bit of a Gray count equals that of its binary count, and synthesis keeps one flop for both"

[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.g_entry[*].entry", "u_response_fifo.g_entry[*].entry"]
reason = "FIFO words are written before the Gray write pointer that announces them crosses, and are read only while the synchronized pointers say the entry is full"


# ECO 2 adds six clock gates and swaps threshold flavours in place
[frozen]
start = "build/orfs/results/asap7/nlc/eco1/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "eco2 gates the six SRAM clocks and swaps data-path cells to slower threshold flavours in place; the rest of the placement, the clock tree, the ports and the outline stay as in ECO 1"
except = [
  # the six gates that the patch adds, one ahead of each SRAM's clock buffer
  "u_capture.cap0_a.u_clock_gate.u_icg",
  "u_capture.cap0_b.u_clock_gate.u_icg",
  "u_capture.cap1_a.u_clock_gate.u_icg",
  "u_capture.cap1_b.u_clock_gate.u_icg",
  "u_estimator.ref_a.u_clock_gate.u_icg",
  "u_estimator.ref_b.u_clock_gate.u_icg",
  # the SRAMs' own clock buffers, which the gates now drive
  "clkbuf_sram_0",
  "clkbuf_sram_1",
  "clkbuf_sram_2",
  "clkbuf_sram_3",
  "clkbuf_sram_4",
  "clkbuf_sram_5",
]

# ECO size
# The patch adds six gates and removes nothing. The router reroutes the 25
# nets whose pins change, and its checker passes a few of their neighbours
# (make eco2); the bound leaves as many again. The swap resizes in place and
# moves nothing.
[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# Power at SS: the gates alone were expected to bring the full-load power
# from 71.47 mW to about 53.4 mW
[[goal]]
figure = "power_mw"
max = 55

# The threshold swap resizes 11,725 cells in the development build of make
# eco2 (build/eco2/swaps.tsv); the bound leaves 5% for a rebuild whose routing
# of the gates' nets moves a few slacks.
[[goal]]
figure = "cells_resized"
max = 12400

# Leakage at SS. Before the swap sign-off reads 1.4807 mW. The swapped cells'
# SS Liberty leakage, as the mean over each cell's input states, falls by
# 0.4339 mW, which predicts 1.047 mW. Sign-off weighs the states by the
# workload's activity, and on ECO 1's cells that gives 73% of the mean-state
# figure (0.707 against 0.964 mW), so about 1.16 mW is expected. The bound
# is the start less half the predicted fall.
[[goal]]
figure = "leakage_power_mw"
max = 1.264
