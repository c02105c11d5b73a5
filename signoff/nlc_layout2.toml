# Palencia-NLC sign-off configuration, layout 2: the whole flow on the frozen
# RTL with the patches in eco/
include = "signoff/nlc.limits.toml"
design = "build/layout2/design.json"

[files]
synth = "build/orfs/results/asap7/nlc/layout2/1_2_yosys.v"
odb = "build/orfs/results/asap7/nlc/layout2/6_final.odb"
gds = "build/orfs/results/asap7/nlc/layout2/6_final.gds"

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
from = ["u_request_fifo.wr_gray", "u_request_fifo.rd_gray", "u_response_fifo.wr_gray", "u_response_fifo.rd_gray"]
reason = "FIFO pointers cross in Gray code through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.g_entry[*].entry", "u_response_fifo.g_entry[*].entry"]
reason = "FIFO words are written before the Gray write pointer that announces them crosses, and are read only while the synchronized pointers say the entry is full"
