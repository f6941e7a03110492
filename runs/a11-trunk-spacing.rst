=====================================================
Run a11: the abort route keeps the trunk's spacing
=====================================================

Run a11 is ``make abort`` on e07's final database, the same start as a10, with one change in
``flow/abort_route.tcl`` (flow commit d515c73): the tracks that the ``clock_trunk`` rule keeps
free beside each trunk wire are blocked during the held route. It was judged with the base e07.

Why a10 lost hold
=================

In a10 the abort revision missed hold at FF by 5.0 ps on 10 endpoints, on base paths that the ECO
does not join: ``load_data[54]`` into ``u_load.gen_word[3].word[54]``, which e07 passes by
+1.18 ps, and scan paths from ``gen_bank`` registers. Sign-off's FF reports of e07 and a10 were
read side by side for that path:

- Its data nets did not change: the port net, ``eco_hold_234319`` and ``input123`` carry the same
  load (9.18 fF on ``net122``).
- Its clocks did. Both arrivals come later in a10, along the trunk that e07 and a10 share: the
  port budget's edge, the mean clock arrival at the registers, moved from 273.4 to 282.5 ps, and
  the capture register's clock from 309.2 to 324.5 ps. The capture branch lost 6.2 ps more than
  the mean.

Sign-off's FF SPEF of both databases was compared net by net over the 803 clock nets, by a script
that is not kept in the tree. The 26 trunk nets are the only nets with a non-default rule
(``clock_trunk``: double spacing on M4 to M7). Eight of them gained 1.5 to 3.7 fF each, all in
coupling capacitance: ``clock_tap_2`` +3.7 fF, ``net30351`` (behind ``wire30356``) +3.0 fF,
``clock_trunk_net_3`` +2.8 fF, ``clock_trunk_net_2`` +2.5 fF. One more gained 0.7 fF, and the
rest nothing. No other clock net gained more than 0.5 fF.

The cause is the held route. A held net is a special net during the route, and a special net's
wires carry no non-default rule, so the router kept only the layer's own spacing to the trunk. A
second script, not kept either, read the DEF text for regular wires on the tracks next to each
trunk wire, over the trunk wire's length: e07's final DEF has none, and a10's routed DEF has
324.6 um of 83 nets there (297.2 um on M6, 26.9 on M7, 0.5 on M4, 0.1 on M5). These nets are among the 3,610 that the abort route drew.

The mend
========

``flow/abort_route.tcl`` now puts an obstruction on every track that a held wire's rule keeps
free beside it, as wide as the layer's wires and as long as the wire, and removes the obstructions
before it writes the routed DEF. On M4 to M7 the double spacing frees one track on each side. The
26 trunk nets got 22,856 obstructions. The ECO's other steps are unchanged.

Run a11
=======

Step 1 did what it did in a10: 204 cells added and none moved, 4 hold buffers, the slew repair's
10 cells, 380 nets rerouted and 3,229 more cleared near new cells, and the tap on
``clock_local_net_28``. The route (54 min, seven threads) held 803 nets as 36,407 rectangles and
31,210 vias and routed 3,610 nets. Its rounds ended at 13,146, 1,145, 674, 13, 1, 1 and 1
violations. The one left is the short between the tap net and the leaf at (129.595, 99.666) um on
M2, which is one net once the tap's wires are given to the leaf, as in a10. Fill took 1 min and
the finish 9 min.

After the route the tracks next to the trunk wires carry no regular wire, in the routed DEF and
in the final DEF. In sign-off's FF SPEF of e07 and a11, every clock net's capacitance is within
0.75 fF of e07's, and every trunk net's within 0.4 fF (-0.21 to +0.38 fF). The finish report
read hold +0.87 ps at the fast corner (e07: +1.10, a10: -9.12), setup -3.80 ps at the slow corner
(a10: -5.18) on the same window refill path, and the same four pins over the slew limit.

``make checks-abort`` on a11 passed:

- ``check-abort-cells``: 204 cells added, 0 moved, 0 resized (limit 250).
- ``check-abort-leaf``: both new sinks on ``clock_local_net_28``, a leaf of e07's tree, whose
  802 tree cells and 8 macros are unchanged. Of e07's 803 routed clock nets (64,065 wire shapes),
  802 have equal wires, and ``clock_local_net_28`` keeps its 134 shapes and adds 8.
- ``check-abort-scan``: all nine chains shift (4,896 flops, chain 7 with 608 stages), and no SRAM
  is enabled while shifting.

Sign-off
========

``signoff run signoff/cle_slice_abort.toml --record`` judged a11 (8 jobs, 66 min) with the
hold row taken out of the pending file and a10's setup and slew rows still in it:

::

    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 4 pins over; worst place27277/A 0.3316 ns (at most 0.32), place27275/A 0.3316 ns (at most 0.32)
            (shift: the same)
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.003803 ns (at least 0), u_ingest.slot_frame[1]$_DFFE_PP_/QN to u_window.entry_blocker[23]$_DFF_P_/D; 1 of 12452 endpoints miss, by 0.003803 ns in all
    SIGNOFF OPEN cle_slice_abort (not signed off): 27 passed; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

=========================================  ====================  ====================
sign-off figure                            a10                   a11
=========================================  ====================  ====================
setup at SS                                -5.2 ps (4 ends)      -3.8 ps (1 end)
hold at FF, func and shift                 -5.0 ps (10 ends)     +0.9 ps
hold at TT                                 +2.5 ps               +8.9 ps
pins over the slew limit, SS/TT/FF         4/0/0                 4/0/0
worst slew at SS                           0.3336 ns             0.3316 ns
static IR drop, VDD                        1.95%                 1.88%
cell area                                  8,549 um2             8,549 um2
``bench_abort_accept_cycles``              3                     3
=========================================  ====================  ====================

Frozen (clock tree, placement, pins, pin order, outline: no change), routing, DRC, LVS, IR drop,
power, the function and logic checks and the goals pass. The worst hold path is ``load_data[54]``
into ``u_load.gen_word[3].word[54]`` again, +0.9 ps at FF against e07's +1.18 ps. The
``link_frame`` paths into the three clock gate enables, which missed by up to 3.1 ps in a10, pass
by +10.2 ps and more: they too lost to the later trunk. The window refill path is the one setup
miss left. The four slew pins are a10's, no worse. The record check wrote the figures to
``runs/signoff.csv``, and the pending file's setup and slew rows were restated from a11's items.
The base e07 was signed off again beside the abort ECO's run, with the same figures:
``SIGNOFF PASS cle_slice: 28 passed``. a11 is the abort revision from then on.

What stays open
===============

- The abort ECO still has no look at hold after its route. a10's miss came from the route, and
  this run mends that cause, not the lack of a check. The worst hold path keeps +0.9 ps.
- Setup on the window refill path, whose cause was not traced: the ECO reads +53.4 ps there on
  its estimates.
- The four pins over the slew limit on the two base repeater nets ``_02593_`` and ``_02820_``.
