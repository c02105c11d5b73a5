# Palencia-NLC

Palencia-NLC is the fiber-link nonlinearity post-compensator of an analog-fronthaul baseband receiver, one instance per fiber port. It takes two 12-bit samples per cycle of the uplink IF band at 1.125 GHz, subtracts a memory polynomial of orders 2 and 3 over TAPS = 3 samples, and hands the corrected stream to the channelizer eight cycles later. The coefficients are learned on the chip: pilot windows are captured to SRAM, an RLS estimator compares them with the known pilot composite, and each new set swaps in at a window boundary. Configuration arrives as AXI4-Stream packets on a 250 MHz fabric clock. The block is one hard macro, `nlc`, hardened flat in ASAP7 on an L-shaped outline with six `fakeram_256x64` SRAMs.

![routed layout](runs/route.png)

**Status: not signed off (SIGNOFF OPEN).** The RTL is frozen (doc/plan.rst, RTL freeze), and the design is built to GDS and judged whole by `make signoff`. Every sign-off check passes except the mutant score, which stands in `signoff/pending` with the other open items. `runs/signoff.csv` holds the recorded figures that later runs are compared with. Figures come from the RTL at TAPS = 3, from the runs named; run 3 is the `make signoff` run of commit `f778034` recorded in runs/first_signoff.rst.

| target | required | measured | run |
|---|---|---|---|
| throughput | 2 samples per cycle | 2.0 | bench `test=workload` |
| input-to-output latency | at most 12 cycles | 8 | bench `test=workload` |
| core clock, 1.125 GHz | setup and hold met at SS, TT and FF, 5% OCV | setup WNS +8.9 ps at SS, hold WNS +0.3 ps at SS, TNS 0 in both modes at SS, TT and FF | run 3 |
| port budgets | 355 ps samples, 2.0 ns configuration | met in the slack check | run 3 |
| placed cells | about 50,000 (ceiling 100,000) | 63,514 (57,278 at synthesis) | run 3 |
| starting utilization of the L | 54% | 53.5% (box 179.28 × 179.28 um, die_area_um2 32,141.3) | run 3, `make utilization` |
| SLVT share | at most 28% of cells | 7.5% (4,744 of 63,514) | run 3, `make slvt-share` |
| idle and partial-load power | 15% and 60% of full load | 12.6% and 51.8% (of 22.35 mW) | run 3, `make power-ratio` |
| static IR drop at SS | 3% per rail | 1.93% on VDD, 2.05% (12.9 mV) on VSS, at 71.5 mW | run 3 |
| DRC and LVS | clean | 0 router and 0 DRC deck violations; LVS by tracing the GDS to the cells' pins, with no open or short (ASAP7 has no LVS deck) | run 3 |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, the mutant score is open, 6 have nothing to judge | run 3 with `--record` |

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

It runs the model's own checks, `signoff run signoff/nlc.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, and the floorplan and scan targets), and `signoff run --early` on the placed database. A CI run on a clean clone took 14 minutes (commit `4fbeede`).

The whole build and sign-off:

    make signoff

It runs the flow stages (`make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, each redone only when the content of its inputs changes), then `signoff run signoff/nlc.toml` and `make own-checks`, and fails if either does. From a fresh clone with eight threads it took 113 minutes in all (run 1), of which about 90 build the GDS and 65 are detailed routing. `make eco` swaps logic cells on paths within 5 ps of a setup miss to SLVT on the routed database, which needs no new wiring. `make timing STAGE=place` writes a timing report of any stage, and `make picture STAGE=final` a picture of the layout.

The model's convergence run is `python3 model/converge.py`. On 20 windows of 2,048 samples with a planted distortion it lowers the error of the corrected output from −37.4 dBFS to −70.8 dBFS (TAPS = 3).

## Own checks

`scripts/` holds the project's own checks for what `signoff` does not measure, run by `make own-checks` (or one at a time: `slvt-share`, `utilization`, `power-ratio`, `scan-flush`, `reset-x`). Each was seen to fail once on a deliberately bad copy of its input. In run 3 the SLVT share is 7.5%, the starting utilization of the L 53.5%, the scan flush passes through all 7,711 flops on 16 chains, and the four-state reset check finds no unknown control output. Idle load is 12.6% and partial load 51.8% of full-load standard-cell power at SS (22.35 mW). `make power-ratio` also writes each test's total power at SS and TT to `build/own/power/power.tsv`. At full load and SS the block draws an estimated 71.3 mW, of which 48.9 mW is the six SRAMs with 5 mW each added to their typical Liberty figure (run record Power by mode).

`make views` writes the macro's hand-off views from the final database into `build/views`: the GDS, a LEF abstract of the L, Liberty models and SPEF at SS, TT and FF, the netlist with and without physical-only cells, and stand-alone SDC for each mode and corner. `make view-check` reads them back against the floorplan and final databases. Its timing comparison fails on hold at two outputs, as runs/views.rst explains.

## Open items

`signoff/pending` lists what is not met, a row each. The bench rows name cases that the bench cannot force from the ports. The mutant score is 25 of 30 over all modules (83.3%, bar 85%), and the five survivors change nothing that the ports show (runs/function_checks.rst). The latest sample port register arrives 38.7 ps after the mean clock arrival at SS, within sign-off's bound of 44.4 ps but over the 30 ps that the design review set (DR9).
