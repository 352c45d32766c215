# issue_scheduler

`issue_scheduler` is the integer issue scheduler of a wide out-of-order core. It takes up to four renamed micro-ops per cycle from rename, fuses an inserted select with its producer, holds the micro-ops in six issue banks of six entries (one bank per issue port) and grants the oldest ready entry of each bank every cycle, reading its 138-bit payload from the bank's three payload macros. The power team's droop and thermal sensor sits inside it, and the L2-to-fetch fill bus passes through it. It is one flat ASAP7 block with 18 `fakeregfile_32x46` macros, timed at 900 MHz at SS, 0.63 V, 100 C. Release 1.1 (`doc/release-1.1.rst`) is a functional ECO on release 1.0's routed database that makes the register ring work at any ratio of `core_clk` to `ring_clk`. The sources in this tree are release 1.1's, and release 1.2, a power and area recovery in a full re-implementation from them, is in progress (`doc/plan.rst`, section Power and area recovery; `runs/10_power_recovery.rst`). Its first routed run (run 20) ends on SIGNOFF FAIL, so release 1.2 is **not signed off**, and the table of targets below is release 1.1's. The sources now also apply bank 3's multiply hold after the age compare, so that younger multiplies can no longer pass a held ALU entry without bound, and derate the payload macro's setup and hold checks by 10%. Release 1.1 has neither. Run 23 routed these sources (make gds views THREADS=10 on a fresh clone of commit 3e1d5f6, 3 h 24 min beside other work, peak 21.5 GiB): 57,821 cells, setup -15.8 ps after detailed routing and +4.6 ps after the swap stage, hold +6.5 ps, and 3 slew or capacitance pins in the flow's own count. Its sign-off run was started and not finished, so nothing about run 23 is signed off.

![Routed block](runs/routed.png)

The picture shows the routed block of release 1.1 (run 14, whose layout run 15 repeats shape for shape, `make picture-routed ROUTED_PICTURE_DB=build/eco/final.odb`), with every cell coloured by its unit, the 18 payload macros and the sensor outlined, the signal wires faint underneath and the power grid left out. The placed block of release 1.0 (run 13) is in `runs/placed.png` (`make picture`). Synthesis flattens the block, so a cell's unit is taken from its register or net name where it has one, and otherwise from the units of the cells it shares nets with. Cells that serve several units equally are grey.

## Targets and results

