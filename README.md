# issue_scheduler

`issue_scheduler` is the integer issue scheduler of a wide out-of-order core. It takes up to four renamed micro-ops per cycle from rename, fuses an inserted select with its producer, holds the micro-ops in six issue banks of six entries (one bank per issue port) and grants the oldest ready entry of each bank every cycle, reading its 138-bit payload from the bank's three payload macros. The power team's droop and thermal sensor sits inside it, and the L2-to-fetch fill bus passes through it. It is one flat ASAP7 block with 18 `fakeregfile_32x46` macros, timed at 900 MHz at SS, 0.63 V, 100 C.

![Placed block](runs/placed.png)

The picture shows the placed block (`make place`): the payload macros along the south edge, three under each bank, the sensor in the bank band, and the M7 to M9 power straps.

## Targets and results

Figures come from commit d978a84 (run 5 of `runs/index.rst`) and the runs named in the last column. The block is **not signed off**: it has not been routed, and the complete `signoff` run has not been made.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock at SS, 5% OCV, 33 ps uncertainty | 1.111 ns, placed WNS at least -56 ps | -0.1 ps (TNS -0.1 ps), ideal clocks, placement parasitics | placement, runs/02_placement.rst |
| Hold at FF, 8 ps uncertainty | no negative slack | +4.5 ps, ideal clocks | placement, runs/02_placement.rst |
| Size | about 50,000 cells | 49,471 synthesized, 56,412 placed with repair buffers | synthesis and placement of run 5; runs/01_entries_sizing.rst for the bank size |
| Sustained dispatch | 4.0 micro-ops per cycle | 4.000 | bench run workload |
| Peak issue | 6 micro-ops per cycle | 6 | bench run workload |
| Dispatch to issue, ready on arrival | at most 5 cycles | 4 | bench run latency |
| Throttle after a droop warning | at most 3 cycles | 2 | bench run droop |
| SLVT share | at most 28% of cells | 43 cells (0.1%) | placement |
| Starting utilization | 48% | 47.8% at the start of placement, 52.6% after repair | scripts/check_floorplan.py |
| Outline | 1.6:1, long edges north and south | 1.600 | scripts/check_floorplan.py |
| Sensor position | within 20 um of the matrices' centre, 2 um halo, no signal below M5 | 9.4 um, halo free of cells, M1 to M4 blocked | scripts/check_floorplan.py |
| Static IR drop | 3% per rail, 1% at the sensor's pins | not measured yet | open |
| Routing | M1 to M7, M8 and M9 power only | not routed yet | open |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its cases, the RTL at full size with six entries per bank, the self-checking bench (eleven runs, all passing; `signoff` catches its required share of mutants), the constraints for `func` and `shift`, and the flow through scan replacement, chain stitching and detailed placement with timing repair, which meets the placed-timing target at SS (run 5).

Open, and not yet run: clock tree, routing, fill, GDS and the hand-off views; the complete `signoff` run with gate-level simulation, equivalence, crossings, timing, power, IR, DRC and LVS; line and branch coverage in CI; the project's own scripts for the scan shift through every chain, unknowns after reset, the SLVT share and IR drop at the sensor's pins on the final database, and the throttle latency on the netlist. `signoff/pending` lists what is known to miss.

Known weaknesses:

- The locked size setting (`cells = 100000`) is twice the specification's planned 50,000 cells, so `signoff`'s size bar is looser than the plan. It is listed in `signoff/pending`.
- One mutant of the last `signoff` mutant run survives: the lowest-port choice of a flags result in bank 5, which only changes the stored live side of address micro-ops, which never read it.
- The ring unit bench fails when `core_clk` is slower than `ring_clk` (23 ns). The interface requires `core_clk` at least as fast, which both modes meet; the run stays in as a listed miss (`tests/unit/pending`).
- The flags-result and load-completion registers are left to placement, which puts the completion registers near the south edge; the loop still has 79 ps of slack from them in run 5.
- All timing so far uses ideal clocks and placement parasitics, and the payload macros have only a typical view (derated by 10%), so every timing figure is an estimate.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. The ASAP7 platform files are read where they lie under `$FLOW_HOME/platforms/asap7`.

## Use

The test command is `make ci`. It runs the model's tests and case check, the unit benches, `signoff run --only lock,design,bench,mutants`, the flow through global placement and scan stitching, the floorplan check with its bad case, and `signoff run --early` on the placed database, and ends with a line of passed and failed steps. On a fresh clone of commit d978a84 all ten steps passed in 34 minutes, with the early sign-off at SIGNOFF PARTIAL (placement, sdc, constrained and exceptions passed; that clone had no locked limits beside it, so lock was not applicable there).

| Command | Result |
| --- | --- |
| `make place` | synthesis through detailed placement in `build/flow/` |
| `make ci` | the checks above |
| `make picture` | `runs/placed.png` from the placed database |

Stages are redone when the content of their inputs changes. `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification: plan, interface, sensor, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `views/` | the sensor's LEF, Liberty and model, and the payload macro's model |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | the top-level bench |
| `tests/` | unit benches, model tests, cases |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Yosys and OpenROAD stage scripts and settings |
| `scripts/` | floorplan check and layout picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and records |
