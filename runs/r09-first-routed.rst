=========================================
Run r09: first whole run to a routed GDS
=========================================

Run r09 is the flow as committed after r08: placement at a density of 0.40, the M5 straps of each
rail 10.8 um apart, and ``flow/clock_balance.tcl`` after the tree. It starts from synthesis on the
RTL of commit 9426cc4. The stages up to global route are those of commit a269450 (eight threads).
Detailed routing, the ECO and the finish are those of commit 739a686 and later, named below. The
detailed router runs on seven threads and stops after four rounds; the ECO's router runs one more.

Placement and tree
==================

Detailed placement read +19.5 ps setup WNS (r07: -9.5 ps, r08: -25.5 ps), and the half-perimeter
wire length was 893k um, 676k of it horizontal. The crossbar now fills the scatter from edge to
edge (``runs/placed.png``).

``flow/clock_balance.tcl`` ran inside the flow for the first time. It moved no tree buffer and added
47 delay cells in four rounds:

::

    clock_balance: 2055 clk registers on port paths
    clock_balance: round 0, port registers 608.1 to 738.2 ps (mean 652.0), 37 cells added
    clock_balance: round 3, port registers 709.3 to 738.2 ps (mean 718.2), 0 cells added
    clock_balance: 0 buffers moved, 47 delay cells, port registers -19.6 to +19.3 ps from their mean (late, slow)

The repair after it met setup (+5.9 ps) and hold (+10.0 ps with the 10 ps margin) with 3,785 hold buffers
(r07: 2,538). ``make check-clock`` on the tree's database (placement parasitics, one corner a
session):

==========================================  ===========  ===========  ===========
figure                                      aim          SS           FF
==========================================  ===========  ===========  ===========
clk skew                                    50 ps        205.7 ps     179.6 ps
clk insertion, latest flop                  350 ps       761.6 ps     551.5 ps
port registers apart                        25 ps        35.7 ps      56.5 ps
SRAM clock pins ahead of the flops' mean    50 ps        38.5 ps      17.8 ps
==========================================  ===========  ===========  ===========

The skew is worse than r07's 149.7 ps: the balance delays the port registers, which are among the
latest flops already, and the tree itself still spreads its leaves over 200 ps.
``make check-vt`` read 7.4% SLVT, and ``make check-utilization`` 45.6% with every standard cell
(43.4% without the cells inserted for timing).

Global route
============

::

    M2             1259625        443179           35.18%             0 /  0 /  0
    M3             1602529        450293           28.10%             0 /  0 /  0
    M4             1236911        435643           35.22%             0 /  0 /  0
    M5             1449602        248428           17.14%             0 /  0 /  0
    M6             1249663        406127           32.50%             1 /  0 /  3
    M7             1247580         63596            5.10%             0 /  0 /  0
    Total          8045910       2047266           25.44%             1 /  0 /  3
    [INFO GRT-0018] Total wirelength: 1340489 um

``scripts/guide_density.py`` spreads the guides over bins of 12 um. In the scatter the horizontal
layers carry most of it: M2 0.45 to 0.51 of its tracks, M4 0.55 to 0.65 and M6 0.30 to 0.44, while
M5 carries 0.10 to 0.40 and M7 under 0.10. Outside the scatter and the pair columns every layer is
nearly empty. The crossbar's mask bits run east to west within a band of 1.78 um, so the band's
height, not the zone's area, bounds the horizontal tracks that they can use.

With both corners in one session the stage read -196.5 ps setup and -102.3 ps hold. These come
from global-route parasitics and decide nothing here.

Side runs at global route
=========================

- A wider scatter (r09w). The west and east zones hold little logic, so a copy of the flow narrowed
  both to 21.6 um and gave the scatter 201 um instead of 145. Its half-perimeter wire length rose
  to 1,002k um, global routing kept 24 overflows with 1,548,826 um of wire, and the stage read
  -298.1 ps setup. The mask-bit wires cross the whole scatter, so a wider zone lengthens them
  without easing the bands. The floorplan stays as it is.
