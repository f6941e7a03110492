=====================================================
Release 1.0: ``make signoff`` from a clean checkout
=====================================================

Release 1.0 is the build of commit 7085727 from a clean checkout by ``make signoff``, which
rebuilt both revisions to GDS, ran the own checks of each and ``signoff run`` on each. Neither
revision is signed off: both verdicts are SIGNOFF OPEN, on the items listed in ``signoff/pending``.

The checkout and its two invocations
====================================

The checkout was cloned at commit 1b7b181 into an empty folder, with its ``build/`` linked to an
empty folder. The build ran in two ``make`` invocations, on eight threads (seven for the detailed
router), with other runs beside it:

1. At commit 1b7b181: ``make grt`` (1 h 19 min), then ``make signoff``. Its detailed route took
   2 h 05 min, and the invocation was stopped during the timing ECO's router. No result of the
   ECO was kept: ``make`` starts the ECO again from the routed database unless its output exists
   and matches.
2. The checkout was then updated to commit 7085727 and ``make signoff`` run again. Between the two
   commits only documents, run records, ``signoff/pending`` and the ``signoff`` target of the
   Makefile changed; the last now runs the base's own checks and sign-off beside the abort build,
   and the abort's own checks beside its sign-off. No input of a stage that had already run
   changed, so this invocation went on from the routed database: the timing ECO (52 min), fill,
   GDS and the routed picture (18 min), then the base's own checks and sign-off (55 min) beside
   the abort build (2 h 10 min), then the abort's own checks and sign-off.

Stage times on the longest path: synthesis to the clock tree 47 min, global route 32 min,
detailed route 2 h 05 min, timing ECO 52 min, fill and GDS 18 min, the abort build 2 h 10 min and
the abort's sign-off with its own checks 1 h 12 min: about 8 hours, with other runs beside it
(the release bars below, and in the first invocation an abort run of the main build). The first
invocation also spent some time between the global route and the detailed route that its log does
not account for, and the pause between the invocations is left out.

Base
====

Every stage repeated the committed runs: the global route gave r10's figures (setup -112.0 ps and
-1.28 ns of TNS after repair), the detailed router r10r's five rounds (36,827, 8,947, 7,492, 210
and 6 violations), and the timing ECO e03's edits (126 cells added, 142 resized, 80 threshold
swaps, 61 moved, 635 nets routed; router rounds from 4,535 to 0). The final netlist, DEF and SDC
have the same SHA-256 sums as e03's. The GDS files differ in their bytes, which hold the time of
writing.

Own checks (``make checks``):

::

    SCAN PASS
    XPROP PASS: no control output unknown after reset, every transfer completed
    PASS  vt_share: SLVT is 11.6% of 51024 cells (limit 28%)
    PASS  utilization: starting utilization between 43.9% and 45.5% meets 46% +/- 1, aspect 5.00:1 (5:1 +/- 2%)
    FAIL  clock_skew: slow: clk skew 70.1 ps over the aim of 50 (...); clk insertion 499.7 ps over the aim of 350 (...); clk port registers 50.8 ps apart, over the aim of 25 (...)
    FAIL  clock_skew: fast: clk port registers 34.1 ps apart, over the aim of 25 (...)
    own checks failed: check-clock

Sign-off (``signoff run signoff/cle_slice.toml -j 8``):

::

    SIGNOFF OPEN cle_slice (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup -14.6 ps on 11 endpoints, output setup -8.2 ps on 3, slew over 0.32 ns on 9 pins at SS,
1 at TT and 10 at FF, and hold +2.1 ps: e03's figures. The lock check was not applicable in this
run: the checkout stood where the command finds no locked limits beside it ("there is no
../shared/lock, so nothing was compared" in its words). ``signoff lock`` was run in the checkout
afterwards, once the limits could be found, and passed (``LOCK PASS``, 0 of 2 locked files
missing or changed); the abort revision's run below compared them as well.

Abort revision
==============

``make abort`` synthesised the patched RTL and ran ``flow/abort_eco.tcl`` on the base's final
database. It repeated a06: 189 cells added, none moved, the same slack table (window refill
105.0 ps, accumulator clear 321.6 ps after the edits, on estimates), 366 nets rerouted, DRT-1231
on ``u_window.cont_depth[5]`` in the third round and a second attempt ending on 168 router
markers. Its final netlist, DEF and SDC have the same SHA-256 sums as a06's.

Own checks (``make checks-abort``, beside the abort sign-off):

::

    PASS  abort_cells: 189 cells added, moved or resized (limit 250)
    PASS  abort_leaf: 2 new sinks on leaves of the start's tree, tree cells and macros unchanged
    flops    4380 scan flops in the netlist, 4380 on the chains  PASS
    SCAN PASS
    PASS  abort_bench: abort_accept_cycles 3 over 178 aborts (limit 3)
    abort checks passed

Sign-off (``signoff run signoff/cle_slice_abort.toml -j 8``):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 393 s
    PASS  lvs          7 of 7 items passed, 578 s
    PASS  routing      6 of 6 items passed, 3758 s
    PASS  mutants      2 of 2 items passed, 4325 s
    PASS  drc          3 of 3 items passed, 4340 s
    SIGNOFF OPEN cle_slice_abort (not signed off): 28 passed; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults

Setup -16.8 ps on 11 endpoints, output setup -6.8 ps on 3, slew over 0.32 ns on 10 pins at SS,
1 at TT and 10 at FF: a06's figures. The ``make signoff`` target ended with
``base: own checks 2, signoff 0; abort: ECO 0, own checks 0, signoff 0`` and failed, since the
base's own clock check failed. The routed picture that it drew has the same SHA-256 sum as
``routed.png``.

Release bars
============

``signoff run --release`` ran on each revision's final database in the same checkout, beside the
invocation above (with ``--out`` folders of their own):

::

    SIGNOFF FAIL cle_slice (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL cle_slice_abort (not signed off): 28 passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels, faults

The release bars admit no open item, so the pending rows for slack and electrical fail there.
Those two items keep the release bars from passing on both revisions; nothing else failed.
