# Ulverston-CLE

Ulverston-CLE is the collision-bitmap lookup slice of a motion-planning processor. It takes the
occupied voxels of its 1,024-voxel region, four per cycle, reads each voxel's edge bitmap from eight
SRAM banks (`fakeram7_256x256`) and ORs the bitmaps into one result bit per roadmap edge, which leave
on the east edge as 256-bit beats. The block is closed flat in ASAP7 at 900 MHz (SS, 0.63 V, 100 C).

![Routed layout of run e07, wires of M2 to M7](runs/routed.png)

Routed layout of run e07 (RTL commit a842ee0), the wires of M2 (blue), M3 (green), M4 (red), M5
(purple), M6 (orange) and M7 (cyan) drawn from the final GDS by `flow/wire_picture.py`. The eight
SRAMs stand on the south edge in four pairs; the scatter's crossbar fills the middle, and the
result bus leaves on M6 to the east edge. The placed picture, cells coloured by unit, is
`runs/placed.png` (run r10).

## Status

The base's final database is run e07: the committed flow from an empty build (run n8) and the
timing ECO on its routed database in two passes, the second mending what the first one's route
left (`runs/e07-a10-held-clock.rst`). `signoff run signoff/cle_slice.toml --record` judged it:

- base (e07): `SIGNOFF PASS cle_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`