Release 1.1 is **signed off** on run 15 (`runs/09_eco_ring.rst`): a fresh clone of commit 710c68a, with an empty build folder and home folder, ran `make signoff THREADS=14 SIGNOFF_ARGS=--record`, which built release 1.0's routed database, ran the ECO on it, wrote the GDS and the views, and ran `signoff run` with `signoff/issue_scheduler_eco.toml` and the project's own checks. `signoff run` ended on SIGNOFF PASS with 29 checks passing, `equiv`, `rtl` and `[frozen]` among them, and nothing pending, and all ten steps passed. Run 14, the same ECO on run 13's build of release 1.0, gave the same figures, DEF and SPEF, and its `--record` wrote the rows of `issue_scheduler-eco` in `runs/signoff.csv`, which run 15's left unchanged. The figures below are those of runs 14 and 15. Rows that name run 8 (`runs/05_closure.rst`) were not measured again.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock at SS, 5% OCV, 33 ps uncertainty | 1.111 ns | WNS +8.2 ps (W stage), TNS 0; met in `shift` and on `ring_clk` | sign-off slack |
| Hold at FF, 8 ps uncertainty | no negative slack | +8.4 ps in `func` and `shift` | sign-off slack |
| Slew, capacitance | Liberty limits | met; worst 319.7 ps at SS against 320 ps; capacitance met | sign-off electrical |
| Clock slew at TT | at most 60 ps | 42.6 ps (worst register clock pin); port register skew 37.4 ps at SS against 55.6 ps | sign-off clocks |
| Size | about 50,000 cells | 49,764 synthesized from the new RTL, 59,573 routed (61,195 with taps) | sign-off size, `scripts/check_slvt.py` |
| Sustained dispatch | 4.0 micro-ops per cycle | 4.000 | bench run workload, RTL and both netlists |
| Peak issue | 6 micro-ops per cycle | 6 | bench run workload |
| Dispatch to issue, ready on arrival | at most 5 cycles | **missed on the current sources**: 6 for an ALU micro-op on bank 3 after multiply grants in t and t+1, 5 after one in t, 4 on every other bank (release 1.1 measured 4 with idle banks only); listed in `signoff/pending` | bench run latency, commit 29907af |
| Throttle after a droop warning | at most 3 cycles | 2 in the bench and in gate simulation of both netlists; paths from the warning +195.9 ps setup at SS, +169.3 ps hold at FF | bench run droop, `scripts/throttle_timing.py` |
| SLVT share | at most 28% of cells | 1,293 cells (2.17%) | `scripts/check_slvt.py` |
| Starting utilization | 48% | 47.99% at the start of placement, 55.8% routed | `scripts/check_floorplan.py`, `scripts/report_clock.py` |
| Outline | 1.6:1, long edges north and south, at most 19,100 um2 | 1.600, 173.2 x 108.3 um, 18,756 um2 | `scripts/check_floorplan.py`, sign-off goals |
| Sensor position | within 20 um of the matrices' centre, 2 um halo, no signal below M5 | 2.93 um, halo empty, no wire or via on M1 to M4 over it | `scripts/check_sensor.py` |
| Static IR drop | 3% per rail | VDD 1.42% (9.94 mV), VSS 1.39% (9.74 mV) | sign-off ir; `runs/drop_map.png` is run 8's |
| IR drop at the sensor's pins | 1% (7 mV), VDD drop plus VSS rise | 0.648 mV (0.09%) | `scripts/check_ir_sensor.py` |
| Power | 2 mW a macro, 0.4 mW sensor | 78.4 mW at TT on the workload; 53.9 mW of it in the payload macros (kit view) and 0.4 mW in the sensor | sign-off power |
| Routing | M1 to M7, M8 and M9 power only | M2 to M7, 0 router violations | sign-off routing |
| DRC and LVS | no error beyond a stock block's | DRC pass (deck on 40 of 198 windows; 25,771 markers only in 17 rules that stock blocks break too), and 17 more draws pass, 172 windows in all with every window that the ECO changed; LVS pass by tracing, the kit has no LVS deck | sign-off drc, lvs |
| Scan | 15 core chains and 1 ring chain, shift through every chain | 16 chains, 6,506 scan flops, every pattern passes on the final netlist | `scripts/scan_shift.py` |
| Unknowns after reset | no control output unknown | none on the RTL and the final netlist | `scripts/reset_x.py` |
| Coverage | 90% of lines and branches | 100% lines, 99.3% branches; mutants 96.7%, 100% in control | sign-off coverage, in CI |
| Register ring at any clock ratio | every access and each reset alone as the interface states | ring unit bench at `core_clk` of 1.111, 5, 10, 23 and 100 ns on Verilator and Icarus, all 9 runs pass; top bench run `ring_slow` at 23 ns | `tests/unit/run.sh` on the patched copy, sign-off bench |
| ECO on release 1.0 | no start cell moved | cells_moved 0, cells_added 76, cells_removed 54, nets_rerouted 356 (target at most 613) | sign-off frozen and goals |
| Hand-off views | read back at a test level | abstract placed and 16 of 16 sampled pins routed; Liberty and its early view within 1.51 ps of the netlist at three corners, hold at every port included; each of four bad views fails | `make views-test`, `make views-test-bad` |

## Release 1.2 in progress

Run 20 is `make signoff THREADS=10` of a fresh clone of commit 25b6032 with an empty build folder and home folder. It ends on SIGNOFF FAIL (electrical, crossings, goals, record), and every project check passes. Release 1.1's figures are run 16's, a rebuild of commit 710c68a that repeats runs 14 and 15.

| Release target | Release 1.1 (run 16) | Run 20 | Status |
| --- | --- | --- | --- |
| `power_mw` at TT on the workload, at most 76.0 mW | 78.37 | 76.87 | missed, first attempt |
| standard-cell leakage at least 40% below release 1.1 | 0.100 mW | 0.075 mW (-25%) | missed, first attempt |
| hold padding on the input ports cut by two thirds | 3,957 cells | 1,007 cells (-75%) | met |
| standard-cell area at most release 1.1's | 7,835.5 um2 | 7,784.7 um2 | met |
| routed cells at most 59,573 | 59,573 | 58,263 | met |
| setup at least +8.2 ps | +8.2 | +6.3 | missed |
| hold at least +8.4 ps | +8.4 | +5.6 (sensor trim pins) | missed |
| slew at least 5 ps inside 320 ps at SS | 319.7 ps | 22 SE pins at 601 ps | failed |
| SLVT at most 28% of cells | 2.17% | 2.66% | met |
| sign-off crossings | pass | 2 unlisted | fixed in the configuration, passes on run 20's database |

Power breakdown at TT on the workload (`scripts/power_breakdown.py`, mW):

| Group | Release 1.1 | Run 20 |
| --- | --- | --- |
| clock tree and clock gates | 4.70 | 4.74 |
| registers | 6.83 | 6.80 |
| combinational logic | 3.90 | 3.36 |
| hold buffers | 1.27 (4,151 cells) | 0.21 (1,368 cells) |
| repair buffers | 6.19 | 6.24 |
| port buffers | 1.21 | 1.25 |
| standard cells | 24.09 | 22.59 |
| payload macros (kit view) and sensor | 54.28 | 54.28 |