- An M2 reserve (r09m). Global routing of r09's tree with 45% of M2 and 35% of M3 held back,
  instead of the platform's 25%, moved demand from M2 (443,179 to 355,593) to M4 and M5, and kept
  4 overflows with 1,407,478 um of wire. It has not been through the detailed router.

Detailed route
==============

The router (flow of commit 739a686, seven threads) ran rounds 0 to 4 and finished in 90 minutes,
with 23 violations left, all on M2 and M3:

::

    [INFO DRT-0199]   Number of violations = 39179.
    [INFO DRT-0267] cpu time = 02:52:50, elapsed time = 00:25:45, memory = 29163.66 (MB), peak = 31139.92 (MB)
    [INFO DRT-0199]   Number of violations = 10317.
    [INFO DRT-0267] cpu time = 03:28:44, elapsed time = 00:31:13, memory = 29904.45 (MB), peak = 33107.55 (MB)
    [INFO DRT-0199]   Number of violations = 9375.
    [INFO DRT-0267] cpu time = 02:22:54, elapsed time = 00:21:30, memory = 29229.98 (MB), peak = 33107.55 (MB)
    [INFO DRT-0199]   Number of violations = 245.
    [INFO DRT-0267] cpu time = 01:06:45, elapsed time = 00:10:31, memory = 28256.47 (MB), peak = 33107.55 (MB)
    [INFO DRT-0199]   Number of violations = 23.
    Viol/Layer          M2     V2     M3
    EOL                  3      0      0
    Metal Spacing        0      0      2
    Short                3      1      2
    eolKeepOut          12      0      0
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 09:58:26, elapsed time = 01:30:27, memory = 27558.03 (MB), peak = 33107.55 (MB)

Round 0 left as many violations as r07d's (38,644), but most of the drop came in round 3. Runs r04
to r08 were all stopped after their first or third round (r06: 68,617, 33,995 and 32,861), so they
were judged before the round that clears most of the violations; the runs that lowered round 0
(r07d and r09 against r07 and r08) were still the right direction, since round 0 sets the work of
the later rounds.

``scripts/drc_markers.py`` sorted the 10,317 markers after round 1 (report
``5_route_drc.rpt-1.rpt``) by the cell under them. Against the number of such cells in the design:

==============  ===========  ===========
cell family     markers      cells
==============  ===========  ===========
OA22            3,283        10,390
OA222           1,998        3,574
OA33            879          894
OA211           811          3,442
AND4            453          2,895
OA21            327          3,894
BUF             289          14,083
SDFH            274          4,378
==============  ===========  ===========

Nearly every OA33 and more than half of the OA222 carry a marker, against 2% of the buffers. 2,718
markers (26%) lie within 0.5 um of an M5 strap's centre, where the M2-to-M5 via stacks stand, on
about 11% of the area. All but 229 lie more than 5 um from an SRAM, and the scatter's columns of
the grid hold most of them. A side run (r09n) keeps OA33 and OA222 out of synthesis; see below.

Side run without OA33 and OA222 (r09n)
======================================

r09n synthesizes with OA33 and OA222 in the don't-use list as well and is otherwise r09's flow.
Synthesis gave 50,088 cells against 47,474, with 0.7% more cell area. Detailed placement read
+30.5 ps, the repair after the tree used 1,635 hold buffers (r09: 3,785), and global routing kept
3 overflows with 1,329,554 um of wire (r09: 1,340,489) and read -169.3 ps setup and -53.6 ps hold
with both corners in one session. Its detailed router (same settings as r09, seven threads)
finished with no violation in 63 minutes:

::

    [INFO DRT-0199]   Number of violations = 33985.
    [INFO DRT-0267] cpu time = 02:19:39, elapsed time = 00:20:52, memory = 29184.68 (MB), peak = 31066.33 (MB)
    [INFO DRT-0199]   Number of violations = 7966.
    [INFO DRT-0267] cpu time = 02:15:48, elapsed time = 00:20:21, memory = 29136.68 (MB), peak = 32411.94 (MB)
    [INFO DRT-0199]   Number of violations = 6600.
    [INFO DRT-0267] cpu time = 01:33:22, elapsed time = 00:14:13, memory = 28299.07 (MB), peak = 32411.94 (MB)
    [INFO DRT-0199]   Number of violations = 109.
    [INFO DRT-0267] cpu time = 00:46:38, elapsed time = 00:07:30, memory = 26100.83 (MB), peak = 32411.94 (MB)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 06:57:44, elapsed time = 01:03:24, memory = 24828.64 (MB), peak = 32411.94 (MB)

==============  ===========  ===========
round           r09          r09n
==============  ===========  ===========
0               39,179       33,985
1               10,317       7,966
2               9,375        6,600
3               245          109
4               23           0
time            90 min       63 min
==============  ===========  ===========

r09n went no further than the router: no ECO, finish or sign-off ran on it, and the committed
flow still synthesizes with OA33 and OA222. Taking them out of synthesis is the next change to
the flow, with a whole run and a sign-off run behind it.

Timing on the routed design
===========================

The ECO stage (``flow/eco.tcl``) read the routed database and extracted it, with both corners in
one session:

::

    Routed, extracted
    worst slack max 70.7
    tns max 0.0
    worst slack min -187.9
    tns min -142746.5
    setup endpoints failing: 0
    hold endpoints failing: 2125

A session of its own with the fast corner alone read -115.2 ps and 2,128 failing endpoints. The
worst path runs from a read register of bank 0 (``read_row[45]``, on the gated read clock, clocked
at 157.3 ps) to the scan input of ``gen_bank[4].u_bank.issue_addr[7]`` on the free-running branch,
whose clock arrives at 304.8 ps behind nine delay buffers that the tree builder put at the root of
that branch and three of the balance script's delay cells. The misses are scan inputs, where the
chains cross from one branch of the tree to another. The repair after the tree had met them with
placement parasitics.

ECO attempts
============

Three versions of the ECO ran on r09's routed database, and none finished:

1. ``repair_timing -hold`` after ``global_route -start_incremental``. The resizer re-estimated
   every new buffer's net through the global router (the stack was in
   ``grt::GlobalRouter::updateDirtyRoutes`` under ``rsz::RepairHold::makeHoldDelay``), and after
   40 minutes its first pass had not ended. Stopped.
2. ``estimate_parasitics -placement`` and the extracted SPEF read back before the repair. The
   session then read -164.5 ps setup and -101.7 ps hold, figures of neither extraction, and the
   setup repair stopped on ``[ERROR RSZ-0074] Failed to build tree from global routes``.
   The same with a second extraction in place of the SPEF read -77.8 ps and +9.7 ps. Stopped.
3. Delay cells inserted in front of each register input under the hold margin, from the extracted
   timing read once (``flow/eco.tcl`` as committed). It planned 2,670 inputs and inserted 7,513
   HB4xp67 cells, legalized them (largest move 4.3 um) and cleared the wires of 16,405 nets. Its
   detailed route then reported ``Completing 30% with 1604553 violations`` in round 0, many times
   what 16,405 rerouted nets could leave. It was stopped, and the cause is not found.

The finish therefore ran on the routed database as the router left it, without the ECO, and the
hold misses stand.

Finish and own checks
=====================

The finish (fill, final report, GDS merge) ran on the routed database as the router left it.
On the final database and netlist:

- ``make check-scan``: all nine chains shift (eight ``clk`` chains of 541 and 542 stages, the
  ``reg_clk`` chain of 46), 4,378 of 4,378 scan flops on the chains, no SRAM enabled while
  shifting: ``SCAN PASS``.
