# Ulverston-CLE

Ulverston-CLE is the collision-bitmap lookup slice of a motion-planning processor. It takes the
occupied voxels of its 1,024-voxel region, four per cycle, reads each voxel's edge bitmap from eight
SRAM banks (`fakeram7_256x256`) and ORs the bitmaps into one result bit per roadmap edge, which leave
on the east edge as 256-bit beats. The block is closed flat in ASAP7 at 900 MHz (SS, 0.63 V, 100 C).

![Routed layout of run e06, wires of M2 to M7](runs/routed.png)

Routed layout of run e06 (RTL commit a842ee0, flow commit a0002db), the wires of M2 (blue), M3
(green), M4 (red), M5 (purple), M6 (orange) and M7 (cyan) drawn from the final GDS by
`flow/wire_picture.py`. The eight SRAMs stand on the south edge in four pairs; the scatter's
crossbar fills the middle, and the result bus leaves on M6 to the east edge. The placed picture,
cells coloured by unit, is `runs/placed.png` (run r10).

Release 1.0 is declared: it is commit 7085727, built by `make signoff` from a clean checkout
(record in `runs/release-1.0.rst`). **Neither revision is signed off.** Its verdicts:

- base: `SIGNOFF OPEN cle_slice (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults`
- abort revision: `SIGNOFF OPEN cle_slice_abort (not signed off): 28 passed; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults`

The own checks passed on both revisions except the clock aims of `make check-clock` on the base.
The release bars (`signoff run --release`) fail on both revisions, on slack and electrical only:
they admit no open item. The lock check was not applicable in the base's run of that build, since
the checkout stood where the command finds no locked limits; `signoff lock` passed there
afterwards, and the abort revision's run compared them. The release build repeated the committed
runs exactly: the base's final netlist, DEF and SDC are e03's, and the abort revision's are a06's,
so the figures below from e03 and a06 are the release's.

Since release 1.0 the base has changed, and the figures of release 1.0 in the sections below
(runs e03 and a06) describe the design before these changes. The RTL gives the readout a
registered output stage at the east edge, because both result port paths failed setup at sign-off
with the readout 350 um from the result pins (`runs/e03-port-paths.rst`); the first result beat
now leaves in 7 cycles, 10 behind a previous frame's readout. The flow sizes the outline at 46% of
the synthesized netlist, estimates wires with e03's extracted figures, limits wires to 120 um
between repeaters, draws the clock trunk and tap feeds at twice the spacing on M4 to M7, routes by
resistance, and mends hold in the timing ECO from the extracted figures. Run e06 is the new base's
final database (`runs/n8-committed-flow.rst`): the committed flow, its timing ECO included, run by
`make finish` from an empty build at commit a0002db in 3 h 51 min. `signoff run` judged it with
the pending file of commit 52d8356:

- base (e06): `SIGNOFF OPEN cle_slice (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record`

Setup (+18.6 ps at SS), output setup (+236.6 ps), static IR drop (VDD 1.88%, VSS 1.57%), the
clock checks, routing, DRC, LVS and the function checks pass. Open: hold at FF, -1.06 ps on three
`load_data` port paths, and one pin over the slew limit at SS (0.3222 ns against 0.32); both are
left after the timing ECO's own route, since the ECO mends hold and slew before it and does not
look again (`signoff/pending`). The record check wrote the run's figures to `runs/signoff.csv`.
The own checks pass on e06 except the plan's clock aims: `make check-clock` reads 63.6 ps of skew
and 471.4 ps of insertion at SS, and the port registers 49.4 ps apart.

The base before it, e05, was run n4's global route with the trunk's rule changed in place by
`scripts/trunk_rule_width.tcl` (it ran at commit ef1585a and is not part of the build), routed
and taken through the timing ECO. It passed hold (+1.3 ps) and slew and missed IR drop on VDD by
0.0007% (`runs/n1-new-base.rst`).

