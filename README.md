# Palencia-NLC

Palencia-NLC is the fiber-link nonlinearity post-compensator of an analog-fronthaul baseband receiver, one instance per fiber port. It takes two 12-bit samples per cycle of the uplink IF band at 1.125 GHz, subtracts a memory polynomial of orders 2 and 3 over TAPS = 3 samples, and hands the corrected stream to the channelizer eight cycles later. The coefficients are learned on the chip: pilot windows are captured to SRAM, an RLS estimator compares them with the known pilot composite, and each new set swaps in at a window boundary. Configuration arrives as AXI4-Stream packets on a 250 MHz fabric clock. The block is one hard macro, `nlc`, hardened flat in ASAP7 on an L-shaped outline with six `fakeram_256x64` SRAMs.

![routed layout](runs/route.png)

**Status: not signed off.** The RTL is frozen (doc/plan.rst, RTL freeze), and the design is built to GDS and judged whole by `make signoff`. Every sign-off check of runs 5 and 6 passes except the mutant score (25 of 30 over all modules, bar 26), which stands open in `signoff/pending` with the other open items, so the block is SIGNOFF OPEN and not signed off. `runs/signoff.csv` holds run 5's recorded figures, which later runs are compared with; run 6 (release 1.1) matches every one of them. Figures come from the RTL at TAPS = 3 and from the runs named. Run 5 is the `make signoff` of commit `ddd5724` from a fresh clone into an empty build folder, followed by `signoff run --record` on that build (runs/closure.rst). Run 3 is the first whole sign-off, of commit `f778034` (runs/first_signoff.rst).

| target | required | measured | run |
|---|---|---|---|
| throughput | 2 samples per cycle | 2.0 | bench `test=workload` |
| input-to-output latency | at most 12 cycles | 8 | bench `test=workload` |
| core clock, 1.125 GHz | setup and hold met at SS, TT and FF, 5% OCV | setup WNS +13.5 ps at SS, hold WNS +10.2 ps at FF (+16.2 at SS), TNS 0 in both modes at SS, TT and FF; 10 cells to SLVT and 23 one flavor slower by the ECO | run 5 |
| port budgets | 355 ps samples, 2.0 ns configuration | met in the slack check | run 5 |
| sample port registers (DR9) | within 30 ps of the mean `core_clk` arrival | −28.7 ps at SS (`u_input.s1_data[13]`), +22.0 at TT, +20.7 at FF | run 5, `make clock-report` |
| placed cells | about 50,000 in the statement of work, about 64,000 planned at TAPS = 3 (doc/plan.rst, Size), ceiling 100,000 | 59,455 (57,278 at synthesis) | run 5 |
| starting utilization of the L | 54% | 53.5% at the floorplan, 53.3% placed (box 179.28 × 179.28 um, die_area_um2 32,141.3) | run 5, `make utilization` |
| SLVT share | at most 28% of cells | 8.0% (4,765 of 59,455) | run 5, `make slvt-share` |
| idle and partial-load power | 15% and 60% of full load | 12.6% and 51.9% at SS (of 22.28 mW of standard cells at full load) | run 5's released database, `make power-ratio` with the SRAM access count |
| static IR drop at SS | 3% per rail | 1.93% (12.1 mV) on VDD, 2.05% (12.9 mV) on VSS, at 71.5 mW | run 5 |
| DRC and LVS | clean | 0 router and 0 DRC deck violations; LVS by tracing the GDS to the cells' pins, with no open or short (ASAP7 has no LVS deck) | run 5 |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN after `--record`: every check passes except the mutant score, 6 have nothing to judge | run 5 with `--record` |

## Release 1.1

Release 1.1 is commit `845ca18`, the commit that run 6 built: `make signoff` from a fresh clone into an empty build folder (143.5 minutes, 117 to the GDS), then `make views` and `make view-check` on that build (runs/release_1_1.rst). It is **not signed off**: sign-off gives SIGNOFF OPEN, 28 passed, with the mutant score as the one open check, and `make signoff` exits with 0. `signoff run --record` was not needed, since the record check passed. The layout is release 1.0's: no stage of the flow changed, and run 6 repeats run 5's figures. What 1.1 adds:

- The mutant survivors through sign-off's own proof with more time than the command gives: mutant 20 equivalent in 241 s, mutants 4, 19 and 22 undecided after 306 to 1,348 s, mutant 11 a counterexample only in the proof's model. `patience` does not reach the proofs' fixed CPU limit, so it stays at 1 and adds nothing to CI or to `make signoff`, and the row in `signoff/pending` is marked as a fault of the command (runs/function_checks.rst, Proofs with more time).
- SRAM power by access rate: at SS an estimated 41.3, 30.5 and 21.7 mW at full, partial and idle load, against 71.2, 60.5 and 51.7 mW with 5 mW on every SRAM (runs/power.rst).
- The order and polarity of every scan chain, written by `make scan-order` from the final netlist (doc/scan_chains.rst and .tsv).
- The `core_clk` insertion target derived in the plan (355 ps at SS, run 6 342.3 ps) and checked by `make clock-report`.

