==================================
Run r07: scatter array and routing
==================================

Run r07 starts again from the floorplan, on the RTL of commit 9426cc4 and the flow of commit
c9e03b5 (eight threads). It changes three things against r04 to r06: the outline derived for the
frozen netlist (core 571.05 x 114.21 um), the accumulators of the scatter fixed on a grid before
global placement, and 0.6 um M8 straps. The global-route reserves are the platform's 25% again.

Cause
=====

In r06 the global placer had packed each of the 64 bit slices into a square of about 11 um (the
accumulators of one slice within 5.5 um of their mean in x and y) and spread the squares over the
scatter. The accumulators of one (buffer, group) were spread over the whole zone (37 um in x,
31 um in y), so each of the 624 select lines and its buffers spanned the scatter. r06's route guides
crossed the middle of the strip (x = 277.6 um) about 5,200 times on M2, M4 and M6, which hold about
7,300 tracks there, while the plan counts about 1,500 wires at the densest cut between banks.

Fix
===

``flow/scatter_array.tcl`` (``PRE_GLOBAL_PLACE_TCL``) fixes the 1,664 accumulators on a grid of 64
bands and 26 columns of 5.35 um before global placement. Band i lies level with the result pins of
slice i, and each column holds one (buffer, group). ``flow/global_place.tcl`` releases them once
global placement is done. Nets whose pins lie on both sides of a cut, after global placement:

==============================  ===========  ===========
cut                             r06          r07
==============================  ===========  ===========
x = 200 um (pair B)             1,257        1,475
x = 260 um                      3,949        3,002
middle of the scatter           3,805        2,865
east quarter of the scatter     3,179        2,968
==============================  ===========  ===========

The scatter is 12 um wider in r07, so its middle moved from 283 to 290 um and its east quarter from
310 to 320 um. After timing-driven
global placement the half-perimeter wire length was 834k um (970k in r06), and after detailed
placement the flow read -9.5 ps setup WNS (-36.3 ps in r04). The repair after the tree met setup
(+0.3 ps) and hold (+10.0 ps with the 10 ps margin) with 2,538 hold buffers, where r04 needed 5,083.

The logic of the crossbar still gathers in a square of about 100 x 80 um in the middle of the
array (``runs/placed.png``), so the accumulators of the outer bands and columns have long wires to
their gates. The read registers of banks 0 to 3 sit along the west side of the scatter, not in their
pair's column as the plan says, so the SRAM read data crosses the pairs.

Global route
============

With the platform's reserves the route kept 6 overflows, all in one gcell at x = 182.4 um where
the read data of banks 0 to 3 crosses pair B:

::

    M5             1398539        330842           23.66%             0 /  1 /  1
    M6             1241342        426310           34.34%             1 /  0 /  5
    Total          7935941       2125952           26.79%             1 /  1 /  6
    [INFO GRT-0018] Total wirelength: 1395745 um

Two side runs started from the same tree. r07b kept the smaller reserves of r06 (0.15 on M4 and M5,
0.10 on M6 and M7) and routed with no overflow and 1,228,034 um of wire. r07d placed at a density
of 0.40 instead of 0.60 and kept 10 overflows. Route guides across the middle of the scatter:

==============================  ===========  ===========
layer                           r06          r07
==============================  ===========  ===========
M2                              2,044        1,535
M4                              1,801        1,403
M6                              1,364        694
==============================  ===========  ===========

At its stage, with both corners in one session, the flow read -129.3 ps setup and -107.2 ps hold for
r07. These figures come from global-route parasitics and were not taken into the decision.

Detailed route
==============

The detailed router (eight threads) left about as many violations after its first round as in r06,
with the same mix, mostly end-of-line keep-out, shorts and spacing on M2 to M4:

::

    [INFO DRT-0199]   Number of violations = 65875.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1321      0    550      0     42      0    115      0
    EOL                  0   4665      0   1558      0   1055      0     84      0     38      0      2
    Metal Spacing      100   2091      0   3139      0   1005      0     85      0    329      0     26
    Short                0   7171    315   2278     49   1501     30    217      0    126     36     78
    eolKeepOut           0  20544      0   5065      0   5096      0    450      0     34      0     35
    [INFO DRT-0267] cpu time = 05:36:51, elapsed time = 00:43:48, memory = 30944.25 (MB), peak = 33049.98 (MB)

==============================  ===========  ===========
first round                     r06          r07
==============================  ===========  ===========
violations                      68,617       65,875
time                            66 min       44 min
wire length                     1,357,791    1,237,630
==============================  ===========  ===========

The run was stopped in its second round. The crossing wires of the scatter were therefore not what
held the router up. The violations sit on the layers of pin access, so the next suspects were local.

Side runs on the router
=======================

Two suspects were tried on copies of r07's databases, each with at most two router rounds and the
counts compared at equal progress through the first round.

- Power-grid via stacks (r07p). Every M5 strap meets every rail of its net with a stack from M2,
  whose M3 and M4 pads sit in the pin-access tracks, and the M5 straps of each rail stood 5.4 um
  apart. r07p rebuilt the grid with 10.8 um before detailed routing (a ``PRE_DETAIL_ROUTE_TCL`` of
  its own, 73,081 supply shapes instead of 140,031). At 60% of the first round it had 26,958
  violations against r07's 30,785, so the stacks account for about an eighth.
- Cell density (r07d). r07d is placed at a density of 0.40 instead of 0.60 (its own tree and
  global route, 10 overflows), and routed with the same rebuilt grid. At 60% of the first round it
  had 17,909 violations against r07p's 26,958, and the round ended with 38,644 (r07: 65,875) in
  38 minutes:

::

    [INFO DRT-0199]   Number of violations = 38644.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   3593      0    642      0    345      0     19      0     11      0      1
    Metal Spacing       92   1350      0   1282      0    316      0     29      0    143      0      9
    Short                0   4094    141    914     14    447      6     49      1     55     32     49
    eolKeepOut           0  16638      0   2081      0   1591      0     96      0     34      0     39

The lower density removed most of the violations on M3 and M4, but M2's end-of-line keep-out
(16,638 against 20,544) barely moved. The crossbar is mapped mostly to OA22x2, OA21x2, OA211x2 and
OA222x2 (21,300 of the 50,566 cells), whose pins are reached on M2, and in r07 about 80 bins of
10 x 10 um in the middle of the scatter were 50 to 62% full.

Run r08
=======

Run r08 is the flow as committed after r07, with the M5 straps of each rail 10.8 um apart and the
density still at 0.60. Placement read -25.5 ps, the repair after the tree met setup (+0.5 ps) and
hold (+10.0 ps) with 2,636 hold buffers, and global routing kept 3 overflows (1,382,313 um of wire).
Its detailed routing was meant to be held back while r07d routed, but a script that was to stop it
ended only its wrapper, so both routers ran at once. The out-of-memory killer then ended r07d early
in its second round, so r07d has no violation report with locations. r08's first round left
60,277 violations (r07: 65,875), with the same mix, and it was stopped there:

::

    [INFO DRT-0199]   Number of violations = 60277.
    Short                0   7057    326   2132     35   1063     14    111      1     59     24     38
    eolKeepOut           0  19977      0   4952      0   4621      0    387      0     27      0     21
    [INFO DRT-0267] cpu time = 05:40:17, elapsed time = 00:44:37, memory = 29776.34 (MB), peak = 31663.70 (MB)

After r08 the flow places at a density of 0.40 (r07d's setting) and runs ``flow/clock_balance.tcl``
after the tree. Neither has been through a whole run of the flow yet.

Not run
=======

No run in this record finished detailed routing, so the ECO, fill, GDS, the routed picture and
``signoff run`` on a routed design did not run. The route timing figures rest on global-route
parasitics. V7.M7.EN.1, which the unrouted sign-off run of r06 reported on the old grid, was not
reproduced with the kit's deck on a window of the grid and is unconfirmed for the new one.
