================================================================
Runs n8, e06 and a08: the committed flow from an empty build
================================================================

Run n8 is ``make finish`` from an empty ``build/`` at commit a0002db: synthesis, floorplan,
placement, the clock tree, the global route stage, the detailed route and fill, all from the
committed files. Run e06 is the timing ECO (``flow/eco.tcl``) that the same invocation ran on n8's
routed database, with fill and GDS after it; e06 is the base's final database from then on. Run
a08 is ``make abort`` on e06's final database. The flow's threads were the committed ones: eight
for the stages up to the global route, 14 for the detailed route and the timing ECO, seven for the
abort ECO.

Beside n8 ran the abort revision's function checks (six jobs, the first 22 min), a CI run of a
clean clone (during the global route stage, 23.5 min) and the abort revision's synthesis. Beside
a08 ran the sign-off of e06 (eight jobs) and the own checks.

Stages and times
================

=========================================  ====================================
stage                                      n8 and e06
=========================================  ====================================
synthesis to the clock tree                28 min
global route stage (route, repair, route)  1 h 50 min
detailed route, five rounds                48 min, peak 36.9 GB
timing ECO with its route                  31 min, router peak 45.6 GB
fill, reports and GDS                      10 min
``make finish`` in all                     3 h 51 min, peak 46.7 GB resident
=========================================  ====================================

The timing ECO's router came within 1.4 GB of the machine's 47 GB on 14 threads; 24 GB of swap
were on.

Global route stage
==================

The stage gave run n6's figures exactly, as the same flow on the same placement: 18 overflow
(17 on M6), WNS -221.3 ps and TNS -25.89 ns before its repair, 429 slew violations and 2,514 long
wires repaired with 2,715 buffers, then WNS +0.6 ps and hold +10.0 ps with no failing endpoint.
n8's detailed route is the first route of that stage's output: its rounds ended at 30,952, 6,310,
4,974, 68 and 10 violations.

Timing ECO (e06)
================

Figures of the ECO script on its own extraction:

=========================================  ==============  ==============
figure (ECO's own extraction)              before          e06
=========================================  ==============  ==============
setup WNS at SS                            -44.6 ps        +18.6 ps
setup endpoints failing                    191             0
hold WNS                                   -10.2 ps        -0.3 ps
hold endpoints failing                     23              1
pins over the slew limit                   49              1
router markers left                        10              0
=========================================  ==============  ==============

The setup misses before the ECO were the readout's output registers (``u_readout.result_data``,
-44.6 ps), unlike e05's start, whose 16 misses were clock gate enables. The ECO added 75 cells
(47 for slew, 28 hold buffers at 26 ports and register inputs), resized 11, swapped 20 thresholds
and moved 4; its router cleared 102 nets of 177 to route, and its rounds went from 2,006
violations to 0. SLVT stayed at 6.1% of 58,144 cells.

Sign-off of e06
===============

``signoff run signoff/cle_slice.toml --record`` judged e06 (8 jobs, 31 min) with commit
6edca87's pending file, whose row for IR drop on VDD named e05's miss:

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst wire32856/A 0.3222 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst wire32856/A 0.3222 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.00106 ns (at least 0), load_data[31] to u_load.gen_word[3].word[31]$_DFF_P_/D; 3 of 12443 endpoints miss, by 0.0013 ns in all
            fail hold/shift/FF: -0.00106 ns (at least 0), load_data[31] to u_load.gen_word[3].word[31]$_DFF_P_/D; 3 of 12435 endpoints miss, by 0.0013 ns in all
    FAIL  ir           2 of 3 items passed
            fail pending/drop/VDD: nothing fails under the pending row cle_slice:ir:drop/VDD: remove the row
    SIGNOFF FAIL cle_slice (not signed off): 25 passed; failed: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================================  ====================  ====================