`make view-check` on run 6's views gives the same result as on release 1.0's: LEF and netlist pass, and the Liberty models' timing fails at the two configuration outputs (hold) and at the sample outputs at TT and FF (setup), which ECO 1 addresses. Still open are the items of release 1.0 below.

## Release 1.0

Release 1.0 is commit `ddd5724`, the commit that run 5 built: `make signoff` from a fresh clone into an empty build folder (134 minutes), `signoff run --record` on that build, and `make views` and `make view-check` on it (runs/release_1_0.rst). It is **not signed off**: sign-off gives SIGNOFF OPEN, with every check passing except the mutant score. What the release holds:

- Checks that pass in run 5's sign-off: timing in both modes at SS, TT and FF with 5% OCV, port budgets, slew, capacitance and fanout, placement, routing, DRC with the kit's deck and LVS by tracing, the power grid and static drop, equivalence, crossings, the bench on RTL and both netlists, and coverage.
- The project's own checks on run 5's final database: SLVT share, utilization, idle and partial-load power, the scan flush through all 16 chains, the four-state reset check and DR9 on the sample port registers, all passing.
- The hand-off views of `make views` and the integration notes (doc/integration.rst).

Still open, each with its figure and cause:

- The mutant score, 25 of 30 over all modules (83.3%, bar 85%), a missed target. None of the five survivors changes a port in any configuration. With more time than sign-off gives its proofs, mutant 20 is proved equivalent (241 s), mutants 4, 19 and 22 stay undecided (306 to 1,348 s), and mutant 11 has a counterexample only in the proof's model, where gated clocks tick freely (runs/function_checks.rst, Proofs with more time).
- The five `bench_*` rows of `signoff/pending`, cases that the ports cannot force.
- `make view-check` fails on the Liberty models: hold at `cfg_in_tready` and `cfg_out_tvalid` reads up to 201 ps better in the model than in the flat block at SS, because `write_timing_model` keeps one late clock-to-output table, and setup at the sample outputs reads 10.6 to 11.4 ps worse at TT and FF, over the check's 10 ps tolerance. The LEF and netlist checks pass.
- The SRAMs have a typical view only, so their timing, power and the drop are estimates.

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
| `eco/` | RTL and bench patches of each ECO, applied by `make` to a copy |

## Building and testing

The project needs the machine's tools: `signoff` (the sign-off command), Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout and Python 3. `build/` is made by the flow and is not committed.

The test command, which CI runs:

    make ci

It runs the model's own checks, `signoff run signoff/nlc.toml --only lock,design,bench,coverage,mutants`, the design and bench checks of ECO 1's patched RTL and bench (`signoff/nlc_eco1.toml`), the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, and the floorplan and scan targets), and `signoff run --early` on the placed database. A CI run on a clean clone took 17 minutes (commit `881d92d`).

The whole build and sign-off:

    make signoff