Setup is +30.8 ps at SS, output setup +236.6 ps, hold +1.18 ps at FF (a `load_data` port path),
no pin is over the slew limit, and static IR drop is 1.88% on VDD. The own checks pass on e07:
scan shift through all nine chains (4,894 flops), the four-state reset simulation, the SLVT share
(6.1%) and the starting utilization (46.6%). The plan's own clock aims stay missed (`make
check-clock`: 63.5 ps of skew and 471.4 ps of insertion at SS, the port registers 49.4 ps apart;
`signoff/pending`).

The abort revision's final database is run a11: `make abort` on e07, with every clock net held
through the ECO's detailed route and the tracks that the clock trunk's spacing rule keeps free
blocked during it (`runs/a11-trunk-spacing.rst`). Its own checks pass: 204 cells added and none
moved (limit 250); both new flops on a leaf of e07's tree, whose cells, macros and clock wires are
unchanged (802 of 803 clock nets with equal wires, and the new flops' leaf keeping its 134 wire
shapes and adding 8); scan shift through all nine chains (4,896 flops). `signoff run
signoff/cle_slice_abort.toml --record` judged it:

- abort revision (a11): `SIGNOFF OPEN cle_slice_abort (not signed off): 27 passed; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record`

Hold passes at FF in both modes (+0.9 ps, a `load_data[54]` port path). Frozen, routing, DRC, LVS,
IR drop (1.88%), the function checks and the goals pass, the 3-cycle abort goal among them. Open, and in
`signoff/pending`: setup -3.8 ps at SS on 1 endpoint (a window refill path through the ECO's lane
mask gates) and 4 pins over the slew limit at SS on two base repeater nets.

**The base revision passes sign-off; the abort revision does not, so the design is not signed off.**

Release 1.0 (commit 7085727, `runs/release-1.0.rst`) was built from the earlier base e03 and its
abort revision a06, and neither of its revisions was signed off. The hand-off views (`make views`)
were last written from e03 and a06; they have not been built from e07 and a11. The runs since then, and what
each decided, are in `runs/`.

The RTL is frozen at commit 9426cc4 (Ulverston-CLE slice plan, section RTL freeze). From then on an
RTL change needs a reason from a report, a review or a failing test, named in its commit. Line and
branch coverage (90%) and the mutants run in CI with the rest of the function checks, for both
revisions.

## Abort revision

The abort revision adds frame abort on the reserved ingest bit (interface specification, section
Abort revision). Its RTL, model and testbench changes are patches in `eco/`, which `make
eco-source` applies to a copy. `make abort` runs the ECO on the base's final database:

- `flow/abort_eco.tcl` adds the logic, finds the base's nets by simulating their cones, checks
  the edited netlist by simulation against the patched RTL's netlist, mends hold, slew and the
  setup of the start nets that it loads, places the new cells with every start cell locked, and
  writes the design as DEF with its global routes. The two `abort_clear` flops sit on the lane
  pending flops' clock leaf and in their scan chain.
- `flow/abort_route.tcl` runs the detailed route in a session of its own, on that DEF, with every
  clock net made a special net whose wires are special wires of the same shapes, so that the
  router cannot move them. Such wires carry no spacing rule, so the tracks that the trunk's rule
  keeps free beside its wires are blocked for the route. The two new sinks reach their leaf
  through a tap: a pin laid over one of the leaf's wire segments, which the router joins them to.
- `flow/abort_hold.py` gives the clock nets their own DEF text back and joins the tap's wires to
  the leaf, and `flow/abort_fill.tcl` places fill and writes the database that the finish takes to
  GDS.

Mutants of the abort revision that survived earlier draws and were judged equivalent, not
proved, are listed in the slice plan (section Verification).

## Targets and results

Figures come from the run and commit named. Flow figures are the flow's own estimates, not
sign-off timing.

| target | limit | measured | where |
|---|---|---|---|
| hashed frames, voxels per cycle | at least 4.0 | 4.000 | bench run workload, bbb8f5a |
| cluttered frames, voxels per cycle | at least 3.0 | 3.667 (model 3.603) | bench run workload, bbb8f5a |
| first result beat after the last voxel | at most 10 cycles | 10 (7 with the readout idle) | bench run workload, bbb8f5a |
| continuation after its parent, worst row | at most 6 cycles | 4 | bench run chains, bbb8f5a |
| abort revision: next frame after an abort | at most 3 cycles | 3 over 178 aborts | a11 sign-off, flow d515c73 (goal `bench_abort_accept_cycles`) |
| abort revision: cells added or moved by the ECO | at most 250 | 204 added, 0 moved | a11 (flow d515c73), `make checks-abort` |
| abort revision: new flops on leaf nets of the base's tree, clock tree frozen | every one | 2 of 2; tree cells, macros and clock wires unchanged (the new flops' leaf adds 8 shapes) | a11 (flow d515c73), `make checks-abort` |
| abort revision: scan shift of the ECO netlist | every chain | 9 of 9 chains, 4,896 flops | a11 (flow d515c73), `make checks-abort` |
| die area | at most 68,200 um2 | 66,067 um2 (566.17 x 116.69 um); release 1.0: 68,198.6 um2 | n1 floorplan, a842ee0; r10 sign-off, 5304b3c |
| utilization at the start | 46% | 46.6% on the floorplan's database; release 1.0: 44.5% | n1 and e03, `make check-utilization` |
| setup at SS, 900 MHz, 5% OCV, 30 ps | WNS at least 0 at sign-off | +30.8 ps, output setup +236.6 ps; abort revision: -3.8 ps on 1 endpoint (open), output setup +236.2 ps; release 1.0: -14.6 ps, output -8.2 ps | e07 sign-off, flow bcadf2c; a11 sign-off, flow d515c73 |
| hold at FF, 8 ps | at least 0 | +1.18 ps (e06: -1.06 ps); abort revision: +0.9 ps (a10: -5.0 ps); release 1.0: +2.1 ps | e07 sign-off, flow bcadf2c; a11 sign-off, flow d515c73 |
| slew | 0.32 ns | no pin over; abort revision: 4 pins over at SS, worst 0.3316 ns (open); release 1.0: 9 pins over | e07 sign-off, flow bcadf2c; a11 sign-off, flow d515c73 |
| port registers from their mean | 55.6 ps | 33.9 ps at SS | e07 sign-off, flow bcadf2c |
| clock skew and insertion (plan's aims) | 50 ps, 350 ps | 63.5 ps, 471.4 ps at SS; 36.3 ps, 310.5 ps at FF | e07, `make check-clock` on the final database (fails) |
| SLVT share | at most 28% of cells | 6.1% | e07, `make check-vt` |
| global route overflow | none | 18 (17 on M6) | n8, a0002db |
| static IR drop | under 2% per rail | VDD 1.88%; abort revision 1.88%; release 1.0: 1.57% | e07 sign-off, flow bcadf2c; a11 sign-off, flow d515c73 |
| detailed routing | no violations | none after the timing ECO's second route; sign-off routing check passes | e07 |
| DRC | clean | pass | e07 sign-off, flow bcadf2c |
| LVS | clean | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | e07 sign-off, flow bcadf2c |
| sign-off function and logic checks | pass | pass: bench, coverage, mutants, equivalence, RTL match, gate-level simulation, structure, crossings | e07 sign-off, flow bcadf2c |
| own checks on the final netlist | pass | scan shift of all nine chains (4,894 flops) and the SRAM enables, four-state reset: pass | e07, `make check-scan`, `make check-xprop` |

## What the project needs

- `signoff` (the machine's sign-off command, version 1.6d); only its `SIGNOFF PASS` is a sign-off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD and Yosys (read_slang).
- Verilator 5 and Icarus Verilog, Python 3.

## Use

| command | what it does |
|---|---|
| `make test` | reference model report, issue-window unit bench, top-level bench, RTL scan-port bench (`scan_out` tied low) |
| `make signoff-function` | `signoff run` of lock, design, bench, coverage and mutants |
| `make signoff-function-abort` | the same five checks on the abort revision's patched sources |
| `make global-place` | synthesis, scan swap, floorplan, power grid, global placement and scan stitching (as far as CI runs) |
| `make place` | the same, then legal placement |
| `make check-placed` | holds the placed design to the floorplan and scan targets |
| `make signoff-early` | `signoff run --early` on the placed database |
| `make finish` | clock tree, routing, the timing ECO on the routed database in two passes (`flow/eco.tcl`; `RUN_ECO=0` leaves it out), fill and GDS |
| `make views` | hand-off views of both revisions: GDS, netlist, LEF, a Liberty model and SPEF for each corner, an SDC for each mode (`VIEWS_REVISIONS=base` before the abort database exists) |
| `make eco-source` | the abort revision's sources: the base with `eco/*.patch` applied, under `build/eco/src` (`make -C build/eco/src bench` runs its bench) |
| `make abort` | the abort revision: synthesis of the patched RTL as the reference, then the frame-abort ECO on the base's final database, its route with the clock nets held, fill and GDS |
| `make checks-abort` | the abort revision's own checks: cells added or moved, new flops on leaf nets of the base's tree with the tree's cells and every clock net's wires kept, scan shift of the ECO netlist |
| `make abort-picture` | routed layout picture of the abort revision (`runs/abort_routed.png` is a06's) |
| `make checks` | the own checks: scan shift, four-state reset, SLVT share, utilization (on the floorplan's database), clock |
| `make port-paths` | the result port paths of the final database at SS, stage by stage, with places, routed layers and the beat select fan-out (`MEASURE_DB`, `MEASURE_SPEF`) |
| `make eco-parasitics` | the timing ECO's changed nets on placement estimates, global-route parasitics and extraction |
| `make signoff` | both revisions from a clean checkout to GDS, their own checks and `signoff run` on each (the base's checks and sign-off run beside the abort build; side jobs' logs in `build/signoff/logs`) |
| `bash .ci/run` | what CI runs: the function checks of both revisions and the unit tests beside the flow through placement |

Each own check has a `-bad` target (`make check-scan-bad` and so on) that plants a fault and
expects the check to fail. `make bench-rtl-scan-bad` ties `scan_out` to 1 in a copy of the RTL and
expects the scan-port bench to fail. Build outputs go to `build/`. The specification (Ulverston-CLE slice
plan), the port and register specification (Ulverston-CLE slice interface) and the Design review
record are in `doc/`. The run table, a record of each run that decided something and the own checks' good and bad runs are in `runs/`.
