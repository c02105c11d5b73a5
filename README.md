# Palencia-NLC

Palencia-NLC is the fiber-link nonlinearity post-compensator of an analog-fronthaul baseband receiver, one instance per fiber port. It takes two 12-bit samples per cycle of the uplink IF band at 1.125 GHz, subtracts a memory polynomial of orders 2 and 3 over TAPS = 3 samples, and hands the corrected stream to the channelizer eight cycles later. The coefficients are learned on the chip: pilot windows are captured to SRAM, an RLS estimator compares them with the known pilot composite, and each new set swaps in at a window boundary. Configuration arrives as AXI4-Stream packets on a 250 MHz fabric clock. The block is one hard macro, `nlc`, hardened flat in ASAP7 on an L-shaped outline with six `fakeram_256x64` SRAMs.

![routed layout](runs/route.png)

**Status: not signed off.** The RTL is frozen (doc/plan.rst, RTL freeze), and ECO 1 (runs/eco1.rst) changes the configuration port on release 1.0's routed database. `make signoff` builds release 1.0's database, makes ECO 1 on it, and judges both whole. Release 1.3 (run 8, runs/release_1_3.rst) gives SIGNOFF OPEN for both: release 1.0's database and ECO 1's each pass every check but the mutant score, which is under its bar and open in `signoff/pending`. The table follows ECO 1's database, the one that the hand-off views are made from; its last line keeps release 1.0's database, ECO 1's frozen start. `runs/signoff.csv` holds the recorded figures that later runs are compared with: run 5's for release 1.0's configuration, and for ECO 1's those of its first `signoff run --record`, on the development build of the script of commit `9623c96` (runs/eco1.rst). Figures come from the RTL at TAPS = 3 with ECO 1's patch, and from the runs named. Run 8 is the `make signoff` of commit `d82a56d` from a fresh clone into an empty build folder, and run 7 that of commit `0a21f28` (release 1.2). Run 5 is that of commit `ddd5724` (release 1.0), and run 3 the first whole sign-off, of commit `f778034` (runs/first_signoff.rst).