Every fixed miss and every open one is listed in `signoff/pending`. After run 20 the hold repair runs with `scan_en` at 0 and at 1, which removed the 22 slew failures at the clock tree stage (run 22), and the swap stage also moves SLVT cells to LVT (run 19). Neither was routed in a full run yet.

## Releases and the ECO flow

The RTL was frozen at commit 0cf326f and released as 1.0 (commit 814c691). Release 1.1 (commit 710c68a) changed it by an ECO: the RTL and test change was a patch in `eco/`, which `make eco-tree` applied to a copy of the sources, and the ECO's scripts (`eco/eco_logic.py`, `eco/eco_route.tcl`) changed release 1.0's routed database, with a sign-off configuration of its own that held a `[frozen]` table. The change names its failing run (`tb_ring` at `core_clk` 23 ns) in its commit and run record.

The patch is now applied to `rtl/`, `tb/`, `tests/` and `design.json`, so the tree's sources are release 1.1's and `make gds` builds them from synthesis, with nothing patched at build time. The ECO scripts and the `eco-*` targets stay as the flow for the next functional change, which adds its patch to `eco/` and a sign-off configuration with its `[frozen]` table (`eco/frozen_except.py` prints the list of changed cells).

Each earlier release is built from its own commit, in a worktree or clone of its own with an empty build folder:

```
git worktree add ../issue_scheduler-1.1 710c68a
cd ../issue_scheduler-1.1
make signoff THREADS=14
```

At 710c68a, `make signoff` builds release 1.0's routed database, runs the ECO of release 1.1 on it and signs off with `signoff/issue_scheduler_eco.toml`. At 814c691, `make signoff` builds and signs off release 1.0. Both read the locked limits beside the checkout as they were at their release, and the bench lock of release 1.1's sources fails at 814c691, whose bench is release 1.0's.

## What is closed and what is open

Closed: the fill stage's place. Runs 17 and 18 placed it at mid-width, where it raised the global route's overflows from 52 to 318 or more and saved no hold cells, so it stays at the edges and the plan says so. Also closed: the specification (`doc/`), the reference model and its cases, the RTL and its self-checking bench (twelve runs; coverage and mutants in CI), the constraints for `func` and `shift`, and the flow from synthesis to a routed, filled database with DEF, netlist, SPEF, GDS and the hand-off views, which are read back into a test level of their own. Release 1.0 closed timing, slew, IR and DRC on the frozen RTL (`runs/05_closure.rst` to `runs/08_vt_swap.rst`). Release 1.1 fixed the register ring at any clock ratio through a reviewed change of the plan and interface, a patch of the RTL and tests, and an ECO on release 1.0's routed database that ends on SIGNOFF PASS with `equiv`, `rtl` and `[frozen]` passing (`runs/09_eco_ring.rst`). The Liberty views now carry an early view for each corner, and the views test compares hold at every port. The project's own checks pass on runs 14, 15 and 20, and each is seen to fail on a bad input (`make check-scripts-bad`, in CI). `signoff/pending` lists release 1.2's misses with their figures.

Open:

- Release 1.2 is not signed off. Its open targets are in the section above and in `signoff/pending`: power 76.87 mW against 76.0 mW, standard-cell leakage 25% lower against 40%, setup +6.3 ps and hold +5.6 ps under release 1.1's margins, and the slew limit at 22 SE pins in run 20. The remaining causes of power are the ungated registers (4.86 mW, the dependency matrices 2.93 mW of it) and the repair buffers (6.24 mW).
- Timing-driven placement keeps the repair of its first pass, made before the cells settle (2,125 buffers, 11.5% of the cell area in run 16). Placing without it (run 21) stopped in the clock tree stage's `repair_design` with `ORD-2018`, which is not traced.
- The ECO's routing moved 135 neighbouring nets, 57 of them more than 5 um from any changed net and 37 of them clock nets. A net that only loses a load is routed again in full, and the router's repair rips up the nets in its windows. Keeping such wires, connecting new loads to the nearest branch and holding the other nets as special nets are not done (`runs/09_eco_ring.rst`).
- `signoff` runs the DRC deck on a draw of 40 of the die's 198 windows. Release 1.1's layout differs from release 1.0's in 65 windows, and its default draw took 16 of them. Seventeen more draws (`--only drc --seed 12` to `28`) passed on release 1.1's GDS and, with the default draw, covered all 65 and 172 of the 198 windows in all. The other 26 windows are unchanged and were not drawn on release 1.1. On release 1.0's GDS, twelve draws had covered about 165.
- The routing ECO stage of release 1.0 (`make eco`), for timing repair that adds or resizes cells, is not in the chain to the GDS (`runs/07_release.rst`).

