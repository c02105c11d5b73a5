# Palencia-NLC compensator, one instance, hardened flat as level nlc
kind = "block"
kit = "asap7"

# planned size is about 50,000 placed cells; this is the ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# power and static drop at the slow corner, like every other target
# each SRAM adds 5 mW to its own Liberty figure, so the drop is judged at or above the assumed 5 mW
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 5.0

# core at 1.125 GHz, fabric at 250 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# sample stream, west edge in, notch edge out
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.355]

# configuration stream pair on the fabric clock
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# two corrected samples per cycle in the sustained workload
[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 12

# outline fixed at RTL freeze: the box of 179.28 x 179.28 um that 54% starting utilization of the L gives
[[goal]]
figure = "die_area_um2"
max = 32141.4
