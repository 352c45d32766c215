# issue_scheduler

`issue_scheduler` is the integer issue scheduler of a wide out-of-order core. It takes up to four renamed micro-ops per cycle from rename, fuses an inserted select with its producer, holds the micro-ops in six issue banks of six entries (one bank per issue port) and grants the oldest ready entry of each bank every cycle, reading its 138-bit payload from the bank's three payload macros. The power team's droop and thermal sensor sits inside it, and the L2-to-fetch fill bus passes through it. It is one flat ASAP7 block with 18 `fakeregfile_32x46` macros, timed at 900 MHz at SS, 0.63 V, 100 C.

The sources in this tree are release 1.1's function with two changes: bank 3 applies its multiply hold after the age compare, so that a held ALU entry is never passed by a stream of younger multiplies, and the payload macro's setup and hold checks take the 10% derate of its typical-only view. The flow is release 1.2's power and area recovery (`doc/plan.rst`, section Power and area recovery). Run 23 built these sources from an empty build folder, and `signoff run` on it ends on SIGNOFF OPEN: every check passes except two goals, the dispatch-to-issue latency (6 cycles against 5) and the power goal of the recovery (76.63 mW against 76.0 mW), which stand in `signoff/pending`. The tree is therefore **not signed off**. The last signed-off release is 1.1 (run 15).

![Routed block](runs/routed.png)

The picture shows run 23's routed block, made by the commands of `make picture-routed` on its final database, with every cell coloured by its unit, the 18 payload macros and the sensor outlined, the signal wires faint underneath and the power grid left out. The placed block of release 1.0 (run 13) is in `runs/placed.png` (`make picture`). Synthesis flattens the block, so a cell's unit is taken from its register or net name where it has one, and otherwise from the units of the cells it shares nets with. Cells that serve several units equally are grey.

## Targets and results

