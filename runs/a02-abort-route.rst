==========================================
Runs a02 and a03: the abort revision routed
==========================================

Run a02 is ``make abort`` on r10r's final database, the same start and script as a01, taken to
the end. It is the abort revision that the README, the views and the sign-off figures below
describe. Run a03 tried a change to the script's placement and router rounds and was stopped.

a02: ECO, route and finish
==========================

The ECO repeated a01 line for line up to its router: 188 cells added, none of the start's cells
moved, 3 hold buffers, 364 nets rerouted, and the same slack table (window refill 101.2 ps at SS,
no joined path under the 40 ps margin, on estimates for the new nets). The router, on seven
threads, also repeated a01, and stopped in its third round on the same pin:

::

    [INFO DRT-0199]   Number of violations = 1579.
    [INFO DRT-0199]   Number of violations = 191.
    [ERROR DRT-1231] Pin u_window.cont_depth\[5\]$_DFFE_PP_/SE does not have access point
    ECO: DRT-1231 on u_window.cont_depth\[5\]$_DFFE_PP_, 5 of its nets lose their wires, route attempt 2

The second attempt kept the wires of the first and finished its five rounds:

::

    [INFO DRT-0199]   Number of violations = 1790.
    [INFO DRT-0199]   Number of violations = 379.
    [INFO DRT-0199]   Number of violations = 384.
    [INFO DRT-0199]   Number of violations = 206.
    [INFO DRT-0199]   Number of violations = 192.
    [INFO DRT-0267] cpu time = 05:43:29, elapsed time = 00:54:46, memory = 32599.80 (MB), peak = 35845.84 (MB)

Each attempt's first two rounds cover the whole die and took 26 to 34 minutes each, and the later
rounds about a minute. The whole stage, from the base's database to the abort revision's GDS, took
about two and a half hours, with bench builds and the base's views running beside it.

The router's own report lists 192 markers, 151 of them on M2, in the issue window between x = 120
and 250 um, and 112 of them name a net that the ECO added. Sign-off's routing check on the final
database found 5 violations, all of them the base's leftovers at (246.7, 95.8) and (283.3, 31.3),
and LVS passed. Why the router's last report and sign-off differ was not traced.

The flow's final report (both corners in one session, its own extraction) read setup -42.4 ps
with 85 endpoints, 16 hold endpoints and 314 slew pins.

Own checks (``make checks-abort``) on a02:

::

    PASS  abort_cells: 188 cells added, moved or resized (limit 250)
    PASS  abort_leaf: 2 new sinks on leaves of the start's tree, tree cells and macros unchanged
    flops    4380 scan flops in the netlist, 4380 on the chains  PASS
    srams    8 macros, 0 enabled while shifting  PASS
    SCAN PASS
    PASS  abort_bench: abort_accept_cycles 3 over 178 aborts (limit 3)
    abort checks passed

Sign-off
========

``signoff run signoff/cle_slice_abort.toml -j 12 --record`` on a02, with the bench of commit
7592fd8:

::

    OPEN  routing      5 of 8 items passed, 4070 s
    PASS  mutants      2 of 2 items passed, 4177 s
    OPEN  drc          3 of 4 items passed, 4191 s
    SIGNOFF OPEN cle_slice_abort (not signed off): 25 passed; open: routing, drc, slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

Routing, DRC, slack and electrical are open on the pending rows ``cle_slice_abort:*``; the other
25 checks passed, frozen, equiv and LVS among them. The DRC deck drew 140 of the 696 windows and
found the 2 markers of M4.S.1 at (283.26, 31.34) that the base has. In this draw the mutants check
left no survivor. The figures are in ``runs/signoff.csv`` under ``cle_slice_abort``.

The base was judged again beside it, on r10r's final database with the same bench
(``signoff run signoff/cle_slice.toml -j 6``, not recorded). It gave r10's figures to the tenth of
a picosecond, setup -30.1 ps, output setup -48.5 ps, hold -11.0 ps and 304 slew pins:

::

    SIGNOFF OPEN cle_slice (not signed off): 25 passed; open: routing, drc, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

A first sign-off run on a02, made before the abort revision had pending rows and before the
bench gained ``crossbar`` and ``window_fill``, was stopped after its routing check. Its slack and
electrical lines are the ones that the pending rows quote:

::

    fail setup/func/SS: -0.032572 ns (at least 0), gen_bank[4].u_bank.link_frame$_DFF_P_/QN to u_scatter.gen_gate_buffer[1].gen_gate_group[7].u_clock_gate.u_icg/ENA; 70 of 11341 endpoints miss, by 1.004 ns in all
    fail output_setup/func/SS: -0.048922 ns (at least 0), u_readout.beat_select[2]$_SDFFE_PN0P_/QN to result_data[102]; 21 of 293 endpoints miss, by 0.441 ns in all
    fail hold/func/FF: -0.010953 ns (at least 0), u_readout.frame_done$_SDFF_PN0_/QN to u_load.gen_word[3].word[16]$_DFF_P_/SI; 9 of 11336 endpoints miss, by 0.03537 ns in all
    fail slew/func/SS: 314 pins over; worst wire4172/A 0.4797 ns (at most 0.32), u_readout.frame_done$_SDFF_PN0_/D 0.4366 ns (at most 0.32)

These are the base's misses. The ECO starts from r10r's final database, which had no timing ECO,
and the paths that it joins keep their margin.

a03: padding and more router rounds, stopped
============================================

Taking the router's 192 markers at their word, a03 gave each new cell two sites of placement
padding on each side and the router twenty rounds. The new cells then moved 70.2 um in all while
being legalized (59.8 in a02), and the router's first two rounds left 1,462 and 224 violations.
In its third round it stopped with DRT-1231 on the same pin as a01 and a02. Sign-off's routing
check on a02 had by then found only the base's leftovers, so a03 was stopped and its change to
``flow/abort_eco.tcl`` was not kept.

The DRT-1231 stop on ``u_window.cont_depth[5]`` came back in three runs and with two placements of
the new cells, in the third round each time. Its cause was not found. It costs a second route of
about 55 minutes.
