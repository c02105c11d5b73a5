# Palencia-NLC

Palencia-NLC is the fiber-link nonlinearity post-compensator of an analog-fronthaul baseband receiver, one instance per fiber port. It takes two 12-bit samples per cycle of the uplink IF band at 1.125 GHz, subtracts a memory polynomial of orders 2 and 3 over TAPS = 3 samples, and hands the corrected stream to the channelizer eight cycles later. The coefficients are learned on the chip: pilot windows are captured to SRAM, an RLS estimator compares them with the known pilot composite, and each new set swaps in at a window boundary. Configuration arrives as AXI4-Stream packets on a 250 MHz fabric clock. The block is one hard macro, `nlc`, hardened flat in ASAP7 on an L-shaped outline with six `fakeram_256x64` SRAMs.

![layout of layout 2's final database, run 14 (release 1.4)](runs/layout.png)

**Status: not signed off.** The hand-off database is layout 2's: the whole flow run on a copy of the frozen RTL and bench with the patches of ECO 1 (registered configuration handshake), ECO 2 (SRAM clock gates) and ECO 3 (a request behind a deferred `SWAP_NOW` waits for its swap), judged by `signoff/nlc_layout2.toml` (runs/layout2.rst). It is release 1.4, commit `74548aa`: run 14 built it with `make signoff` from a fresh clone into an empty build folder, on eight threads, in 102.3 minutes. Sign-off gave SIGNOFF OPEN with 28 checks passed, the record check among them, and the mutant score (24 of 30, bar 26) the one open check. The project's own checks all pass, the clock report among them, so `make signoff` exited with 0. The picture and the table are run 14's database, at TAPS = 3. Releases (in runs/) lists every release with its commit, run and verdict.

| target | required | measured (layout 2) | run |
|---|---|---|---|
| throughput | 2 samples per cycle | 2.0 | bench `test=workload` on the patched RTL, run 14 |
| input-to-output latency | at most 12 cycles | 8 | bench `test=workload` on the patched RTL, run 14 |
| core clock, 1.125 GHz | setup and hold met at SS, TT and FF, 5% OCV | setup WNS +8.0 ps at SS (+272.9 at TT, +362.3 at FF), hold WNS +10.3 ps at FF (+30.3 at SS, +20.0 at TT), TNS 0 in both modes at SS, TT and FF | run 14 |
| port budgets | 355 ps samples, 2.0 ns configuration | met in the slack check at SS, TT and FF | run 14 |
| sample port registers (DR9) | within 30 ps of the mean `core_clk` arrival | +10.9 ps at SS (`u_input.s1_data[22]`), +10.7 at TT, +10.5 at FF | run 14, `make clock-report` |
| `core_clk` tree at SS (plan, Clock tree) | mean insertion at most 355 ps, skew at most 90 ps | 322.6 ps and 80.4 ps | run 14, `make clock-report` |
| placed cells | about 50,000 in the statement of work, about 64,000 planned at TAPS = 3 (plan, Size), ceiling 100,000 | 59,947 (57,743 at synthesis of the patched RTL) | run 14 |
| starting utilization of the L | 54% | 53.6% at the floorplan, 53.4% placed (box 179.28 × 179.28 um) | run 14, `make utilization` |
| SLVT share | at most 28% of cells | 9.6% (5,757 of 59,947) | run 14, `make slvt-share` |
| idle and partial-load power | 15% and 60% of full load | 12.5% and 51.3% at SS (of 22.49 mW of standard cells at full load); with the SRAMs by access rate, an estimated 23.4, 12.4 and 3.6 mW at full, partial and idle load | run 14, `make power-ratio` with the SRAM access count |
| static IR drop at SS | 3% per rail | 1.30% (8.2 mV) on the worse rail, at 53.6 mW | run 14 |
| DRC and LVS | clean | 0 router markers; the kit's deck finds no violation in the 65 windows it drew; LVS by tracing finds no open or short | run 14 |
| sign-off | SIGNOFF PASS | **not met**: SIGNOFF OPEN, 28 passed, the mutant score (24 of 30, bar 26) open | run 14 |

## Building and testing

The project needs the machine's tools: `signoff` (the sign-off command), Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout and Python 3. `build/` is made by the flow and is not committed.

The test command, which CI runs:

    make ci

It runs the model's own checks, makes the patched copy of the RTL and bench, and runs `signoff run signoff/nlc_layout2.toml --only lock,design,bench,coverage,mutants` on it, then the flow through global placement and `signoff run --early` on the placed database. The flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro, an unconnected supply or a miss of the floorplan and scan targets. A CI run on a clean clone took 16 minutes (commit `7f34c4e`, beside a sign-off run of run 14's database).

