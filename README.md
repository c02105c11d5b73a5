# Palencia-NLC

Palencia-NLC is the fiber-link nonlinearity post-compensator of an analog-fronthaul baseband receiver, one instance per fiber port. It takes two 12-bit samples per cycle of the uplink IF band at 1.125 GHz, subtracts a memory polynomial of orders 2 and 3 over TAPS = 3 samples, and hands the corrected stream to the channelizer eight cycles later. The coefficients are learned on the chip: pilot windows are captured to SRAM, an RLS estimator compares them with the known pilot composite, and each new set swaps in at a window boundary. Configuration arrives as AXI4-Stream packets on a 250 MHz fabric clock. The block is one hard macro, `nlc`, hardened flat in ASAP7 on an L-shaped outline with six `fakeram_256x64` SRAMs.

![layout of ECO 1's final database, run 8](runs/layout.png)

**Status: not signed off.** Release 1.3 is commit `d82a56d`, which run 8 built with `make signoff` from a fresh clone into an empty build folder. SIGNOFF PASS was not reached. Both configurations give SIGNOFF OPEN. Release 1.0's database passes 28 checks and ECO 1's passes 29, and in each the mutant score is the one open check (25 and 24 of 30 caught, bar 85%). ECO 1's database is the hand-off database, and the picture and the table are run 8's on it, at TAPS = 3 with ECO 1's patch. Releases (in runs/) lists every release with its commit, run and verdict. ECO 2 (SRAM clock gates and leakage recovery on ECO 1's database, `signoff/nlc_eco2.toml`) is built by `make` and has been judged on development builds only (runs/eco2.rst). ECO 3 (a request behind a deferred `SWAP_NOW` waits for its swap, on ECO 2's database, `signoff/nlc_eco3.toml`) passes the bench on its patched RTL. Run 10, `make signoff` from a fresh clone of commit `a1d0cab` on the build folder of run 9, built ECO 3's database and judged all four: release 1.0's, ECO 1's and ECO 2's give SIGNOFF OPEN (28, 29 and 29 passed, mutants open), and ECO 3's gives SIGNOFF FAIL. Its patch missed endpoints that the parser's new hold changes only on rare inputs, so its database fails the equivalence, RTL and gate-level checks, and it also has five router markers and misses setup by 13.7 ps at SS (runs/eco3.rst). The ECO stage now proves its patch with ABC, which copies 1,319 gates where the random words gave 293, and acts on every router marker between two nets; a build with those changes did not converge in routing, since 1,337 new cells among the held wires of the parser's region leave hundreds of markers, and was stopped, so ECO 3 has no database that passes, and `make signoff` fails until it has. Neither ECO is part of a release, and release 1.3's database still has the `SWAP_NOW` fault that ECO 3 mends.

| target | required | measured (ECO 1's database) | run |
|---|---|---|---|
| throughput | 2 samples per cycle | 2.0 | bench `test=workload` on ECO 1's RTL, run 8 |
| input-to-output latency | at most 12 cycles | 8 | bench `test=workload` on ECO 1's RTL, run 8 |
| core clock, 1.125 GHz | setup and hold met at SS, TT and FF, 5% OCV | setup WNS +13.5 ps at SS, hold WNS +10.3 ps at FF (+16.4 at SS), TNS 0 in both modes at SS, TT and FF | run 8 |
| port budgets | 355 ps samples, 2.0 ns configuration | met in the slack check; `cfg_in_tready` and `cfg_out_tvalid` leave one flop each, with 1,819 and 1,806 ps of setup and 126 and 137 ps of hold at SS | run 8 |
| sample port registers (DR9) | within 30 ps of the mean `core_clk` arrival | −28.8 ps at SS (`u_input.s1_data[13]`), +22.1 at TT, +20.8 at FF | run 8, `make clock-report` |
| placed cells | about 50,000 in the statement of work, about 64,000 planned at TAPS = 3 (plan, Size), ceiling 100,000 | 59,515 (57,305 at synthesis of the patched RTL) | run 8 |
| starting utilization of the L | 54% | 53.5% at the floorplan, 53.3% placed (box 179.28 × 179.28 um); ECO 1 keeps release 1.0's floorplan and adds 5.5 um² of cells | run 8, `make utilization` |
| SLVT share | at most 28% of cells | 8.0% (4,786 of 59,515) | run 8, `make slvt-share` |
| idle and partial-load power | 15% and 60% of full load | 12.6% and 51.9% at SS (of 22.28 mW of standard cells at full load); with the SRAMs by access rate, an estimated 41.3, 30.5 and 21.7 mW at full, partial and idle load | run 8, `make power-ratio` with the SRAM access count |
| static IR drop at SS | 3% per rail | 2.05% (12.9 mV) on the worse rail, at 71.5 mW | run 8 |
| DRC and LVS | clean | 0 router markers; the kit's deck finds no violation in the 65 windows it drew; LVS by tracing finds no open or short | run 8 |
| ECO 1's size | goals: at most 216 cells added, 126 removed, none moved, 412 nets rerouted | 144 added, 84 removed, none moved or resized, 294 nets rerouted | run 8, `frozen` and `goals` |
| sign-off | SIGNOFF PASS | **not met**: SIGNOFF OPEN, 29 passed, the mutant score (24 of 30, bar 26) open | run 8 |

## Building and testing

The project needs the machine's tools: `signoff` (the sign-off command), Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout and Python 3. `build/` is made by the flow and is not committed.

The test command, which CI runs:

    make ci

It runs the model's own checks, `signoff run signoff/nlc.toml --only lock,design,bench,coverage,mutants`, the design and bench checks of ECO 3's patched RTL and bench (`signoff/nlc_eco3.toml`, which carries ECO 1's and ECO 2's patches too), the flow through global placement, and `signoff run --early` on the placed database. The flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro, an unconnected supply or a miss of the floorplan and scan targets. A CI run on a clean clone took 15 minutes (commit `9cc215f`, beside a build of ECO 3).

The whole build and sign-off:

    make signoff

It builds release 1.0's database through the flow stages (each redone only when the content of its inputs changes), makes ECO 1 on it, ECO 2 on ECO 1's and ECO 3 on ECO 2's, and runs `signoff run` and the project's own checks (`make own-checks`) on all four final databases, and it fails if any of them fails. The ECOs are made one after another in the background, and each database is judged as soon as it stands and the signoff run before it has ended, one signoff run at a time (three side by side ran out of memory), each with its log in `build/signoff-logs`. In run 8, before ECO 2 and ECO 3 were added, it took 198.3 minutes from a fresh clone with eight threads, 118.7 of them to release 1.0's GDS and 27.9 for ECO 1. Run 10 took 103 minutes on a build folder that held release 1.0's, ECO 1's and ECO 2's databases, 70 of them for ECO 3 beside the first signoff runs. From an empty build folder it would need about 162, 38 and 32 minutes more for those three databases (run 9's times), about 5.7 hours in all. Only SIGNOFF PASS is signed off. SIGNOFF OPEN means that every failed check is listed in `signoff/pending`.

The own checks in `scripts/` measure what `signoff` does not, and each was seen to fail once on a bad copy of its input. `make signoff-eco1`, `make signoff-eco2` and `make signoff-eco3` make and judge one ECO alone. `make views` writes the hand-off views from ECO 3's final database into `build/views` (`VIEW_DB` names another; release 1.3's were made from ECO 1's), with a setup model and a hold model for each corner (`read_liberty -max` and `-min`), and `make view-check` reads them back against the floorplan and final databases.

## Open items

`signoff/pending` holds a row for each miss, with its figure and cause. The four `bench_*` rows are cases that the testbench cannot force from the ports. The mutant score is 25 of 30 on the frozen RTL and 24 of 30 on ECO 1's, ECO 2's and ECO 3's patched RTL, and no survivor changes a port in any configuration that the interface specification allows. The frozen RTL's row starts with `tool:`, because sign-off runs each mutant proof under a fixed 20 s CPU limit that `patience` does not scale, so `patience` is left at 1. Given more time, sign-off's own proof script shows one survivor equivalent, leaves three undecided, and finds a counterexample to the fifth only where gated clocks tick without their enables (Bench and mutants on the RTL, Proofs with more time). Those proofs were run outside sign-off, and no check of ours stands in for them. The Liberty models read setup at the 26 sample outputs at TT and FF 10.6 to 11.4 ps worse than the flat block, over the view check's 10 ps (`view_liberty_setup`). The SRAMs have a typical view only, so their timing, power and the drop are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `nlc` |
| `tb/` | self-checking testbench `nlc_tb`, reference of the filter and coefficient bank, SRAM model |
| `model/` | bit-exact Python model of the filter and the estimator, case generator, convergence run |
| `tests/cases/` | estimator cases written by `model/gen_cases.py` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | block settings and Tcl hooks for the ORFS flow, floorplan and flow checks |
| `eco/` | RTL and bench patches of each ECO, applied by `make` to a copy |
| `scripts/` | the project's own checks, hand-off views and reports |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `doc/` | plan (specification), interface, integration notes, design review, scan chains |
| `runs/` | table of runs, list of releases, recorded figures and a record of each run that decided something |