- ``make check-xprop``: no control output unknown after reset, ``XPROP PASS``.
- ``make check-vt``: SLVT 7.4% of 54,317 cells; ``make check-utilization``: 45.6% (43.4% without
  the cells inserted for timing).
- ``make check-clock`` with the final SPEF, one corner a session:

::

    clk       4338 flops, insertion 557.0 to 743.1 ps (mean 633.2), skew 186.2 ps (aims: insertion under 350, skew under 50)
    clk          8 SRAM clock pins, 574.9 to 635.3 ps, mean -21.1 ps from the mean of the clk flops
    clk       2055 port registers, -22.5 to +78.8 ps from the mean of every clk flop, 101.4 ps apart (aim under 25)
    clk       4338 flops, insertion 357.5 to 539.7 ps (mean 412.7), skew 182.2 ps (aims: insertion under 350, skew under 50)
    clk          8 SRAM clock pins, 388.8 to 413.9 ps, mean -7.1 ps from the mean of the clk flops
    clk       2055 port registers, -8.9 to +61.6 ps from the mean of every clk flop, 70.5 ps apart (aim under 25)

The first four lines are SS and the last three FF. The balance script's 38.9 ps on the tree's
estimates became 101.4 ps on the routed clock.

Sign-off
========

``signoff run signoff/cle_slice.toml -j 8 --out build/signoff/full --record`` ran twice on the
same database. The first run failed every check whose pending row no longer matched a miss (the
rows written while no routed database existed); those rows were removed, the open rows were
rewritten with r09's figures, and the second run gave the verdict below and ``runs/signoff.csv``.
Both took about half an hour on eight cores. The second run, on commit adfe316:

::

    SIGNOFF OPEN cle_slice (not signed off): 22 passed; open: routing, ir, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The open items:

::

    fail setup/func/SS: -0.11109 ns (at least 0), gen_bank[3].u_bank.read_valid$_SDFF_PN0_/QN to u_scatter.gen_gate_buffer[0].gen_gate_group[1].u_clock_gate.u_icg/ENA; 158 of 10930 endpoints miss, by 3.576 ns in all
    fail output_setup/func/SS: -0.14548 ns (at least 0), u_readout.beat_select[0]$_SDFFE_PN0P_/QN to result_data[27]; 132 of 293 endpoints miss, by 5.663 ns in all
    fail hold/func/FF: -0.10331 ns (at least 0), gen_bank[2].u_bank.read_row[48]$_DFF_P_/QN to gen_bank[0].u_bank.read_row[111]$_DFF_P_/SI; 443 of 10925 endpoints miss, by 10.81 ns in all
    fail slew/func/SS: 652 pins over; worst gen_bank[7].u_bank.read_row[105]$_DFF_P_/D 0.6195 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.086999 ns (at most 0.05555), u_register_port.row_drop_count[11]$_SDFF_PN0_/CLK at 0.7202, mean 0.6332; 132 of 2060 port registers over
    fail slew/func/TT: 320.49 ps (at most 60), gen_bank[0].u_bank.read_row[211]$_DFF_P_/CLK; 4 of 4388 pins over
    fail drop/VDD: 3.274 % (at most 2), 22.9 mV at clkbuf_regs_0_clk (174.96, 62.91)
    fail drop/VSS: 2.0364 % (at most 2), 14.3 mV at hold29823 (165.915, 65.88)
    fail shorts: 4 shorts: _22059_ to net24190 on M2 at 326.517 78.993 um, net19744 to net25616 on M2 at 326.599 78.957 um, net19625 to net26136 on M2 at 326.835 79.695 um, VDD to _12509_ on M3 at 283.409 47.250 um

The hold misses in shift mode equal those in func mode, since the flow's SDC leaves the scan
enable free. The slew misses are the read data of the SRAMs to the read registers (bank 7's worst),
which no repair after routing has touched. DRC passed on the 140 of 696 windows that the deck drew
(``--seed`` draws others); 55,247 markers lie in 16 rules that stock blocks break too and are not
judged.