`make abort` on e06 (run a08) added 191 cells and moved none, and left every path that it joins at
least 52.2 ps of setup slack on estimates (the plan asks for 40 ps). Its route ended in one
attempt with no marker and no DRT-1231, in 50 min. Its cell count and scan checks pass. Its leaf
check fails: the new flops sit on a leaf of e06's tree and the tree's cells are unchanged, but
three clock nets' wires are not (the leaf that took the new flops, 100 of 134 shapes changed, and
two leaves without a new sink), moved by the detailed router's own rounds (`signoff/pending`,
`runs/n8-committed-flow.rst`). `signoff run signoff/cle_slice_abort.toml --record` judged a08 with commit 8de672f's pending
file, which still held run a06's rows:

- abort revision (a08): `SIGNOFF FAIL cle_slice_abort (not signed off): 27 passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record`

Slack fails (setup -7.1 ps at SS on 7 clock-gate enables that e06 passes by +18.6 ps; hold
-10.6 ps at FF on the scan path `u_ingest.lane_pending[1]` to `u_ingest.slot_frame[0]`), and so
does electrical (29 pins over the slew limit at SS, 8 at TT, 5 at FF, the worst two on the ECO's
own cells and nets). Frozen, routing, DRC, LVS, IR drop, the function checks and the goals, the
3-cycle abort goal among them, pass. The abort revision's pending rows now name a08's items, so the
same database would read SIGNOFF OPEN; that run has not been made. The abort revision's function checks (`make signoff-function-abort`, which CI
runs) pass at commit 4cfcfe7: bench, coverage (lines 99.2%, branches 96.9%) and mutants (30 of 30,
20 of 20), with `abort_accept_cycles` 3 over 178 aborts; sign-off now holds that figure to the
requirements' 3 cycles as a goal.
**Neither revision of the current commit is signed off.**

Release 1.0's flow was run r10's
(synthesis without OA33 and OA222, a clock tree built by `flow/clock_tree.tcl` with an H-tree
trunk, clock gates at leaf level, local trees of fixed depth and SRAM clock buffers, and repair at
global route) followed by the timing ECO on the routed database (`flow/eco.tcl`), which
`make finish` runs. Run e03 was that flow on r10r's routed database. `signoff run` judged its
final database in both modes and every corner, at commit 76e305d:
`SIGNOFF OPEN cle_slice (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record`
(figures in `runs/signoff.csv`, record in `runs/e02-timing-eco.rst`). Routing, DRC, LVS and hold
pass. Open: setup -14.6 ps at SS on 11 endpoints (the `result_ready` input into the beat select),
output setup -8.2 ps on 3 `result_data` endpoints, and 9 pins over the slew limit at SS (10 at
FF). Before the ECO (run r10) sign-off had left setup -30.1 ps, output setup -48.5 ps, hold
-11.0 ps, 304 slew pins and 6 router leftovers. The project's own clock aims stay missed
(`make check-clock`).

The abort revision is built by `make abort`, a script on the base's final database
(`flow/abort_eco.tcl`), and judged by `signoff run signoff/cle_slice_abort.toml`. Its judged
database is still run a06, `make abort` on e03's final database; its verdict is below. Routing, DRC,
LVS, hold and the frozen checks pass, and it carries the base's setup, output setup and slew
misses (setup -16.8 ps, output setup -6.8 ps, 10 slew pins at SS). Open items of both revisions
stand in `signoff/pending`. Hand-off views of both revisions are built by `make views`; the
base's were last written from e03, the abort revision's from a06.

On this machine the release build takes about 8 hours of stage time on its longest path. It ran in two invocations:
the first, at commit 1b7b181, was stopped in the base's timing ECO, and the second, at 7085727
(which changed only documents, run records, the pending file and the `signoff` target's order of
jobs), went on from the routed database; `runs/release-1.0.rst` gives the times and the steps.

The RTL is frozen at commit 9426cc4 (Ulverston-CLE slice plan, section RTL freeze). From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. Line and branch coverage
(90%) and the mutants run in CI with the rest of the function checks, for both revisions.

## Abort revision

The abort revision adds frame abort on the reserved ingest bit (interface specification, section
Abort revision). Its RTL, model and testbench changes are patches in `eco/`, which `make
eco-source` applies to a copy.