| target | required | measured (ECO 1's database) | run |
|---|---|---|---|
| throughput | 2 samples per cycle | 2.0 | bench `test=workload` on ECO 1's RTL, run 8 |
| input-to-output latency | at most 12 cycles | 8 | bench `test=workload` on ECO 1's RTL, run 8 |
| core clock, 1.125 GHz | setup and hold met at SS, TT and FF, 5% OCV | setup WNS +13.5 ps at SS, hold WNS +10.3 ps at FF (+16.4 at SS), TNS 0 in both modes at SS, TT and FF | run 8 |
| port budgets | 355 ps samples, 2.0 ns configuration | met in the slack check; `cfg_in_tready` and `cfg_out_tvalid` now leave one flop each, with 1,819 and 1,806 ps of setup and 126 and 137 ps of hold at SS | run 8 |
| sample port registers (DR9) | within 30 ps of the mean `core_clk` arrival | −28.8 ps at SS (`u_input.s1_data[13]`), +22.1 at TT, +20.8 at FF | run 8, `make clock-report` |
| placed cells | about 50,000 in the statement of work, about 64,000 planned at TAPS = 3 (doc/plan.rst, Size), ceiling 100,000 | 59,515 (57,305 at synthesis of the patched RTL) | run 8 |
| starting utilization of the L | 54% | 53.5% at the floorplan, 53.3% placed (box 179.28 × 179.28 um); ECO 1 keeps release 1.0's floorplan and adds 5.5 um² of cells | run 8, `make utilization` |
| SLVT share | at most 28% of cells | 8.0% (4,786 of 59,515) | run 8, `make slvt-share` |
| idle and partial-load power | 15% and 60% of full load | 12.6% and 51.9% at SS (of 22.28 mW of standard cells at full load); with the SRAMs by access rate, an estimated 41.3, 30.5 and 21.7 mW at full, partial and idle load | run 8, `make power-ratio` with the SRAM access count |
| static IR drop at SS | 3% per rail | 2.05% (12.9 mV) on the worse rail, at 71.5 mW | run 8 |
| DRC and LVS | clean | 0 router markers; the kit's deck finds no violation in the 65 windows it drew; LVS by tracing finds no open or short | run 8 |
| sign-off | SIGNOFF PASS | **not met**: SIGNOFF OPEN for ECO 1's configuration, 29 passed, the mutant score (24 of 30, bar 26) open | run 8 |
| ECO 1's size | goals: at most 216 cells added, 126 removed, none moved, 412 nets rerouted | 144 added, 84 removed, none moved or resized, 294 nets rerouted | run 8, `frozen` and `goals` |
| release 1.0's database, ECO 1's frozen start | as above | SIGNOFF OPEN, 28 passed, the mutant score (25 of 30) open; every figure as in run 5 (setup +13.5 ps at SS, hold +10.2 ps at FF, 59,455 cells, 0 router markers and 0 deck violations) | run 8 |

## Release 1.3

Release 1.3 is commit `d82a56d`, the commit that run 8 built: `make signoff` from a fresh clone into an empty build folder (198.3 minutes, exit code 0), then `make views` and `make view-check` on ECO 1's database of that build (runs/release_1_3.rst). It is **not signed off**: both configurations give SIGNOFF OPEN, release 1.0's with 28 checks passed and ECO 1's with 29, and in each the mutant score is the one open check (25 and 24 of 30, bar 26).

- ECO 1's database is built by the script of commit `9623c96`: its checker passes found 30, 10, 4, 1, 1 and 0 markers, and sign-off's routing, DRC and LVS checks pass on it. Frozen figures against release 1.0's final database: 144 cells added, 84 removed, none moved or resized, 294 nets rerouted, within the goals of 216, 126, 0 and 412.
- ECO 1's configuration has recorded figures in `runs/signoff.csv`, from `signoff run --record` on a development build whose final DEF run 8 repeats; run 8's record check passed against them. Release 1.0's database repeats runs 5 to 7.
- Timing of the changed paths at SS: `cfg_in_tready` setup 1,543.9 to 1,819.1 ps and hold 177.6 to 125.8 ps, `cfg_out_tvalid` setup 1,647.3 to 1,805.5 ps and hold 139.4 to 136.9 ps; the worst slacks in functional mode move by 0.5 ps at most.
- View check on ECO 1's views: LEF and netlist pass; timing passes at SS (276 checks), and fails at TT and FF on 26 of 276, all setup at the sample outputs, 10.62 to 11.43 ps (TT) and 10.64 to 11.34 ps (FF) worse in the model on the safe side (`view_liberty_setup`). Hold agrees within 45 ps at every port at each corner: model minus flat at `cfg_in_tready` +18.7, +14.3 and +11.4 ps and at `cfg_out_tvalid` +17.9, +12.9 and +10.1 ps at SS, TT and FF.

## Release 1.2

Release 1.2 is commit `0a21f28`, the commit that run 7 built: `make signoff` from a fresh clone into an empty build folder (241.6 minutes), then `make views` and `make view-check` on ECO 1's database of that build (runs/release_1_2.rst). It is **not signed off**: release 1.0's configuration gives SIGNOFF OPEN (28 passed, the mutant score open), ECO 1's gives SIGNOFF FAIL: 26 passed; failed: routing, LVS and record; open: mutants. Its ECO script left four router markers, which release 1.3's removes.

- ECO 1 drives `cfg_in_tready` and `cfg_out_tvalid` from one flop each (runs/eco1.rst). Frozen figures against release 1.0's final database: 144 cells added, 84 removed, none moved or resized, 290 nets rerouted, within the goals.
- Timing of the changed paths at SS: `cfg_in_tready` setup 1,543.9 to 1,819.1 ps and hold 177.6 to 125.7 ps, `cfg_out_tvalid` setup 1,647.3 to 1,804.2 ps and hold 139.4 to 137.9 ps; the worst slacks in functional mode move by 0.5 ps at most.
- The views from ECO 1's database agree with the flat block at every port on hold, within the check's 45 ps at SS, TT and FF (release 1.0's models missed it by up to 201 ps at `cfg_in_tready`). Setup at the 26 sample outputs at TT and FF is still over the check's 10 ps, on the safe side, for a cause that the models cannot carry (`view_liberty_setup`).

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

It runs the model's own checks, `signoff run signoff/nlc.toml --only lock,design,bench,coverage,mutants`, the design and bench checks of ECO 1's patched RTL and bench (`signoff/nlc_eco1.toml`), the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, and the floorplan and scan targets), and `signoff run --early` on the placed database. A CI run on a clean clone took 19 minutes (commit `9623c96`, beside other runs).

The whole build and sign-off:

    make signoff

It runs the flow stages (`make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, each redone only when the content of its inputs changes), which build release 1.0's database, then ECO 1 on it (`make eco1_source`, `eco1_synth`, `eco1`), then `signoff run signoff/nlc.toml` and `make own-checks` on release 1.0's database and `signoff run signoff/nlc_eco1.toml` and the own checks on ECO 1's, and fails if any of them does. From a fresh clone with eight threads it took 198.3 minutes in all (run 8): 118.7 to release 1.0's GDS, of which 98.7 are detailed routing, 27.9 for ECO 1, and 51.7 for sign-off and the own checks of both databases. `make eco` works on the routed database and needs no new wiring: it swaps logic cells on paths within 5 ps of a setup miss to SLVT, and gives paths within 10 ps of a hold miss one cell one flavor slower, where that cell keeps 40 ps of setup. `make signoff-eco1` makes and judges ECO 1 alone. `make timing STAGE=place` writes a timing report of any stage, and `make picture STAGE=final` a picture of the layout (`PICTURE_BOX` draws a window).

The model's convergence run is `python3 model/converge.py`. On 20 windows of 2,048 samples with a planted distortion it lowers the error of the corrected output from −37.4 dBFS to −70.8 dBFS (TAPS = 3).

## ECO 1

ECO 1 drives `cfg_in_tready` and `cfg_out_tvalid` from one flop each, so that a chip's Liberty-based timing sees one clock-to-output path at each (runs/eco1.rst). The released RTL, bench and scripts stay as they are, and the flow stages still build release 1.0's database. The RTL and bench changes are `eco/eco1/rtl.patch` and `eco/eco1/tb.patch`, which `make eco1_source` applies to a copy in `build/eco1`. `make eco1` synthesizes the copy, finds the changed endpoints by comparing the two synthesized netlists by value, copies their cones into release 1.0's routed database, sweeps the dead gates and places the new cells with every other cell held. It routes only the changed nets, holding every other net as fixed wiring, and then runs the router's own checker in a fresh session up to ten times, moving ECO nets off held wires where it finds a marker. The interface specification gives the port's new cycle behaviour, and the design review the cases worked through it (one fault, in the plan's reset length, fixed). `signoff/nlc_eco1.toml` judges the result with the locked limits, a `[frozen]` table from release 1.0's final database (`signoff/nlc_eco1_frozen.toml`, written by `flow/lib/eco_frozen.py`) and goals on cells added, removed and moved and nets rerouted.

Where it stands (runs/eco1.rst, runs/release_1_3.rst): release 1.3 (run 8) built ECO 1 with the script of commit `9623c96`, which keeps each checker pass's obstructions for the later passes and routes both nets of a short again. Its checker found 30, 10, 4, 1, 1 and 0 markers, and sign-off of ECO 1's configuration gives SIGNOFF OPEN: 29 passed, the mutant score open. Frozen figures: 144 cells added, 84 removed, none moved or resized, 294 nets rerouted (goals 216, 126, 0 and 412); setup WNS +13.5 ps at SS and hold WNS +10.3 ps at FF, as in release 1.0. Release 1.2 (run 7) had built the earlier script, whose passes took each obstruction away again, and kept four markers (runs/release_1_2.rst). The mutant score on the patched RTL is 24 of 30 (bar 26); the new survivors, in the ready flop's look-ahead and the hold flop, show only with fabric resets far shorter than the 64 ns minimum (`nlc_eco1:mutants:all`).

## Own checks

`scripts/` holds the project's own checks for what `signoff` does not measure, run by `make own-checks` (or one at a time: `slvt-share`, `utilization`, `power-ratio`, `scan-flush`, `scan-order`, `reset-x`, `clock-report`). Each was seen to fail once on a bad copy of its input; `clock-report` fails on run 3's database, where a sample port register sits 38.7 ps from the mean, and on run 5's with its insertion bound set to 330 ps. At SS it also holds the mean `core_clk` insertion delay to 355 ps and the global skew to 90 ps, as the plan derives them (Clock tree); run 5 gives 342.3 and 86.4 ps. `make scan-order` writes the order, clock and polarity of every scan flop from the final netlist, for pattern generation (doc/scan_chains.tsv for run 5). All of them pass on run 5's final database: SLVT share 8.0%, starting utilization of the L 53.5%, the scan flush through all 7,711 flops on 16 chains (342 to 492 flops each), no unknown control output after reset, and the sample port registers within 30 ps of the mean at every corner (−28.7, +22.0 and +20.7 ps at SS, TT and FF). `make power-ratio` also writes each test's total power at SS and TT to `build/own/power/power.tsv`, with each SRAM's accesses per cycle. On run 5's released database, at full load and SS, the block draws an estimated 71.2 mW, of which 48.9 mW is the six SRAMs with 5 mW each added to their typical Liberty figure. Idle draws an estimated 51.7 mW and partial load 60.5 mW. With the 5 mW scaled by each SRAM's access rate in the bench (at most 0.0058 accesses a cycle at full load, none in idle), the estimates are 41.3 mW at full load, 30.5 mW at partial load and 21.7 mW in idle (Power by mode).

In runs 7 and 8 every own check passes on both release 1.0's and ECO 1's final databases (runs/release_1_2.rst, runs/release_1_3.rst); on ECO 1's, the scan flush runs through 7,714 flops (chain 15 holds 345) and doc/scan_chains.tsv is written from its netlist.

Two reports explain the layout rather than judge it. `make hold-classes` counts the hold buffers by the endpoint that needed them and by the mode and corner that asked (run 3: 5,727, of them 4,896 between scan neighbours; runs/closure.rst), and `scripts/cell_kinds.tcl` counts the cells by the step that made them.

## Hand-off views

`make views` writes the macro's views from ECO 1's final database (`VIEW_DB` names another) into `build/views`: the GDS (the SRAMs as the kit's abstract), a LEF abstract of the L with an `OVERLAP` polygon, Liberty models and SPEF at SS, TT and FF, each corner in a session of its own, the netlist with and without physical-only cells, and stand-alone SDC for each mode and corner. `make view-check` reads them back against the floorplan and final databases. The integration notes (doc/integration.rst) tell the chip team how to place the four instances. On run 8's build `make views` took 6.3 minutes beside the sign-off runs, and `make view-check` 2.3, with run 7's figures. The LEF check passed on 159 pins and the netlist check on 59,521 instances (144,494 with physical-only cells). The timing comparison passed at SS; at TT and FF it failed only on setup at the 26 sample outputs, 10.6 to 11.4 ps worse in the model, on the safe side (`view_liberty_setup`). Hold agrees with the flat block at every port within 45 ps at all three corners: at `cfg_in_tready` and `cfg_out_tvalid` the model reads +18.7 and +17.9 ps at SS, +14.3 and +12.9 at TT and +11.4 and +10.1 at FF, where release 1.0's models read up to +201.4 ps.

## Open items

`signoff/pending` lists what is not met, a row each. The bench rows name cases that the bench cannot force from the ports. The mutant score is 25 of 30 over all modules (83.3%, bar 85%) on the frozen RTL and 24 of 30 on ECO 1's patched RTL, and none of the survivors changes a port in any configuration that the interface specification allows (runs/function_checks.rst, runs/eco1.rst). The frozen RTL's row is marked as a fault of the command: each mutant proof runs under a fixed 20 s CPU limit that `patience` does not scale, and given 241 s sign-off's own proof script shows mutant 20 equivalent. Mutants 4, 19 and 22 stay undecided after 306 to 1,348 s, and mutant 11's counterexample needs gated clocks that tick without their enables. `patience` is therefore left at 1, and adds nothing to CI or to `make signoff`. The proofs were run by hand, outside sign-off, and no check of ours stands in for them. The Liberty models read setup at the sample outputs at TT and FF slightly worse than the flat block (`view_liberty_setup`). The SRAMs have a typical view only, so their timing, power and the drop are estimates.