sign-off figure                            e05                   e06
=========================================  ====================  ====================
setup at SS                                +19.8 ps              +18.6 ps
output setup at SS                         +236.7 ps             +236.6 ps
hold at FF                                 +1.3 ps               -1.06 ps (3 endpoints)
pins over the slew limit at SS             0                     1 (0.3222 ns)
port registers from their mean, SS         34.9 ps               33.9 ps
static IR drop, VDD and VSS                2.0007% and 1.57%     1.88% and 1.57%
cell area                                  8,518 um2             8,523 um2
power                                      68.5 mW               68.6 mW
=========================================  ====================  ====================

Routing, DRC, LVS, the clocks, the function and logic checks and the goals pass. The record check
wrote the run's figures to ``runs/signoff.csv``.

- **Hold.** The three misses are ``load_data`` port paths into ``u_load.gen_word[3]``. On
  ``load_data[31]`` the port drives one hold buffer of the ECO (``eco_hold_434266``, BUFx2) and the
  input buffer, and the capturing register's clock arrives 37.6 ps after the clock from which the
  port budget counts. Before its edits the ECO read -4.1 ps there and gave the port one buffer; on
  its estimates after the edit it read at least +4.4 ps, on its own extraction after its route
  -0.3 ps, and sign-off reads -1.06 ps. The ECO does not look at hold again after its route.
- **Slew.** ``wire32856/A`` is the far end of a two-pin repeater net from ``wire32857`` (BUFx4f),
  the two 59 um apart in Manhattan distance. The ECO mends slew before its route, and its own
  extraction after the route also shows this one pin.
- **IR drop.** VDD reads 1.88% at the same place as e05's 2.0007% (hold30472, 175.1, 81.3 um),
  within the limit, so the pending row was removed. Nothing in the grid changed; the cells and
  the workload's power did (68.6 mW).

