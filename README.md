# Ulverston-CLE

Ulverston-CLE is the collision-bitmap lookup slice of a motion-planning processor. It takes the
occupied voxels of its 1,024-voxel region, four per cycle, reads each voxel's edge bitmap from eight
SRAM banks (`fakeram7_256x256`) and ORs the bitmaps into one result bit per roadmap edge, which leave
on the east edge as 256-bit beats. The block is closed flat in ASAP7 at 900 MHz (SS, 0.63 V, 100 C).

![Routed layout of run r09, cells coloured by unit, SRAMs hatched](runs/routed.png)

Routed layout of run r09 (RTL commit 9426cc4, flow commits a269450 to placement and 739a686 for
routing), drawn by `make routed-picture` from the final database; the picture shows the cells, not
the wires. The eight SRAMs stand on the south edge in four pairs, the scatter's accumulators (red)
on their grid of 64 bands and 26 columns, the crossbar's gates (grey) filling the scatter, the banks'
read registers (blue) along its sides, ingest and window (green and cyan) in the north channel, the
load path (purple) and the register port (brown) in the west. The placed picture is
`runs/placed.png`.

The block is **not signed off**. Run r09 is the first to reach a routed GDS: its detailed router
finished five rounds with 23 violations left, and `signoff run` judged the routed design in both
modes and every corner: `SIGNOFF OPEN cle_slice (not signed off): 22 passed; open: routing, ir,
lvs, slack, clocks, electrical` (commit adfe316, figures in `runs/signoff.csv`). Function, equivalence, the RTL match,
gate-level simulation, structure, crossings, placement, macros, grid, DRC on the sampled windows,
power, parasitics and the constraint checks pass. Open: 23 router leftovers with 4 shorts (routing,
LVS), setup -111 ps at SS and hold -103 ps at FF (scan inputs where the chains cross branches of
the clock tree), 652 pins over the slew limit, port-register skew and four clock pins' slew, and
static IR drop of 3.3% on VDD. The ECO stage that should mend the timing does not finish yet, so
the finish runs without it. A side run that keeps OA33 and OA222 out of synthesis (r09n) routed
with no violation in 63 minutes; the flow has not taken that change yet. Open items stand in
`signoff/pending`.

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
| placed cells | about 50,000 | 54,317 after the tree and its hold buffers, taps, fill and SRAMs not counted | r09, `make check-vt` on the final database |
| utilization at the start | 46% | 45.6% with every standard cell, 43.4% without the cells inserted for timing | r09, `make check-utilization` on the final database |
| outline | about 5:1 | 571.05 x 114.21 um core (5.00:1) | r09 |
| setup at SS, 900 MHz, 5% OCV, 30 ps | WNS at least 0 at sign-off | -111.1 ps (158 endpoints), output setup -145.5 ps (132) | r09 sign-off run, adfe316 |
| hold at FF, 8 ps | at least 0 | -103.3 ps (443 endpoints, scan inputs) | r09 sign-off run, adfe316 |
| clock skew and insertion (plan's aims) | 50 ps, 350 ps | 186.2 ps, 743.1 ps at SS | r09, `make check-clock` on the final database (fails) |
| SLVT share | at most 28% of cells | 7.4% | r09, `make check-vt` |
| global route overflow | none | 3 with the platform's reserves | r09, flow commit a269450 |
| static IR drop | under 2% per rail | 3.27% on VDD, 2.04% on VSS | r09 sign-off run, adfe316 |
| detailed routing | no violations | 23 after five rounds (39,179 after the first) | r09, flow commit 739a686 |
| DRC | clean | pass on the 140 of 696 windows that the deck drew; 55,247 markers in 16 rules that stock blocks break are not judged | r09 sign-off run, adfe316 |
| LVS | clean | 4 shorts from the router's leftovers | r09 sign-off run, adfe316 |
| sign-off function and logic checks | pass | pass on the routed design: equivalence, RTL match, gate-level simulation, structure, crossings | r09 sign-off run, adfe316 |
| own checks on the final netlist | pass | scan shift of all nine chains and the SRAM enables, four-state reset: pass | r09, `make check-scan`, `make check-xprop` |
| bench, coverage, mutants | `signoff` bars | pass (coverage 90% lines and branches in CI) | r09 sign-off run, adfe316 |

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
| `make finish` | clock tree, routing, fill and GDS; with `RUN_ECO=1` also the timing ECO (`flow/eco.tcl`), which does not finish yet (run r09) |
| `make views` | hand-off views: GDS, netlist, LEF, a Liberty model and SPEF for each corner, the func SDC |
| `make checks` | the own checks: scan shift, four-state reset, SLVT share, utilization, clock |
| `make signoff` | all of the above from a clean checkout, then the full `signoff run` |
| `bash .ci/run` | what CI runs: function checks and unit tests beside the flow through placement |

Each own check has a `-bad` target (`make check-scan-bad` and so on) that plants a fault and
expects the check to fail. Build outputs go to `build/`. The specification (Ulverston-CLE slice
plan), the port and register specification (Ulverston-CLE slice interface) and the Design review
record are in `doc/`. The run table, a record of each run that decided something and the own checks' good and bad runs are in `runs/`.