It runs the flow stages (`make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, each redone only when the content of its inputs changes), then `signoff run signoff/nlc.toml` and `make own-checks`, and fails if either does. From a fresh clone with eight threads it took 134 minutes in all (run 5), of which about 112 build the GDS and 90 are detailed routing. `make eco` works on the routed database and needs no new wiring: it swaps logic cells on paths within 5 ps of a setup miss to SLVT, and gives paths within 10 ps of a hold miss one cell one flavor slower, where that cell keeps 40 ps of setup. `make timing STAGE=place` writes a timing report of any stage, and `make picture STAGE=final` a picture of the layout.

The model's convergence run is `python3 model/converge.py`. On 20 windows of 2,048 samples with a planted distortion it lowers the error of the corrected output from −37.4 dBFS to −70.8 dBFS (TAPS = 3).

## ECO 1 (in progress)

ECO 1 drives `cfg_in_tready` and `cfg_out_tvalid` from one flop each, so that a chip's Liberty-based timing sees one clock-to-output path at each (runs/eco1.rst). The released RTL, bench and scripts stay as they are, and `make` still builds release 1.0's database. The RTL and bench changes are `eco/eco1/rtl.patch` and `eco/eco1/tb.patch`, which `make eco1_source` applies to a copy in `build/eco1`. `make eco1` synthesizes the copy, finds the changed endpoints by comparing the two synthesized netlists by value, copies their cones into release 1.0's routed database, sweeps the dead gates and places the new cells with every other cell held. The interface specification gives the port's new cycle behaviour, and the design review the cases worked through it (one fault, in the plan's reset length, fixed).

Where it stands (runs/eco1.rst): `make eco1` builds the ECO's final database and GDS in 15 minutes on four threads. It routes only the changed nets and those that pass over a new cell (493 in all), holding the rest as fixed wiring. On that database sign-off's equivalence, RTL, bench on both netlists, crossings, frozen (144 cells added, 84 removed, none moved), timing (setup +13.6 ps at SS, hold +4.1 ps at FF), LVS, power and drop checks pass, and so do the project's own checks. It is not clean yet: the router kept no corner-to-corner spacing to the held wires (24 DRC markers, 46 router rule pairs), the goal on rerouted nets is missed (493, at most 412), and the ECO configuration has no record yet, so `signoff run signoff/nlc_eco1.toml` gives SIGNOFF FAIL. The mutant score on the patched RTL is 24 of 30 (bar 26); the one new survivor, in the ready flop's look-ahead, shows only with fabric resets far shorter than the 64 ns minimum (`nlc_eco1:mutants:all`). `make signoff` therefore still builds and judges release 1.0's database only, and `make signoff-eco1` judges the ECO's. The ECO's views already agree with the flat block at `cfg_in_tready` and `cfg_out_tvalid` at every corner (hold within 19 ps, was up to 201 ps), and their SS check passes whole.

The cause of the views' setup miss at the sample outputs is found: `write_timing_model` characterizes each clock-to-output arc with the SDC's 5 fF already on the port, which the integrator's SDC adds again. Writing the models without it brings TT and FF within the tolerance but leaves the configuration outputs 11 to 14 ps optimistic at SS, so the views are unchanged (runs/eco1.rst, Views).

## Own checks

`scripts/` holds the project's own checks for what `signoff` does not measure, run by `make own-checks` (or one at a time: `slvt-share`, `utilization`, `power-ratio`, `scan-flush`, `scan-order`, `reset-x`, `clock-report`). Each was seen to fail once on a bad copy of its input; `clock-report` fails on run 3's database, where a sample port register sits 38.7 ps from the mean, and on run 5's with its insertion bound set to 330 ps. At SS it also holds the mean `core_clk` insertion delay to 355 ps and the global skew to 90 ps, as the plan derives them (Clock tree); run 5 gives 342.3 and 86.4 ps. `make scan-order` writes the order, clock and polarity of every scan flop from the final netlist, for pattern generation (doc/scan_chains.tsv for run 5). All of them pass on run 5's final database: SLVT share 8.0%, starting utilization of the L 53.5%, the scan flush through all 7,711 flops on 16 chains (342 to 492 flops each), no unknown control output after reset, and the sample port registers within 30 ps of the mean at every corner (−28.7, +22.0 and +20.7 ps at SS, TT and FF). `make power-ratio` also writes each test's total power at SS and TT to `build/own/power/power.tsv`, with each SRAM's accesses per cycle. On run 5's released database, at full load and SS, the block draws an estimated 71.2 mW, of which 48.9 mW is the six SRAMs with 5 mW each added to their typical Liberty figure. Idle draws an estimated 51.7 mW and partial load 60.5 mW. With the 5 mW scaled by each SRAM's access rate in the bench (at most 0.0058 accesses a cycle at full load, none in idle), the estimates are 41.3 mW at full load, 30.5 mW at partial load and 21.7 mW in idle (Power by mode).

Two reports explain the layout rather than judge it. `make hold-classes` counts the hold buffers by the endpoint that needed them and by the mode and corner that asked (run 3: 5,727, of them 4,896 between scan neighbours; runs/closure.rst), and `scripts/cell_kinds.tcl` counts the cells by the step that made them.

## Hand-off views

`make views` writes the macro's views from the final database into `build/views`: the GDS (the SRAMs as the kit's abstract), a LEF abstract of the L with an `OVERLAP` polygon, Liberty models and SPEF at SS, TT and FF, the netlist with and without physical-only cells, and stand-alone SDC for each mode and corner. `make view-check` reads them back against the floorplan and final databases. The integration notes (doc/integration.rst) tell the chip team how to place the four instances. On run 5's database `make views` took 6 minutes. The LEF check passed on 159 pins and the netlist check on 59,461 instances (144,454 with physical-only cells). The timing check failed as the Release 1.0 section says.

## Open items

`signoff/pending` lists what is not met, a row each. The bench rows name cases that the bench cannot force from the ports. The mutant score is 25 of 30 over all modules (83.3%, bar 85%), and none of the five survivors changes a port in any configuration, as a sweep of the bench and of every term set showed (runs/function_checks.rst). Its row is marked as a fault of the command: each mutant proof runs under a fixed 20 s CPU limit that `patience` does not scale, and given 241 s sign-off's own proof script shows mutant 20 equivalent. Mutants 4, 19 and 22 stay undecided after 306 to 1,348 s, and mutant 11's counterexample needs gated clocks that tick without their enables. `patience` is therefore left at 1, and adds nothing to CI or to `make signoff`. The proofs were run by hand, outside sign-off, and no check of ours stands in for them. The Liberty models overstate hold at two outputs, so the top must take hold at those ports from the boundary SDC (runs/views.rst). `make view-check`'s timing comparison fails on run 5's views (see Release 1.0).