The pending file was then restated from this run (hold at FF and slew at SS listed, the IR row
removed, commit 52d8356), and ``signoff run --record`` judged e06 again with it (8 jobs, 30 min,
beside a08's route), with the same figures:

::

    SIGNOFF OPEN cle_slice (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks on e06
=================

``make check-scan``, ``check-xprop``, ``check-vt`` (6.1% SLVT) and ``check-utilization`` (46.6%)
pass. ``make check-clock`` fails the plan's aims: at SS 63.6 ps of skew and 471.4 ps of insertion,
the port registers 49.4 ps apart; at FF 36.3 ps, 310.5 ps and 27.1 ps apart.

``make check-abort-wire-bad`` on e06's final database (as both start and result) cleared the first
routed clock net (``clock_sram_net_1``) in a copy. The leaf check read 803 routed clock nets with
64,065 wire shapes, 802 of them equal, named the cleared net with 19 of its 19 shapes changed, and
failed, as expected.

Run a08: the abort ECO on e06
=============================

``make abort`` on e06's final database (seven threads, 1 h 08 min, peak 35.0 GB resident) added
191 cells and moved none of the start's. It put the two ``abort_clear`` flops after
``u_ingest.offer_pending[0]`` in chain 7, on the leaf ``clock_local_net_28``, gave lane 2's scan
buffer nets masked buffers for their logic loads, and added one hold buffer. Every path that it
joins keeps at least 52.2 ps of setup slack at SS on estimates (window refill; 124.8 ps before the
ECO). It rerouted 368 nets and cleared 2,950 more nets near new cells before the first route. The
route took one attempt, without DRT-1231: its rounds ended at 8,988, 552, 377, 29, 3, 3 and 0
violations in 49.6 min.

``make checks-abort`` on a08:

- ``check-abort-cells``: 191 cells added, moved or resized (limit 250), pass.
- ``check-abort-scan``: all nine chains shift (4,896 flops, chain 7 now 608 stages), no SRAM
  enabled while shifting, pass.
- ``check-abort-leaf``: **fails.** Both new flops sit on ``clock_local_net_28``, a leaf of e06's
  tree, and the tree's 802 cells and the macros are unchanged, but the clock wires are not. Of
  e06's 803 routed clock nets (64,065 wire shapes), 800 keep their wires. ``clock_local_net_28``
  has 100 of its 134 shapes changed and 66 new, so the router routed the leaf again rather than
  adding a branch to it; ``clock_local_net_44`` (46 of 134 changed, 18 new) and
  ``clock_local_net_27`` (1 new), leaves without a new sink, changed too. No retry ran, so the
  detailed router's own rounds moved these wires: the ECO keeps clock nets out of its clean-up and
  its retry, but does not fix their wires against the router.

Sign-off of a08
===============

``signoff run signoff/cle_slice_abort.toml --record`` judged a08 with commit 8de672f's
pending file, whose abort rows still named run a06's items (12 jobs, 37 min):

::

    FAIL  electrical   7 of 13 items passed
            fail slew/shift/SS: 29 pins over; worst abort_cell_167/A1 0.4668 ns (at most 0.32), spare_scatter_bufx2_0/A 0.4664 ns (at most 0.32)
            fail slew/shift/TT: 8 pins over; worst spare_scatter_bufx2_0/A 0.4403 ns (at most 0.32), abort_cell_192/A 0.4368 ns (at most 0.32)
            fail slew/shift/FF: 5 pins over; worst spare_scatter_bufx2_0/A 0.428 ns (at most 0.32), abort_cell_192/A 0.4234 ns (at most 0.32)
            (func: the same three)
    FAIL  slack        31 of 37 items passed
            fail hold/func/TT: -0.004592 ns (at least 0), u_ingest.lane_pending[1]$_SDFF_PN0_/QN to u_ingest.slot_frame[0]$_DFFE_PP_/SI; 1 of 12447 endpoints miss
            fail hold/func/FF: -0.010594 ns (at least 0), u_ingest.lane_pending[1]$_SDFF_PN0_/QN to u_ingest.slot_frame[0]$_DFFE_PP_/SI; 4 of 12447 endpoints miss, by 0.0126 ns in all
            (shift: the same two)
            fail pending/output_setup/func/SS: nothing fails under the pending row cle_slice_abort:slack:output_setup/func/SS: remove the row
            fail setup/func/SS: -0.007081 ns (at least 0), gen_bank[1].u_bank.link_frame$_DFF_P_/QN to u_scatter.gen_gate_buffer[1].gen_gate_group[11].u_clock_gate.u_icg/ENA; 7 of 12452 endpoints miss, by 0.02399 ns in all

    SIGNOFF FAIL cle_slice_abort (not signed off): 27 passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

Frozen, routing, DRC, LVS, IR drop, power, the function and logic checks and the goals (the
3-cycle abort goal among them) pass. The record check wrote the run's figures to
``runs/signoff.csv``.

- **Setup.** The miss is a base path that the ECO does not join: e06 passes it by +18.6 ps. The
  ECO's reroute (368 nets, and 2,950 nets near new cells cleared before the route) or its new
  cells took 25.7 ps from it; the ECO's own slack report covers only the paths that it joins.
- **Hold.** The worst miss is a scan path: ``u_ingest.lane_pending[1]/QN`` drives
  ``u_ingest.slot_frame[0]/SI`` with no cell between. The other endpoints were not read.
- **Slew.** ``abort_cell_167`` (OA221x2) sits 102 um east of its driver
  ``gen_bank[6].u_bank.sram_frame``, and ``abort_net_182`` runs from one BUFx4f at x = 131 um to six
  loads up to x = 279 um, ``spare_scatter_bufx2_0`` among them. The ECO checks the setup of the
  paths that it joins, not the slew of its own nets.

The pending file's abort rows were then restated from these items. The abort ECO is to mend them
at their causes, and to fix the clock nets' wires against the router, before the abort revision
is judged again.