The whole build and sign-off:

    make signoff

It copies the frozen RTL and bench into `build/layout2/source` and applies the five patches in `eco/`, builds layout 2's database through the flow stages (each redone only when the content of its inputs changes), and runs `signoff run signoff/nlc_layout2.toml` and then the project's own checks (`make own-checks`) on the final database, each with its log in `build/signoff-logs`. It fails if either fails. With eight threads the flow took 76 minutes from the RTL to the GDS in run 14, 58 of them in detailed routing, sign-off 16 minutes and the own checks 10. `VARIANT=base` builds and judges the frozen RTL instead, with `signoff/nlc.toml`. Up to the clock tree that is release 1.0's database. Its tree has the builder's buffer distance, which release 1.0's had not, and no whole run of it has been made with that setting (commit `d82a56d`, release 1.3, builds release 1.0's database). Only SIGNOFF PASS is signed off. SIGNOFF OPEN means that every failed check is listed in `signoff/pending`.

The own checks in `scripts/` measure what `signoff` does not, and each was seen to fail once on a bad copy of its input. `make views` writes the hand-off views from the final database into `build/views` (`VIEW_DB` names another), with a setup model and a hold model for each corner (`read_liberty -max` and `-min`), and `make view-check` reads them back against the floorplan and final databases.

ECO 1, ECO 2 and ECO 3 were scripts on routed databases. Layout 2 carries their patches and no longer needs the scripts, so `make` and CI do not run them. They stay in the tree (`flow/nlc/eco1*.tcl` and `eco2*.tcl`, `flow/lib/eco_*`, `flow/lib/vt_*`, and `signoff/nlc_eco1.toml` to `nlc_eco3.toml` with their `[frozen]` tables) and run at commit `c21e135`, with `make eco1`, `make eco2`, `make eco3` and that commit's `make signoff`.

## Open items

`signoff/pending` holds a row for each miss, with its figure and cause. The four `bench_*` rows are cases that the testbench cannot force from the ports. The mutant score is 24 of 30 on layout 2's patched RTL and 25 of 30 on the frozen RTL, and no survivor changes a port in any configuration that the interface specification allows. The frozen RTL's row starts with `tool:`, because sign-off runs each mutant proof under a fixed 20 s CPU limit that `patience` does not scale (still so in signoff 1.6d with `patience = 5`). Given more time, sign-off's own proof script shows one survivor equivalent, leaves three undecided, and finds a counterexample to the fifth only where gated clocks tick without their enables (Bench and mutants on the RTL, Proofs with more time). Those proofs were run outside sign-off, and no check of ours stands in for them. The tree builder's buffer distance of 100 um keeps the gate tree's trunk to the root buffer and one buffer per last branch point only while the trunk's path from the root to those branch points stays under 100 um (about 65 um on layout 2's placement); it was tried on layout 2's and release 1.0's placements only (Layout 2, Run 14). The SRAMs have a typical view only, so their timing, power and the drop are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `nlc` |
| `tb/` | self-checking testbench `nlc_tb`, reference of the filter and coefficient bank, SRAM model |
| `model/` | bit-exact Python model of the filter and the estimator, case generator, convergence run |
| `tests/cases/` | estimator cases written by `model/gen_cases.py` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | block settings and Tcl hooks for the ORFS flow, floorplan and flow checks |
| `eco/` | RTL and bench patches of ECO 1, ECO 2 and ECO 3, applied by `make` to a copy of the frozen RTL and bench for layout 2 |
| `scripts/` | the project's own checks, hand-off views and reports |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `doc/` | plan (specification), interface, integration notes, design review, scan chains |
| `runs/` | table of runs, list of releases, recorded figures and a record of each run that decided something |
