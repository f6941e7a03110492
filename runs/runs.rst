==========
Run table
==========

Each row is one run of the flow that decided something. WNS and TNS are setup figures at the slow
corner with 5% derates and 30 ps uncertainty, as the flow's own report gives them (ideal clocks,
estimated parasitics). Hold is at the fast corner, before the clock tree unless the stage says otherwise. From the clock
tree on, clocks are propagated. Overflow is the global
router's and DRC the detailed router's, where they ran. Cell area is the standard-cell area with taps.
The layout pictures ``placed.png`` (``make picture``) and ``routed.png`` (``make routed-picture``)
are of r10 and e07 (the routed one shows the wires of M2 to M7, drawn by ``flow/wire_picture.py``). Run r04 is recorded in
``r04-first-route.rst``, runs r05 and r06 in ``r06-route.rst``, runs r07 and r08 and their side runs
(r07b, r07d, r07p) in ``r07-scatter-array.rst``, run r09 and its side runs (r09w, r09m, r09n) in
``r09-first-routed.rst``, runs r10a, r10t and r10 in ``r10-clock-tree.rst``, runs r10r, e01 and a01 in ``a01-abort-eco.rst`` (e01's figures are after its edits, on estimates for the changed nets, and a01 is the abort revision's ECO), runs a02 and a03 in ``a02-abort-route.rst`` (a02, on r10r, was the abort revision until a06). Runs e02 and e03, the timing ECO taken through its router, and the stopped abort runs a04 (on e02) and a05 (on e03) are in ``e02-timing-eco.rst``; their WNS, TNS and hold are the ECO script's own figures on its extraction after the route, and e03 is the base's final database from then on. Run a06, the abort ECO on e03 and the abort revision from then on, is in ``a06-abort-route.rst``; ``abort_routed.png``, made by ``make abort-picture``, is its final database. Run rel is release 1.0, ``make signoff`` from a clean checkout of commit 7085727, in ``release-1.0.rst``; its base and abort databases equal e03's and a06's. Runs r11a, r11b and r11c, the first part of the detailed router's round 0 on release 1.0's
global-routed database (two and four threads, and a coarser routing-cell grid), are in ``r11-router-memory.rst``. Runs n1 to n7, the new base with the readout's output stage and the changed flow, e04 and e05, the timing ECO on n5, and a07, the abort ECO on e05, are in ``n1-new-base.rst``; their cell area is the design area that the flow reports less the SRAMs, and e04's and e05's figures are the ECO script's own on its extraction after the route. e05 is the base's final database from then on. Runs n8 (the committed flow from an empty build),
e06 (its timing ECO) and a08 (the abort ECO on e06) are in ``n8-committed-flow.rst``; e06's figures
are the ECO script's own on its extraction after the route, its cell area sign-off's, and e06 is
the base's final database from then on. Runs e07 (the timing ECO in two passes on n8's routed
database), a09 (the abort ECO with the clock nets held, on e06, stopped) and a10 (the same on e07)
are in ``e07-a10-held-clock.rst``; e07's figures are the ECO script's own on its extraction after
its second route, its cell area sign-off's, and e07 is the base's final database from then on.
Run a11, the abort ECO on e07 with the trunk's free tracks blocked during its held route, is in
``a11-trunk-spacing.rst``; its WNS, TNS and hold are the finish report's, its cell area
sign-off's, and a11 is the abort revision from then on.
The RTL column names the RTL commit. The flow of r07
is commit c9e03b5. Global-route figures are the
stage's own, with both corners in one session. For r06 a session of its own read +9.3 ps.

