===========================================
Runs r05 and r06: global and detailed route
===========================================

Runs r05 and r06 start from the clock tree of run r04 (RTL commit 9426cc4, eight threads) and take it
through routing. The clock tree, its repair and everything before it are r04's.

Global route
============

Run r05 skipped the stock stage's repair after global routing (``SKIP_INCREMENTAL_REPAIR``), since
in r04 that repair and its reroute had outlasted the run. The route itself gave the same overflow as
in r04 after 28 minutes, and the stage then stopped in the incremental reroute that it runs even
without the repair:

::

    Total          7526566       2547209           33.84%             7 /  1 / 541
    [INFO GRT-0303] Global routing runtime = 00:28:24
    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The congestion report placed 309 of the 437 congested gcells at x = 250 to 300 um, in one column of
gcells at x = 277.6 um that runs the full height of the strip. Every horizontal wire between the west
and east halves crosses the scatter column there, and the overflow was on the horizontal layers
(M2, M4 and M6) while M7 was used to 12.5%. The platform keeps 25% of every layer's tracks in
reserve for the detailed router, which M4 to M7, with no cell pins, do not need to that extent.

The fix is the project's own global-route stage (``flow/global_route.tcl``), which routes with
``-allow_congestion``, reports timing and writes the database without the stock stage's
incremental reroute, and smaller reserves of 0.15 on M4 and M5 and 0.10 on M6 and M7
(``flow/groute_setup.tcl``). Run r06 then routed without overflow:

::

    M2             1186106        407902           34.39%             0 /  0 /  0
    M4             1281261        437945           34.18%             0 /  0 /  0
    M6             1562862        564322           36.11%             0 /  0 /  0
    M7             1574632        115427            7.33%             0 /  0 /  0
    Total          8595465       2323269           27.03%             0 /  0 /  0

==================================  ==============  ==============
figure                              r04 and r05     r06
==================================  ==============  ==============
total overflow                      541             0
overflow on M6                      342             0
wire length                         1,670,841 um    1,511,342 um
==================================  ==============  ==============

The stage's timing, with both corners loaded in one session and parasitics estimated from the
global route, read -187.4 ps setup WNS, -5.12 ns TNS (149 endpoints) and -49.8 ps hold (347
endpoints). The same database in a session of its own, with the guides read back, read +9.3 ps at
SS with one corner and with both. The difference was not traced further, and the figures after
extraction decide the ECO.

Detailed route
==============

The detailed router (eight threads, at most 30 rounds) left far more violations than a design of
this size should:

::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 68617.
    [INFO DRT-0267] cpu time = 08:16:36, elapsed time = 01:05:57, memory = 31742.90 (MB), peak = 32855.36 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 33995.
    [INFO DRT-0267] cpu time = 10:03:44, elapsed time = 01:18:42, memory = 30858.18 (MB), peak = 35734.09 (MB)
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 32861.
    [INFO DRT-0267] cpu time = 07:52:21, elapsed time = 01:02:59, memory = 30289.30 (MB), peak = 35734.09 (MB)

The third round took an hour and removed only 1,134 violations, so the run was stopped at the start
of the fourth. r06 has no routed database, and the ECO (``make eco``), fill and GDS did not run on it. The router
writes its violation report only every fifth round, so the kinds of violation are not known. The
likely cause is the smaller global-route reserves on M4 to M7, which let the global router pack
those layers more tightly than the detailed router can finish. This is not confirmed. Next steps:

- Run the detailed router a few rounds on the saved global route to get its violation report.
- Take the reserves back towards the platform's 25% on the layers where the violations lie, and give
  the crossing wires room in the scatter column instead.

Clock tree trial
================

A scratch copy of r04's placement was given trees with the SRAM clock pins taken off the clock net
before the tree was built (tree only, no repair, SRAM clocks left unconnected, so the database is
not usable). ``make check-clock`` at SS:

=====================================  ==================  ==========  ====================
tree                                   insertion (ps)      skew (ps)   port registers (ps)
=====================================  ==================  ==========  ====================
r04, stock tree                        473.1 to 630.9      157.7       -42.4 to +76.6
SRAMs off the tree, M5 clock wires     451.2 to 570.3      119.0       -37.2 to +72.5
SRAMs off the tree, platform wires     471.9 to 625.1      153.2       -27.1 to +84.7
=====================================  ==================  ==========  ====================

The clock port reaches the mid-strip root through three repeaters (124 ps at SS), and the tree
builder puts eight delay buffers (168 ps) above the free-running flops to balance them against the
gated branches. The latest flops are free-running leaves at the west end, about 70 ps over the mean.
A script that moved late leaves to earlier nets one pass at a time diverged (skew 121, 284, 345,
369 and 698 ps over its passes), because each move loads the new net and delays its other sinks.
None of this reached the flow. Taking the SRAMs off the tree is worth keeping once they are hung
back on the tree ahead of their banks' flops.

Sign-off on the unrouted database
=================================

So that every check of ``signoff run`` meets the full design once, r06's global-route database was
taken through fill, the final report and GDS without detailed routing (flow variant ``unrouted``,
``SKIP_DETAILED_ROUTE = 1``) and judged with ``signoff run signoff/cle_slice.toml -D
variant=unrouted``. The verdict means nothing for the layout, but the checks that read the netlist
and the placement did their work:

::

    PASS  placement    4 of 4 items passed, 98 s
    FAIL  structure    5 of 7 items passed, 99 s
            fail constant_output: 9 constant outputs not listed under [[allow]] what = "constant_output": reg_rdata[16], ...
            fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[16], ...
    PASS  grid         7 of 7 items passed, 143 s
    FAIL  routing      4 of 6 items passed, 283 s
            fail opens: 57423 of 57744 signal nets open: ...
    PASS  macros       7 of 7 items passed, 301 s
    PASS  equiv        6 of 6 items passed, 378 s
    FAIL  crossings    2 of 3 items passed, 649 s
            fail unlisted/func: 1031 crossings with no [[crossing]] entry: u_register_port.ack (clk) to ...
    PASS  rtl          6 of 6 items passed, 1194 s
    ERROR power        0 of 1 items passed, 1220 s
            error run: extraction found no routed net; ...
    PASS  gatesim      22 of 22 items passed, 1309 s
    PASS  mutants      2 of 2 items passed, 1967 s

The timing checks (parasitics, slack, clocks, electrical, sdc, exceptions, constrained, corners),
power and IR stopped at extraction, and LVS found the same open nets as routing. Lock, design, size,
bench, coverage and the goals passed, and the record check failed because runs/signoff.csv has no
row yet. The whole run took 38 minutes at six threads, most of it in the DRC deck:

::

    FAIL  drc          3 of 5 items passed, 2256 s
            fail rule/M6.W.2: 257 of 'Max. vertical width of M6 : 640nm' at (142.86, 6.16) in cle_slice, ...
            fail rule/V7.M7.EN.1: 49 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (94.45, 96.94) ...

With no signal wires in the GDS, both rules were broken by the power grid. The via stacks from the
M5 straps up to the M8 straps leave M6 and M7 pads as tall as the 1.6 um M8 strap, over the
640 nm that the deck allows on M6. ``flow/power_grid.tcl`` must limit those stacks (fewer cut rows
per stack, or narrower M8 straps joined by several stacks); that changes the floorplan and needs a
new run from there.

Two findings were the project's own. The register port's upper write bits (``reg_wdata[31:16]``)
are never read and nine ``reg_rdata`` bits are 0 in every register, both as the interface
specification gives them, so they are now listed under ``[[allow]]`` with that reason. The register
bridge's request and acknowledge synchronizers and the held address, write data and read data were
not listed as crossings, so they are now, as a synchroniser pair and two qualified entries.