Known weaknesses:

- Thin margins: slew at SS is 0.3 ps inside its limit, and hold inside the block is +8.4 ps. The slew pin lost 0.1 ps in the ECO although its net kept its wire, because a neighbouring wire that the router moved changed the net's extracted capacitance by 2.6 aF.
- `rtl` leaves 126 of its 22,811 compare points undecided by proof (the banks' `kind_q`, `vec_a_q` and `vec_b_q` registers) and compares them over 20,000 random cycles instead, in release 1.0 and 1.1 alike.
- The ECO's logic stage finds changed registers by random simulation over 16,384 vectors and by the leaves that each cone reads. Its first version, with 4,096 vectors and no leaf comparison, missed 8 registers, which `equiv` then found. `equiv` is the proof.
- The crossing delays and resets shorter than the interface's minimum (review findings T5 and T6) are stated in the interface and not simulated, because RTL simulation has no crossing delay.
- The placement estimate of wire delay is far from the global route's: run 8 went from -1.1 ps at the clock tree to -195.0 ps on the global route before repair, so most of the repair falls to global routing, which takes about half an hour.
- The swap stage keeps flip-flops LVT. With them, its rounds were taken back for scan hops whose hold fell just under the 10 ps floor (run 19).
- In releases 1.0 and 1.1 the swap stage passed its margins to `find_timing_paths -slack_max` in seconds where the tool reads ps, so it acted only on failing paths. This is fixed for release 1.2 (`runs/10_power_recovery.rst`).
- The locked size setting (`cells = 100000`) is twice the specification's planned 50,000 cells, so `signoff`'s size bar is looser than the plan.
- Each payload macro counts the power of the kit's typical view, about 3 mW on the workload, above the specification's 2 mW, and the grid is sized for it.
- One mutant survives in the sign-off mutant runs: the lowest-port choice of a flags result in bank 5, which only changes the stored live side of address micro-ops, which never read it.
- OpenSTA stops with signal 11 in its fanout check on the routed database, so the flow's routed summaries count slew and capacitance only. Sign-off's electrical check covers fanout.
- `extract_parasitics` leaves many routed nets of the database in memory without segments, so every stage that extracts writes its database first or extracts in a session of its own.
- The payload macros have only a typical view (derated by 10%), so every timing figure through them is an estimate, and so are the Liberty views of the block.
- The block's Liberty views are nominal, because `write_timing_model` applies no OCV derate. The integration notes give the margins that this leaves.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. The ASAP7 platform files are read where they lie under `$FLOW_HOME/platforms/asap7`.

## Use

The test command is `make ci`. It runs the model's tests and case check, the unit benches, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement and scan stitching, the floorplan check with its bad case, `signoff run --early` on the placed database, and every project check on its bad input, and ends with a line of passed and failed steps. On fresh clones of commits 8f4cf2c, d6beb2d and 0091569, `.ci/run` with an empty home folder passed all twelve steps of that time in 19, 17 and 21 minutes, on commit 25b6032 all eleven steps in 25 minutes (beside run 20), and on commit eabde60 all eleven in 20 minutes.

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

Stages are redone when the content of their inputs changes. `build/` may be a link to a cache folder. `make route` and `make signoff` take their thread count from `THREADS`, which must be 14 or more for the router to use 14. Build times with 14 threads:

| Build | Machine | Wall time |
| --- | --- | --- |
| release 1.0, `make signoff` from an empty build folder (run 13) | this machine, 15 cores, 47 GiB | 1 h 41 min: synthesis and placement 10 min, clock tree 4, global route with repair 34, detailed routing 29, then swap, fill, GDS, views and sign-off |
| release 1.0, `make signoff` of a fresh clone of 6a670dc | another machine, core count and memory not recorded with the run | 3 h 28 min, detailed routing 68 min |
| release 1.1 ECO from release 1.0's routed database (run 14) | this machine | 22.7 min to the GDS and views (route stage 15.5), then 19.6 min for `signoff run` and the project's checks |
| release 1.1, `make signoff` from an empty build folder (run 15) | this machine, 15 cores, 47 GiB | 2 h 05 min, peak 24.8 GiB: release 1.0 to its filled database 80.5 min (global route with repair 32, detailed routing 30), the ECO to its GDS and views 24, `signoff run` 13.5, the project's checks 7 |
| release 1.2 flow, `make signoff THREADS=10` from an empty build folder (run 20) | this machine, 15 cores, 47 GiB | 1 h 58 min, peak 21.3 GiB, with the swap stage's recovery 14 min |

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
