# Palencia-NLC

Palencia-NLC is the fiber-link nonlinearity post-compensator of an analog-fronthaul baseband receiver, one instance per fiber port. It takes two 12-bit samples per cycle of the uplink IF band at 1.125 GHz, subtracts a memory polynomial of orders 2 and 3 over TAPS = 3 samples, and hands the corrected stream to the channelizer eight cycles later. The coefficients are learned on the chip: pilot windows are captured to SRAM, an RLS estimator compares them with the known pilot composite, and each new set swaps in at a window boundary. Configuration arrives as AXI4-Stream packets on a 250 MHz fabric clock. The block is one hard macro, `nlc`, hardened flat in ASAP7 on an L-shaped outline with six `fakeram_256x64` SRAMs.

![placed layout](runs/place.png)

**Status: not signed off.** The RTL, testbench, model, constraints and the flow through placement and the clock tree are in place. Routing, the whole sign-off run and RTL freeze are the next work. Figures below come from the RTL at TAPS = 3 (commit `bb15b0a` for the flow figures), from the runs named. A CI run on a clean clone took 16 min 52 s.

| target | required | measured | run |
|---|---|---|---|
| throughput | 2 samples per cycle | 2.0 | bench `test=workload`, `signoff run --only bench` |
| input-to-output latency | at most 12 cycles | 8 | bench `test=workload` |
| core clock | 1.125 GHz at SS with 5% OCV | +67 ps WNS after detailed placement (ideal clocks); −15 ps after the clock tree | runs/first_placement.rst |
| sample input and output budgets | 355 ps each | 340 ps and 298 ps of slack left, ideal clocks | runs/first_placement.rst |
| configuration budgets | 2.0 ns | 1,724 ps and 1,583 ps of slack left, ideal clocks | runs/first_placement.rst |
| placed cells | about 50,000 | 55,912 (57,351 at synthesis) | runs/first_placement.rst |
| starting utilization of the L | 54% | 53.6% (box 179.28 × 179.28 um) | runs/first_placement.rst |
| SLVT share | at most 28% of cells | 9.8% on the first final database | `make slvt-share` |
| idle and partial-load power | 15% and 60% of full load | 13.1% and 65.6% (partial misses) on the first final database with extracted parasitics | `make power-ratio`, signoff/pending |
| static IR drop | 3% per rail | not measured yet | |
| sign-off | SIGNOFF PASS | lock, design, bench and mutants pass (26 of 30, 17 of 20 in control); the rest not run yet | runs/function_checks.rst |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `nlc` |
| `tb/` | self-checking testbench `nlc_tb`, reference of the filter and coefficient bank, SRAM model |
| `model/` | bit-exact Python model of the filter and the estimator, case generator, convergence run |
| `tests/cases/` | estimator cases written by `model/gen_cases.py` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | block settings and Tcl hooks for the ORFS flow, floorplan and flow checks |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `doc/` | plan (specification), interface, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The project needs the machine's tools: `signoff` (the sign-off command), Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout and Python 3. `build/` is made by the flow and is not committed.

The test command, which CI runs:

    make ci

It runs the model's own checks, `signoff run signoff/nlc.toml --only lock,design,bench,mutants`, the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, and the floorplan and scan targets), and `signoff run --early` on the placed database. Other targets are `make synth`, `floorplan`, `place`, `cts`, `route` and `final` for the flow stages, and `make timing STAGE=place` for a timing report.

The model's convergence run is `python3 model/converge.py`. On 20 windows of 2,048 samples with a planted distortion it lowers the error of the corrected output from −37.4 dBFS to −70.8 dBFS (TAPS = 3).

## Own checks

`scripts/` holds the project's own checks for what `signoff` does not measure, run by `make own-checks` (or one at a time: `slvt-share`, `utilization`, `power-ratio`, `scan-flush`, `reset-x`). Each was seen to fail once on a deliberately bad copy of its input. On the first final database (TAPS = 3, before any whole sign-off run) the SLVT share is 9.8%, the starting utilization of the L 53.6%, the scan flush passes through all 7,700 flops on 16 chains, and the four-state reset check finds no unknown control output. Idle load is 13.1% of full-load standard-cell power, and partial load 65.6%, which misses its limit because x³ and the order-3 history keep toggling while order 3 is off. That is the next RTL change.
