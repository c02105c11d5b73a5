# Palencia-NLC sign-off configuration, level nlc
include = "signoff/nlc.limits.toml"
design = "design.json"

[files]
synth = "build/orfs/results/asap7/nlc/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/nlc/base/6_final.odb"
gds = "build/orfs/results/asap7/nlc/base/6_final.gds"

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