Run 23 is `make gds views THREADS=10` on a fresh clone of commit 3e1d5f6 with an empty build folder, followed on the same build by `make signoff THREADS=12 SIGNOFF_ARGS=--record` at commit d3e03f9 and `make signoff THREADS=12` at commit 73dbebf. After 3e1d5f6 these commits change only the bench, the model, the documents and `signoff/pending`, and no RTL, constraint or flow file, so only sign-off ran again. The first sign-off run failed only on two rows of `signoff/pending` under which nothing failed any more, and the second, with those rows removed, ends on SIGNOFF OPEN with 28 checks passing. Every project check of `make signoff` passed in both. The figures below are run 23's (`runs/11_bank3_hold.rst`).

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock at SS, 5% OCV, 33 ps uncertainty | 1.111 ns | WNS +5.1 ps (registered flags result to a payload macro's read enable), TNS 0; met in `shift` and on `ring_clk` | sign-off slack |
| Hold at FF, 8 ps uncertainty | no negative slack | +6.5 ps in `func` and `shift` (a dispatch input into the dispatch buffer) | sign-off slack |
| Slew, capacitance | Liberty limits | met; worst slew 313.3 ps at SS against 320 ps, worst load 16.4 fF against 20 fF | sign-off electrical |
| Clock slew at TT | at most 60 ps | 42.4 ps (worst register clock pin); port register skew 33.2 ps at SS against 55.6 ps | sign-off clocks |
| Size | about 50,000 cells | 48,857 synthesized, 56,204 routed (57,821 with taps) | sign-off size, `scripts/check_slvt.py` |
| Sustained dispatch | 4.0 micro-ops per cycle | 4.000 | bench run workload, RTL and both netlists |
| Peak issue | 6 micro-ops per cycle | 6 | bench run workload |
| Dispatch to issue, ready on arrival | at most 5 cycles | **missed**: 6 for an ALU micro-op on bank 3 after multiply grants in t and t+1, 5 after one in t, 4 on every other bank; listed in `signoff/pending` | bench run latency |
| Bank 3's hold | a held oldest ALU entry waits at most two cycles | 2 cycles behind streams of 8, 16, 32 and 64 multiplies | bench run latency |
| Throttle after a droop warning | at most 3 cycles | 2 in the bench and in gate simulation of both netlists; paths from the warning +112.0 ps setup at SS, +172.8 ps hold at FF | bench run droop, `scripts/throttle_timing.py` |
| SLVT share | at most 28% of cells | 755 cells (1.34%) | `scripts/check_slvt.py` |
| Starting utilization | 48% | 47.98% at the start of placement, 54.6% routed | `scripts/check_floorplan.py`, `scripts/report_clock.py` |
| Outline | 1.6:1, long edges north and south, at most 19,100 um2 | 1.600, 172.8 x 108.0 um, 18,662 um2 | `scripts/check_floorplan.py`, sign-off goals |
| Sensor position | within 20 um of the matrices' centre, 2 um halo, no signal below M5 | 13.55 um, halo empty, no wire or via on M1 to M4 over it | `scripts/check_sensor.py` |
| Static IR drop | 3% per rail | VDD 1.22% (8.54 mV), VSS 1.14% (7.98 mV) | sign-off ir, `runs/drop_map.png` |
| IR drop at the sensor's pins | 1% (7 mV), VDD drop plus VSS rise | 0.641 mV (0.09%) | `scripts/check_ir_sensor.py` |
| Power | 2 mW a macro, 0.4 mW sensor | 76.63 mW at TT on the workload; 53.87 mW of it in the payload macros (kit view) and 0.4 mW in the sensor | sign-off power, `scripts/power_breakdown.py` |
| Routing | M1 to M7, M8 and M9 power only | M2 to M7, 0 router violations, overflow 0 on the global route | sign-off routing |
| DRC and LVS | no error beyond a stock block's | DRC pass (deck on 40 of 198 windows; 24,024 markers only in 15 rules that stock blocks break too); LVS pass by tracing, the kit has no LVS deck | sign-off drc, lvs |
| Scan | 15 core chains and 1 ring chain, shift through every chain | 16 chains, 6,506 scan flops, every pattern passes on the final netlist | `scripts/scan_shift.py` |
| Unknowns after reset | no control output unknown | none on the RTL and the final netlist | `scripts/reset_x.py` |
| Coverage | 90% of lines and branches | 100% lines, 99.3% branches; mutants 96.7%, 100% in control | sign-off coverage, in CI |
| Register ring at any clock ratio | every access and each reset alone as the interface states | top bench run `ring_slow` at `core_clk` 23 ns passes; the ring unit bench at 1.111 to 100 ns runs in CI | sign-off bench, `tests/unit/run.sh` |
| Hand-off views | read back at a test level | abstract placed and 16 of 16 sampled pins routed; Liberty and its early view within 1.74 ps of the netlist at three corners, hold at every port included | `make views-test` |

## Release 1.2 in progress

Release 1.2 recovers power and area in a full implementation from synthesis. Its targets are set against release 1.1, measured on run 16, a rebuild of commit 710c68a that repeats runs 14 and 15. Run 20 is its first routed run, on release 1.1's RTL, and run 23 its second, on the sources above.

| Release target | Release 1.1 (run 16) | Run 20 | Run 23 | Status |
| --- | --- | --- | --- | --- |
| `power_mw` at TT on the workload, at most 76.0 mW | 78.37 | 76.87 | 76.63 | missed |
| standard-cell leakage at least 40% below release 1.1 | 0.100 mW | 0.075 mW (-25%) | 0.075 mW (-25%) | missed |
| hold padding on the input ports cut by two thirds | 3,957 cells | 1,007 cells | 956 cells (-76%) | met |
| standard-cell area at most release 1.1's | 7,835.5 um2 | 7,784.7 um2 | 7,577.6 um2 | met |
| routed cells at most 59,573 | 59,573 | 58,263 | 56,204 | met |
| setup at least +8.2 ps | +8.2 | +6.3 | +5.1 | missed |
| hold at least +8.4 ps | +8.4 | +5.6 | +6.5 | missed |
| slew at least 5 ps inside 320 ps at SS | 319.7 ps | 22 SE pins at 601 ps | 313.3 ps | met |
| SLVT at most 28% of cells | 2.17% | 2.66% | 1.34% | met |

Power breakdown at TT on the workload (`scripts/power_breakdown.py`, mW):

| Group | Release 1.1 | Run 20 | Run 23 |
| --- | --- | --- | --- |
| clock tree and clock gates | 4.70 | 4.74 | 4.70 |
| registers | 6.83 | 6.80 | 6.80 |
| combinational logic | 3.90 | 3.36 | 3.57 |
| hold buffers | 1.27 (4,151 cells) | 0.21 (1,368 cells) | 0.19 (1,277 cells) |
| repair buffers | 6.19 | 6.24 | 5.80 |
| port buffers | 1.21 | 1.25 | 1.29 |
| standard cells | 24.09 | 22.59 | 22.35 |
| payload macros (kit view) and sensor | 54.28 | 54.28 | 54.27 |

Every open target is listed in `signoff/pending` with its figure. The setup margin is spent on paths into the payload macros, whose setup checks now carry the 10% derate (5 ps each). Run 23 ends with 12,224 RVT cells, against 25,799 in run 20, because the swap stage's rounds took back the swaps on the paths into the macros' read enables and the matrix registers that fell under its floors, so the leakage did not fall further.

## Releases and the ECO flow

The RTL was frozen at commit 0cf326f and released as 1.0 (commit 814c691). Release 1.1 (commit 710c68a) changed it by an ECO: the RTL and test change was a patch in `eco/`, which `make eco-tree` applied to a copy of the sources, and the ECO's scripts (`eco/eco_logic.py`, `eco/eco_route.tcl`) changed release 1.0's routed database, with a sign-off configuration of its own that held a `[frozen]` table. Release 1.1 is **signed off** on run 15: a fresh clone of 710c68a, with an empty build folder and home folder, ran `make signoff THREADS=14 SIGNOFF_ARGS=--record`, which built release 1.0's routed database, ran the ECO on it and ended on SIGNOFF PASS with 29 checks passing, `equiv`, `rtl` and `[frozen]` among them (`runs/09_eco_ring.rst`). Its figures were setup +8.2 ps, hold +8.4 ps, 78.4 mW and 59,573 routed cells, and its ECO moved no cell and rerouted 356 nets.

The release 1.1 patch is now applied to `rtl/`, `tb/`, `tests/` and `design.json`, and `make gds` builds the tree's sources from synthesis, with nothing patched at build time. The bank-3 change and the macro's check derate were made as a new full run (run 23), not as an ECO, because the recovery flow re-implements the block anyway. The ECO scripts in `eco/` and the `eco-*` targets are outside `make gds`, `make signoff` and CI at this commit, and were last run at commit 710c68a, where `make signoff` runs them. The routing ECO stage (`make eco`, `flow/13_eco.tcl`) is outside the chain to the GDS too, and was last run on release 1.0's routed database (runs 10 and 11, `runs/07_release.rst`).

Each earlier release is built from its own commit, in a worktree or clone of its own with an empty build folder:

```
git worktree add ../issue_scheduler-1.1 710c68a
cd ../issue_scheduler-1.1
make signoff THREADS=14
```

At 710c68a, `make signoff` builds release 1.0's routed database, runs the ECO of release 1.1 on it and signs off with `signoff/issue_scheduler_eco.toml`. At 814c691, `make signoff` builds and signs off release 1.0. Both read the locked limits beside the checkout as they were at their release, and the bench lock of release 1.1's sources fails at 814c691, whose bench is release 1.0's.

## What is closed and what is open

Closed: bank 3's hold after the age compare, with its bench runs, model and interface, and the payload macro's check derate in both modes and in the hand-off SDC (run 23, `runs/11_bank3_hold.rst`). The slew failure of run 20 at the `scan_en` loads is closed by the mode-by-mode hold repair (worst 313.3 ps in run 23). The fill stage's place: runs 17 and 18 placed it at mid-width, where it raised the global route's overflows from 52 to 318 or more and saved no hold cells, so it stays at the edges and the plan says so. Also closed: the specification (`doc/`), the reference model and its cases, the RTL and its self-checking bench (twelve runs; coverage and mutants in CI), the constraints for `func` and `shift`, and the flow from synthesis to a routed, filled database with DEF, netlist, SPEF, GDS and the hand-off views, which are read back into a test level of their own. The project's own checks pass on run 23, and each is seen to fail on a bad input (`make check-scripts-bad`, in CI).

Open:

- The tree is not signed off. `signoff run` on run 23 ends on SIGNOFF OPEN with two goals in `signoff/pending`.
- Dispatch to issue is 6 cycles on bank 3 after multiply grants in t and t+1, against the bound of 5. The second multiply is granted while the ALU micro-op is still in W. Deferring it needs a mark made at dispatch and a hold that keeps the ALU entry ahead of older entries that become ready meanwhile, and neither is in the block (`doc/plan.rst`, `doc/design_review.rst` H2).
- Release 1.2's power goal (76.63 mW against 76.0 mW), leakage target (25% lower against 40%) and release 1.1's setup and hold margins (+5.1 ps and +6.5 ps against +8.2 ps and +8.4 ps). The remaining causes of power are the ungated registers (4.86 mW, the dependency matrices 2.93 mW of it) and the repair buffers (5.80 mW).
- Timing-driven placement keeps the repair of its first pass, made before the cells settle. Placing without it (run 21) stopped in the clock tree stage's `repair_design` with `ORD-2018`, which is not traced.
- `signoff` runs the DRC deck on a draw of 40 of the die's 198 windows. On run 23's GDS the default draw and two more (`--only drc --seed 12` and `13`) passed. How many distinct windows the three draws cover was not counted.
- The integration notes give the views' tables and margins of runs 12 to 14 (releases 1.0 and 1.1). On run 23's views only `make views-test` was run, and `make views-tables` was not.
- The ECO's routing in release 1.1 moved 135 neighbouring nets, and keeping their wires is not done (`runs/09_eco_ring.rst`). The routing ECO stage (`make eco`) is not in the chain to the GDS (`runs/07_release.rst`).

Known weaknesses:

- Thin margins: setup +5.1 ps and hold +6.5 ps in run 23.
- On multiply-rich streams bank 3 now idles while a younger ready multiply waits behind a held ALU entry. In the design review's model, groups of a multiply and three ALU micro-ops, twice, then four ALU micro-ops dispatch 2.40 micro-ops per cycle, against 3.69 with the old hold. No bench run has such a stream, and the sustained dispatch of 4.0 is the workload run's (`doc/design_review.rst` H3).
- An older multiply that becomes ready while a held ALU entry of bank 3 waits is granted first and holds it again, so the two-cycle bound holds only while the ALU entry stays the oldest ready entry (`doc/design_review.rst` H1). The bench's streams do not contain such a multiply.
- `rtl` leaves 126 of its 22,811 compare points undecided by proof (the banks' `kind_q`, `vec_a_q` and `vec_b_q` registers) and compares them over 20,000 random cycles instead.
- The crossing delays and resets shorter than the interface's minimum (review findings T5 and T6) are stated in the interface and not simulated, because RTL simulation has no crossing delay.
- The placement estimate of wire delay is far from the global route's, so most of the repair falls to global routing.
- The swap stage keeps flip-flops LVT, because their swaps were taken back for scan hops whose hold fell just under the 10 ps floor (run 19).
- The locked size setting (`cells = 100000`) is twice the specification's planned 50,000 cells, so `signoff`'s size bar is looser than the plan.
- Each payload macro counts the power of the kit's typical view, about 3 mW on the workload, above the specification's 2 mW, and the grid is sized for it.
- One mutant survives in the sign-off mutant runs: the lowest-port choice of a flags result in bank 5, which only changes the stored live side of address micro-ops, which never read it.
- Icarus cannot compile the top bench, which runs on Verilator. The reset and scan runs use Icarus.
- OpenSTA stops with signal 11 in its fanout check on the routed database, so the flow's routed summaries count slew and capacitance only. Sign-off's electrical check covers fanout.
- `extract_parasitics` leaves many routed nets of the database in memory without segments, so every stage that extracts writes its database first or extracts in a session of its own.
- The payload macros have only a typical view (derated by 10%), so every timing figure through them is an estimate, and so are the Liberty views of the block.
- The block's Liberty views are nominal, because `write_timing_model` applies no OCV derate. The integration notes give the margins that this leaves.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. The ASAP7 platform files are read where they lie under `$FLOW_HOME/platforms/asap7`.

## Use

The test command is `make ci`. It runs the model's tests and case check, the unit benches, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement and scan stitching, the floorplan check with its bad case, `signoff run --early` on the placed database, and every project check on its bad input, and ends with a line of passed and failed steps. On fresh clones of commits 8f4cf2c, d6beb2d and 0091569, `.ci/run` with an empty home folder passed all twelve steps of that time in 19, 17 and 21 minutes, on commit 25b6032 all eleven steps in 25 minutes (beside run 20), on commit eabde60 all eleven in 20 minutes, and on commits a8e547e and 75dee76 all eleven in 39 and 40 minutes, the first beside two DRC draws of run 23. The commits after 75dee76 change only documents and the text of the project's own rows in `signoff/pending`.

| Command | Result |
| --- | --- |
| `make signoff` | every stage to the GDS and views, then `signoff run` with `signoff/issue_scheduler.toml` and the project's own checks, with a summary (`SIGNOFF_ARGS=--record` records) |
| `make eco-tree`, `eco-synth`, `eco-logic`, `eco-route`, `eco-final`, `eco-handoff` | the ECO flow's stages in `build/eco/`: the patched copy, its synthesis, the logic change, the routing, extraction with the swap and fill, and the GDS and views |
| `make gds` | synthesis through detailed routing, fill and the GDS in `build/flow/` |
| `make views` | the LEF abstract, Liberty at SS, TT and FF with their early views, netlist, SPEF, SDC and GDS in `build/flow/views/` |
| `make views-test` | the views read back: the abstract placed and routed to at a test level, the Liberty against the netlist and SPEF at SS, TT and FF |
| `make views-test-bad` | the views test on a moved pin, a scaled arc, an SDC that sources a tool's file and an early view with the late arcs, each of which must fail it |
| `make views-tables` | the pin, clock, feed point and scan tables of the integration notes, from the views |
| `make vt-swap` | the threshold voltage swap stage on the routed database, in the chain to the GDS |
| `make eco` | the routing ECO stage: timing repair, then detailed routing of the changed nets, with the other nets' wires kept (not in the chain to the GDS) |
| `make ci` | the checks above |
| `make scan-sim`, `make reset-x` | scan shift through every chain and the four-state reset run on the final netlist |
| `make check-slvt`, `check-sensor`, `report-clock`, `check-ir-sensor`, `check-throttle`, `check-fill` | the project's checks on the final database and the last sign-off run |
| `make check-scripts-bad` | each project check on its bad input |
| `openroad -python scripts/power_breakdown.py DB --power OUT/power/instances.tsv` | power, cells and area by group, leakage by flavour, registers by clock gating and hold cells by what they pad, from a database and sign-off's power of each instance |
| `make picture`, `make picture-routed`, `make drop-map` | the pictures in `runs/`, from `PLACED_PICTURE_DB` and `ROUTED_PICTURE_DB` when given |
| `make bank-placement` | each bank's cells and matrix registers against its macro column, and the sensor's distance from the matrix centre, on `PLACED_DB` |

Stages are redone when the content of their inputs changes. `build/` may be a link to a cache folder. `make route` and `make signoff` take their thread count from `THREADS`, which must be 14 or more for the router to use 14. Build times, with 14 threads where no other count is given:

| Build | Machine | Wall time |
| --- | --- | --- |
| release 1.0, `make signoff` from an empty build folder (run 13) | this machine, 15 cores, 47 GiB | 1 h 41 min: synthesis and placement 10 min, clock tree 4, global route with repair 34, detailed routing 29, then swap, fill, GDS, views and sign-off |
| release 1.0, `make signoff` of a fresh clone of 6a670dc | another machine, core count and memory not recorded with the run | 3 h 28 min, detailed routing 68 min |
| release 1.1 ECO from release 1.0's routed database (run 14) | this machine | 22.7 min to the GDS and views (route stage 15.5), then 19.6 min for `signoff run` and the project's checks |
| release 1.1, `make signoff` from an empty build folder (run 15) | this machine, 15 cores, 47 GiB | 2 h 05 min, peak 24.8 GiB: release 1.0 to its filled database 80.5 min (global route with repair 32, detailed routing 30), the ECO to its GDS and views 24, `signoff run` 13.5, the project's checks 7 |
| release 1.2 flow, `make signoff THREADS=10` from an empty build folder (run 20) | this machine, 15 cores, 47 GiB | 1 h 58 min, peak 21.3 GiB, with the swap stage's recovery 14 min |
| the tree's sources, `make gds views THREADS=10` from an empty build folder (run 23) | this machine, 15 cores, 47 GiB, beside other work | 3 h 24 min, peak 21.5 GiB, detailed routing 1 h 25 min; then `make signoff THREADS=12` on that build 49 min, `signoff run` 36 min of it |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification: plan, interface, sensor, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `views/` | the sensor's LEF, Liberty and model, and the payload macro's model |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | the top-level bench |
| `tests/` | unit benches, model tests, scan and reset benches, cases and bad inputs |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Yosys and OpenROAD stage scripts and settings |
| `eco/` | the ECO flow's scripts, and the patch of the next functional change |
| `scripts/` | the project's checks, pictures and the sign-off driver |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | run table, records, pictures and `signoff.csv` |