`flow/abort_eco.tcl` adds the logic to the base's final database. On e03's final database (run
a06, `runs/a06-abort-route.rst`) it added 189 cells and moved none (limit 250), put both new flops
on the lane pending flops' clock leaf and in their scan chain, passed its own logic-simulation
check against the patched netlist, and left every path that it joins at least 105.0 ps of setup
slack on estimates (the plan asks for 40 ps; the refill paths had 128.2 ps and the accumulator
clear 343.3 ps on e03 before the ECO). Its incremental detailed route stopped in its third round
on DRT-1231 at a pin of a cell that it had not touched (`u_window.cont_depth[5]`, as in every
abort run since a01, on both bases), cleared that cell's nets as scripted, and finished in a
second attempt. The router's last report lists 168 markers around the new cells, while sign-off's
routing check, DRC and LVS pass; the difference was not traced. `make abort` took 2 h 23 min.

`signoff run signoff/cle_slice_abort.toml` judged a06 at commit 1b7b181, with the
pending file of the commit that records it:
`SIGNOFF OPEN cle_slice_abort (not signed off): 27 passed; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record`
(figures in `runs/signoff.csv`). Its open items are the base's paths: setup -16.8 ps
on the 11 `result_ready` endpoints of the beat select and output setup -6.8 ps on 3 `result_data`
endpoints at SS, and 10 pins over the slew limit at SS (the base's 9 and one more on a base net),
1 at TT and 10 at FF. Hold passes at +1.9 ps. A first run on a06 ended in SIGNOFF FAIL only
because the pending file still held the routing and DRC rows of a02, under which nothing failed;
they were removed and the run repeated.

`make checks-abort` passed on a06: 189 cells added, moved or resized; 2 new sinks, both on leaves
of the base's tree; scan shift through all nine chains of the ECO netlist (4,380 flops); and
`abort_accept_cycles` 3 over 178 aborts. In both of a06's sign-off runs the mutants check
caught 30 of 30 and 20 of 20 mutants. Six earlier draws of that check on the abort revision left
survivors only on lines that the base already has. The bench's
`hashed_short` and `back_to_back` runs gained a crossbar pass and window-filling frames that kill
16 of them, and the 11 left are listed in the slice plan (section Verification) as judged
equivalent, not proved.

## Targets and results

Figures come from the run and commit named. Flow figures are the flow's own estimates, not
sign-off timing.

| target | limit | measured | where |
|---|---|---|---|
| hashed frames, voxels per cycle | at least 4.0 | 4.000 | bench run workload, bbb8f5a |
| cluttered frames, voxels per cycle | at least 3.0 | 3.667 (model 3.603) | bench run workload, bbb8f5a |
| first result beat after the last voxel | at most 10 cycles | 10 (7 with the readout idle) | bench run workload, bbb8f5a |
| continuation after its parent, worst row | at most 6 cycles | 4 | bench run chains, bbb8f5a |
| abort revision: next frame after an abort | at most 3 cycles | 3 over 178 aborts | `make signoff-function-abort` at 4cfcfe7 (sign-off's goal `bench_abort_accept_cycles`) |
| abort revision: cells added or moved by the ECO | at most 250 | 189 added, 0 moved | a06, `make checks-abort` at 1b7b181 |
| abort revision: new flops on leaf nets of the base's tree | every one | 2 of 2 | a06, `make checks-abort` at 1b7b181 |
| abort revision: scan shift of the ECO netlist | every chain | 9 of 9 chains, 4,380 flops | a06, `make checks-abort` at 1b7b181 |
| die area | at most 68,200 um2 | 66,067 um2 (566.17 x 116.69 um); release 1.0: 68,198.6 um2 | n1 floorplan, a842ee0; r10 sign-off, 5304b3c |
| utilization at the start | 46% | 46.6% on the floorplan's database; release 1.0: 44.5% | n1 and e03, `make check-utilization` |
| setup at SS, 900 MHz, 5% OCV, 30 ps | WNS at least 0 at sign-off | +18.6 ps, output setup +236.6 ps; release 1.0: -14.6 ps, output -8.2 ps | e06 sign-off, flow a0002db |
| hold at FF, 8 ps | at least 0 | -1.06 ps on 3 `load_data` port paths (fails; e05: +1.3 ps); release 1.0: +2.1 ps | e06 sign-off, flow a0002db |
| slew | 0.32 ns | 1 pin over, 0.3222 ns at SS (fails; e05: none); release 1.0: 9 pins over | e06 sign-off, flow a0002db |
| port registers from their mean | 55.6 ps | 33.9 ps at SS | e06 sign-off, flow a0002db |
| clock skew and insertion (plan's aims) | 50 ps, 350 ps | 63.6 ps, 471.4 ps at SS; 36.3 ps, 310.5 ps at FF | e06, `make check-clock` on the final database (fails) |
| SLVT share | at most 28% of cells | 6.1% | e06, `make check-vt` |
| global route overflow | none | 18 (17 on M6) | n8, a0002db |
| static IR drop | under 2% per rail | VDD 1.88%, VSS 1.57%; e05: VDD 2.0007%; release 1.0: 1.57% | e06 sign-off, flow a0002db |
| detailed routing | no violations | none after the timing ECO's route; sign-off routing check passes | e06, flow a0002db |
| DRC | clean | pass, on the 137 of 684 windows drawn | e06 sign-off, flow a0002db |
| LVS | clean | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | e06 sign-off, flow a0002db |
| sign-off function and logic checks | pass | pass: bench, coverage, mutants, equivalence, RTL match, gate-level simulation, structure, crossings | e06 sign-off, flow a0002db |
| own checks on the final netlist | pass | scan shift of all nine chains (4,894 flops) and the SRAM enables, four-state reset: pass | e06, `make check-scan`, `make check-xprop` |

## What the project needs

- `signoff` (the machine's sign-off command, version 1.6d); only its `SIGNOFF PASS` is a sign-off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD and Yosys (read_slang).
- Verilator 5 and Icarus Verilog, Python 3.

## Use

| command | what it does |
|---|---|
| `make test` | reference model report, issue-window unit bench, top-level bench |
| `make signoff-function` | `signoff run` of lock, design, bench, coverage and mutants |
| `make signoff-function-abort` | the same five checks on the abort revision's patched sources |
| `make global-place` | synthesis, scan swap, floorplan, power grid, global placement and scan stitching (as far as CI runs) |
| `make place` | the same, then legal placement |
| `make check-placed` | holds the placed design to the floorplan and scan targets |
| `make signoff-early` | `signoff run --early` on the placed database |
| `make finish` | clock tree, routing, the timing ECO on the routed database (`flow/eco.tcl`; `RUN_ECO=0` leaves it out), fill and GDS |
| `make views` | hand-off views of both revisions: GDS, netlist, LEF, a Liberty model and SPEF for each corner, an SDC for each mode (`VIEWS_REVISIONS=base` before the abort database exists) |
| `make eco-source` | the abort revision's sources: the base with `eco/*.patch` applied, under `build/eco/src` (`make -C build/eco/src bench` runs its bench) |
| `make abort` | the abort revision: synthesis of the patched RTL as the reference, then the frame-abort ECO on the base's final database, routing, fill and GDS |
| `make checks-abort` | the abort revision's own checks: cells added or moved, new flops on leaf nets of the base's tree with the tree's cells and every clock net's wires kept, scan shift of the ECO netlist |
| `make abort-picture` | routed layout picture of the abort revision (`runs/abort_routed.png` is a06's) |
| `make checks` | the own checks: scan shift, four-state reset, SLVT share, utilization (on the floorplan's database), clock |
| `make port-paths` | the result port paths of the final database at SS, stage by stage, with places, routed layers and the beat select fan-out (`MEASURE_DB`, `MEASURE_SPEF`) |
| `make eco-parasitics` | the timing ECO's changed nets on placement estimates, global-route parasitics and extraction |
| `make signoff` | both revisions from a clean checkout to GDS, their own checks and `signoff run` on each (the base's checks and sign-off run beside the abort build; side jobs' logs in `build/signoff/logs`) |
| `bash .ci/run` | what CI runs: the function checks of both revisions and the unit tests beside the flow through placement |

Each own check has a `-bad` target (`make check-scan-bad` and so on) that plants a fault and
expects the check to fail. Build outputs go to `build/`. The specification (Ulverston-CLE slice
plan), the port and register specification (Ulverston-CLE slice interface) and the Design review
record are in `doc/`. The run table, a record of each run that decided something and the own checks' good and bad runs are in `runs/`.
