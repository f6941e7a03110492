# Ulverston-CLE

Ulverston-CLE is the collision-bitmap lookup slice of a motion-planning processor. It takes the
occupied voxels of its 1,024-voxel region, four per cycle, reads each voxel's edge bitmap from eight
SRAM banks (`fakeram7_256x256`) and ORs the bitmaps into one result bit per roadmap edge, which leave
on the east edge as 256-bit beats. The block is closed flat in ASAP7 at 900 MHz (SS, 0.63 V, 100 C).

![Placed layout of run r03, cells coloured by unit, SRAMs hatched](runs/placed.png)

Placed layout of run r03 (commit 02aa494): the eight SRAMs on the south edge in four pairs, the
scatter in the middle, ingest and window in the north-west channel (green and cyan), the load path
(purple) and register port (brown) in the west, result pins on the east edge.

The block is **not signed off**. This revision carries the full-size RTL, its testbench and
reference model, the constraints and the flow through placement. Routing, GDS and the full sign-off
run are not done yet.

## Targets and results

Figures come from the run and commit named. The bench figures are from `signoff run --only
design,bench` and `make bench` on commit 02aa494; placement figures are the flow's own estimates with
ideal clocks (run r03 in `runs/`).

| target | limit | measured | where |
|---|---|---|---|
| hashed frames, voxels per cycle | at least 4.0 | 4.000 | bench run workload, 02aa494 |
| cluttered frames, voxels per cycle | at least 3.0 | 3.667 (model 3.603) | bench run workload, 02aa494 |
| first result beat after the last voxel | at most 10 cycles | 9 | bench run workload, 02aa494 |
| continuation after its parent | at most 6 cycles | 4 | bench run chains, 02aa494 |
| placed cells | about 50,000 | 49,324 at `EDGES` = 832 | r03, 02aa494 |
| utilization at the start | 46% | 46.5% | r03, `make check-placed` |
| outline | about 5:1 | 558.9 x 111.8 um core (5.00:1) | r03 |
| setup at SS, 900 MHz, 5% OCV, 30 ps | WNS at least 0 at sign-off | -3.1 ps after placement, ideal clocks | r03 (not sign-off timing) |
| hold at FF, 8 ps | at least 0 | -12.6 ps before the clock tree and hold repair | r03 (not sign-off timing) |
| SLVT share | at most 28% of cells | not measured by a project script | |
| static IR drop | under 2% per rail | not run | |
| routing, DRC, LVS, sign-off timing | clean | not run | |
| bench, coverage, mutants | `signoff` bars | pass (30 of 30 and 20 of 20 mutants caught) | `signoff run --only ...`, c0e5658 |

## What the project needs

- `signoff` (the machine's sign-off command, version 1.6d); only its `SIGNOFF PASS` is a sign-off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD and Yosys (read_slang).
- Verilator 5 and Icarus Verilog, Python 3.

## Use

| command | what it does |
|---|---|
| `make test` | reference model report, issue-window unit bench, top-level bench |
| `make signoff-function` | `signoff run` of lock, design, bench and mutants |
| `make place` | synthesis, scan swap, floorplan, power grid, placement and scan stitching |
| `make check-placed` | holds the placed design to the floorplan and scan targets |
| `make signoff-early` | `signoff run --early` on the placed database |
| `bash .ci/run` | all of the above, as CI runs them |

Build outputs go to `build/`. The specification (Ulverston-CLE slice plan), the port and register
specification (Ulverston-CLE slice interface) and the Design review record are in `doc/`. The run
table and a record of each run that decided something are in `runs/`.
