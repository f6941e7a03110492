# Ulverston-CLE

Ulverston-CLE is the collision-bitmap lookup slice of a motion-planning processor. It takes the
occupied voxels of its 1,024-voxel region, four per cycle, reads each voxel's edge bitmap from eight
SRAM banks (`fakeram7_256x256`) and ORs the bitmaps into one result bit per roadmap edge, which leave
on the east edge as 256-bit beats. The block is closed flat in ASAP7 at 900 MHz (SS, 0.63 V, 100 C).

![Placed layout of run r07, cells coloured by unit, SRAMs hatched](runs/placed.png)

Placed layout of run r07 (RTL commit 9426cc4, flow commit c9e03b5): the eight SRAMs on the south
edge in four pairs, the scatter's accumulators (red) on their grid of 64 bands and 26 columns, the
crossbar's gates (grey) in the middle of the grid, the banks' read registers (blue) along the
scatter, ingest and window (green and cyan) in the north channel, the load path (purple) and the
register port (brown) in the west. The west and east zones are nearly empty.

The block is **not signed off**. The RTL, its testbench and reference model, the constraints and
the flow to GDS are in place, but no run has yet finished detailed routing, so there is no routed
database, no GDS to judge and no verdict on a routed design. Run r07 fixed the scatter's
accumulators on a grid before placement, which cut the wires across the middle of the strip by
about a third and the hold buffers by half, and it routed globally with 6 overflows. Its detailed
routing still left 65,875 violations after the first round, as many as r06, mostly on M2 to M4
where the cells' pins are reached. Side runs point at the cell density of the crossbar. A `signoff`
run on r06's unrouted database passed the function checks and placement, macros, grid, size,
equivalence, the RTL match and gate-level simulation. The clock tree misses the plan's skew and
insertion aims. Open items stand in `signoff/pending`.

The RTL is frozen at commit 9426cc4 (Ulverston-CLE slice plan, section RTL freeze). From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. Line and branch coverage
(90%) and the mutants run in CI with the rest of the function checks.

## Targets and results

Figures come from the run and commit named. Flow figures are the flow's own estimates, not
sign-off timing.

| target | limit | measured | where |
|---|---|---|---|
| hashed frames, voxels per cycle | at least 4.0 | 4.000 | bench run workload, 21094e6 |
| cluttered frames, voxels per cycle | at least 3.0 | 3.667 (model 3.603) | bench run workload, 21094e6 |
| first result beat after the last voxel | at most 10 cycles | 9 | bench run workload, 21094e6 |
| continuation after its parent | at most 6 cycles | 4 | bench run chains, 21094e6 |
| placed cells | about 50,000 | 50,566 after the tree, taps and SRAMs not counted | r07 |
| utilization at the start | 46% | 44.3% after placement | r07, `make check-placed` |
| outline | about 5:1 | 571.05 x 114.21 um core (5.00:1) | r07 |
| setup at SS, 900 MHz, 5% OCV, 30 ps | WNS at least 0 at sign-off | +0.3 ps after the tree and repair (flow) | r07 (not sign-off timing) |
| hold at FF, 8 ps | at least 0 | +10 ps after hold repair, 2,538 hold buffers (flow) | r07 (not sign-off timing) |
| clock skew and insertion (plan's aims) | 50 ps, 350 ps | 149.7 ps, 611.4 ps at SS | r07, `make check-clock` (fails) |
| SLVT share | at most 28% of cells | 7.3% | r04, `make check-vt` |
| global route overflow | none | 6 with the platform's reserves (541 in r04) | r07, commit c9e03b5 |
| static IR drop | under 2% per rail | not run | |
| detailed routing | no violations | 65,875 after the first of 30 rounds, stopped | r07, commit c9e03b5 |
| DRC | clean | not run on a routed GDS; the power grid's M6.W.2 is cleared in the kit's deck on a window (r07 grid) | r06 unrouted sign-off run, 75b064d; c9e03b5 |
| LVS, sign-off timing | clean | not run on a routed design | |
| sign-off function and logic checks | pass | pass on the unrouted database, structure and crossings once their entries were added | r06 unrouted sign-off run, 75b064d; structure and crossings 33fa442 |
| bench, coverage, mutants | `signoff` bars | pass (coverage 90% lines and branches in CI) | r06 unrouted sign-off run, 75b064d |

## What the project needs

- `signoff` (the machine's sign-off command, version 1.6d); only its `SIGNOFF PASS` is a sign-off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD and Yosys (read_slang).
- Verilator 5 and Icarus Verilog, Python 3.

## Use

| command | what it does |
|---|---|
| `make test` | reference model report, issue-window unit bench, top-level bench |
| `make signoff-function` | `signoff run` of lock, design, bench, coverage and mutants |
| `make place` | synthesis, scan swap, floorplan, power grid, placement and scan stitching |
| `make check-placed` | holds the placed design to the floorplan and scan targets |
| `make signoff-early` | `signoff run --early` on the placed database |
| `make finish` | clock tree, routing, the timing ECO (`flow/eco.tcl`, not yet run on a routed database), fill and GDS |
| `make views` | hand-off views: GDS, netlist, LEF, a Liberty model and SPEF for each corner, the func SDC |
| `make checks` | the own checks: scan shift, four-state reset, SLVT share, utilization, clock |
| `make signoff` | all of the above from a clean checkout, then the full `signoff run` |
| `bash .ci/run` | what CI runs: function checks and unit tests beside the flow through placement |

Each own check has a `-bad` target (`make check-scan-bad` and so on) that plants a fault and
expects the check to fail. Build outputs go to `build/`. The specification (Ulverston-CLE slice
plan), the port and register specification (Ulverston-CLE slice interface) and the Design review
record are in `doc/`. The run table, a record of each run that decided something and the own checks' good and bad runs are in `runs/`.