======  ===========  ============  ====================  ==========  ==========  ===========  ==========  =========  ==============
run     EDGES        RTL commit    stage                 WNS (ps)    TNS (ns)    hold (ps)    overflow    DRC        cell area
======  ===========  ============  ====================  ==========  ==========  ===========  ==========  =========  ==============
r01a    1,024        6cfe84b       detailed placement    -2,008      -10.5       -12.4        not run     n/a        8,411 um2
r01b    1,024        6cfe84b       detailed placement    -157        -82.7       -12.5        see r01     n/a        not recorded
r02     768-1,024    6cfe84b       synthesis only        n/a         n/a         n/a          n/a         n/a        see r02
r03     832          02aa494       detailed placement    -3.1        -0.003      -12.6        not run     n/a        7,233 um2
r04     832          9426cc4       detailed placement    -36.3       -0.40       not kept     n/a         n/a        not kept
r04     832          9426cc4       clock tree, repair    +0.7        0.0         +10.0        n/a         n/a        7,815 um2
r04     832          9426cc4       global route          not kept    not kept    not kept     541         n/a        not kept
r05     832          9426cc4       global route          not kept    not kept    not kept     541         n/a        not kept
r06     832          9426cc4       global route          -187.4      -5.12       -49.8        0           n/a        not kept
r06     832          9426cc4       3 of 30 route rounds  n/a         n/a         n/a          0           32,861     not kept
r07     832          9426cc4       detailed placement    -9.5        -0.03       not kept     n/a         n/a        6,959 um2
r07     832          9426cc4       clock tree, repair    +0.3        0.0         +10.0        n/a         n/a        7,157 um2
r07     832          9426cc4       global route          -129.3      -4.95       -107.2       6           n/a        7,157 um2
r07     832          9426cc4       1 of 30 route rounds  n/a         n/a         n/a          6           65,875     7,157 um2
r07b    832          9426cc4       global route          -96.5       -0.99       -52.1        0           n/a        7,157 um2
r07d    832          9426cc4       global route          -95.1       -3.34       -125.5       10          n/a        not kept
r07p    832          9426cc4       60% of route round 1  n/a         n/a         n/a          6           26,958     7,157 um2
r07d    832          9426cc4       1 of 2 route rounds   n/a         n/a         n/a          10          38,644     not kept
r08     832          9426cc4       detailed placement    -25.5       -0.17       not kept     n/a         n/a        not kept
r08     832          9426cc4       clock tree, repair    +0.5        0.0         +10.0        n/a         n/a        not kept
r08     832          9426cc4       global route          -177.8      -7.28       -100.6       3           n/a        not kept
r08     832          9426cc4       1 of 30 route rounds  n/a         n/a         n/a          3           60,277     not kept
r09     832          9426cc4       detailed placement    +19.5       0.0         not kept     n/a         n/a        not kept
r09     832          9426cc4       clock tree, repair    +5.9        0.0         +10.0        n/a         n/a        7,392 um2
r09     832          9426cc4       global route          -196.5      -9.62       -102.3       3           n/a        7,392 um2
r09     832          9426cc4       5 of 5 route rounds   n/a         n/a         n/a          3           23         7,392 um2
r09w    832          9426cc4       global route          -298.1      -38.0       -165.4       24          n/a        not kept
r09m    832          9426cc4       global route          not run     not run     not run      4           n/a        7,392 um2
r09n    832          9426cc4       detailed placement    +30.5       not kept    not kept     n/a         n/a        not kept
r09n    832          9426cc4       global route          -169.3      -11.3       -53.6        3           n/a        not kept
r09n    832          9426cc4       5 of 5 route rounds   n/a         n/a         n/a          3           0          not kept
r10a    832          c92d02c       5 of 5 route rounds   n/a         n/a         n/a          3           0          7,591 um2
r10     832          c92d02c       detailed placement    +11.1       0.0         not kept     n/a         n/a        not kept
r10     832          c92d02c       clock tree, repair    -13.8       not kept    +10.0        n/a         n/a        not kept
r10     832          c92d02c       global route          -168.5      -23.98      +6.6         1           n/a        not kept
r10     832          c92d02c       global route, repair  -112.0      -1.28       +10.0        1           n/a        not kept
r10     832          c92d02c       5 of 5 route rounds   n/a         n/a         n/a          1           6          7,286 um2
r10r    832          c92d02c       5 of 5 route rounds   n/a         n/a         n/a          1           6          not kept
e01     832          c92d02c       timing ECO, edits     +5.2        0.0         +4.3         n/a         not run    not kept
a01     832          c92d02c       abort ECO, routing    n/a         n/a         n/a          n/a         not ended  not kept
a02     832          c92d02c       abort ECO, routing    n/a         n/a         n/a          n/a         192 (1)    not kept
a03     832          c92d02c       abort ECO, routing    n/a         n/a         n/a          n/a         not ended  not kept
e02     832          c92d02c       timing ECO, routed    -23.8       -0.30       +2.4         n/a         2          not kept
e03     832          c92d02c       timing ECO, routed    -17.8       -0.14       +2.1         n/a         0          not kept
a04     832          c92d02c       abort ECO, routing    n/a         n/a         n/a          n/a         not ended  not kept
a05     832          c92d02c       abort ECO, routing    n/a         n/a         n/a          n/a         not ended  not kept
a06     832          c92d02c       abort ECO, routing    n/a         n/a         n/a          n/a         168 (1)    not kept
rel     832          c92d02c       timing ECO, routed    -17.8       -0.14       +2.1         n/a         0          not kept
rel     832          c92d02c       abort ECO, routing    n/a         n/a         n/a          n/a         168 (1)    not kept
r11a    832          c92d02c       10% of route round 0  n/a         n/a         n/a          1           n/a        not kept
r11b    832          c92d02c       10% of route round 0  n/a         n/a         n/a          1           n/a        not kept
r11c    832          c92d02c       30% of route round 0  n/a         n/a         n/a          1           6,588      not kept
n1      832          a842ee0       detailed placement    +25.3       0.0         not kept     n/a         n/a        8,302 um2
n1      832          a842ee0       clock tree, repair    +4.6        not kept    +10.0        n/a         n/a        8,500 um2
n1      832          a842ee0       global route          -249.1      -19.34      +3.0         11          n/a        not kept
n2      832          a842ee0       detailed placement    +27.3       0.0         not kept     n/a         n/a        7,697 um2
n2      832          a842ee0       clock tree, repair    +0.5        not kept    +10.0        n/a         n/a        7,899 um2
n2      832          a842ee0       global route          -189.8      -11.60      +3.4         4           n/a        not kept
n4      832          a842ee0       global route, repair  +2.6        0.0         +10.0        4           n/a        not kept
n4      832          a842ee0       5 of 5 route rounds   n/a         n/a         n/a          4           393        not kept
n5      832          a842ee0       5 of 5 route rounds   n/a         n/a         n/a          4           5          not kept
n6      832          a842ee0       global route          -221.3      -25.89      +3.1         18          n/a        not kept
n6      832          a842ee0       global route, repair  +0.6        0.0         +10.0        18          n/a        not kept
n7      832          a842ee0       global route          -116.4      -11.91      -0.6         10          n/a        not kept
n7      832          a842ee0       global route, repair  0.0         0.0         +6.9         10          n/a        not kept
e04     832          a842ee0       timing ECO, routed    +19.3       0.0         -10.8        n/a         0          not kept
e05     832          a842ee0       timing ECO, routed    +19.8       0.0         +0.8         n/a         0          not kept
a07     832          a842ee0       abort ECO, routing    n/a         n/a         n/a          n/a         0          not kept
n8      832          a842ee0       global route          -221.3      -25.89      +3.1         18          n/a        not kept
n8      832          a842ee0       global route, repair  +0.6        0.0         +10.0        18          n/a        not kept
n8      832          a842ee0       5 of 5 route rounds   n/a         n/a         n/a          18          10         not kept
e06     832          a842ee0       timing ECO, routed    +18.6       0.0         -0.3         n/a         0          8,523 um2
e07     832          a842ee0       timing ECO, 2 passes  +30.7       0.0         +1.3         n/a         0          8,525 um2
a10     832          a842ee0       abort ECO, routed     n/a         n/a         n/a          n/a         1 (2)      8,549 um2
a11     832          a842ee0       abort ECO, routed     -3.8        -0.004      +0.9         n/a         1 (2)      8,549 um2
======  ===========  ============  ====================  ==========  ==========  ===========  ==========  =========  ==============

(1) The router's last report. Sign-off's routing check on a02 found 5 violations, all of them the
base's leftovers, and on a06 none.

(2) A short between the tap net and the leaf that it joins, one net once the tap's wires are
given to the leaf; sign-off's routing check and DRC pass on a10 and a11.
