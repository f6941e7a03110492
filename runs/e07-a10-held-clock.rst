=======================================================================
Runs e07 and a10: the timing ECO's second pass and the held clock wires
=======================================================================

Run e07 is the timing ECO (``flow/eco.tcl``) on n8's routed database, the same start as e06, with
two changes: a path from an input port takes a hold margin of 9 ps, 5 ps above the others, and a
second pass starts from the first pass's result and mends what its route and extraction left.
Run a10 is the abort ECO on e07's final database, with every clock net held through its detailed
route. Both ran on 14 threads for the timing ECO and seven for the abort route.

Run e07: the timing ECO in two passes
=====================================

A first try gave every hold path a margin of 10 ps. It asked for 180 buffers at 162 ports and
register inputs and stopped at the step's cap, so the larger margin went to the input ports only,
where e06 had lost 5 ps from the ECO's estimates to sign-off.

Figures of the ECO script on its own extraction:

=========================================  ==============  ==============  ==============
figure (ECO's own extraction)              before          after pass 1    after pass 2
=========================================  ==============  ==============  ==============
setup WNS at SS                            -44.6 ps        +15.9 ps        +30.7 ps
hold WNS                                   -10.2 ps        +1.5 ps         +1.3 ps
setup and hold endpoints failing           191 and 23      0 and 0         0 and 0
pins over the slew limit                   49              1               0
router markers left                        10              0               0
=========================================  ==============  ==============  ==============

Pass 1 added 102 cells (47 for slew, 55 hold buffers at 38 ports and register inputs), resized 11,
swapped 20 thresholds and moved 4, and routed 216 nets (37 min, peak 42.9 GB resident). Its
look at slew after the edits found one pin over on estimates, whose driver it could not make
stronger. Pass 2 read one pin over on its extraction and made that pin's driver two sizes
stronger, gave 7 ports one hold buffer each (``load_data[59]`` at +0.9 ps the worst), and routed
23 nets, whose rounds ended at 40, 3, 1 and 0 violations (36 min, peak 40.8 GB). Fill, reports
and GDS took 10 min.

Sign-off of e07
===============

``signoff run signoff/cle_slice.toml --record`` judged e07 (8 jobs, 32 min) with the base's hold
and slew rows taken out of the pending file:

::

    SIGNOFF PASS cle_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================================  ====================  ====================
sign-off figure                            e06                   e07
=========================================  ====================  ====================
setup at SS                                +18.6 ps              +30.8 ps
output setup at SS                         +236.6 ps             +236.6 ps
hold at FF                                 -1.06 ps (3 ends)     +1.18 ps
pins over the slew limit at SS             1 (0.3222 ns)         0
port registers from their mean, SS         33.9 ps               33.9 ps
static IR drop, VDD                        1.88%                 1.88%
cell area                                  8,523 um2             8,525 um2
power                                      68.6 mW               68.6 mW
=========================================  ====================  ====================

The worst hold path is still a ``load_data`` port path (``load_data[54]`` into
``u_load.gen_word[3].word[54]``), +1.18 ps at FF; the ECO's own extraction read +1.3 ps there. The
setup path at SS is ``load_addr[10]`` to ``u_load.write_pending``. Routing, DRC, LVS, IR drop, the
clocks, the function and logic checks and the goals pass. The record check wrote the figures to
``runs/signoff.csv``. e07 is the base's final database from then on.

Holding the clock wires
=======================

In run a08 the detailed router moved the wires of three clock nets, although the abort ECO kept
clock nets out of its own clean-up: the router rips up any regular net near its violations. The
sign-off command's notes (``signoff help closing``, section ECOs) add that a FIXED wire type does
not stop it, and give the way round: in a session read from DEF, make each held net special, with
its shapes as special wires, and route the rest. A special net is never routed. So the abort ECO now ends
after its global route, writes the design as DEF with the global router's guides, and
``flow/abort_route.tcl`` routes it in a session of its own, read from that DEF, with each of the
803 clock nets made special and its wires turned into special wires of the same rectangles
(``flow/abort_hold.py`` reads them from the DEF text). Afterwards the clock nets are regular again,
and ``abort_hold.py`` puts their own DEF text back. The leaf that takes the two ``abort_clear``
flops cannot get a new branch that way: a net that keeps its wires is routed again only where
violations lie (read in the router's source, not tried), so a new pin of it would stay open. The
two new sinks therefore move to a tap net whose other end is a block pin laid
exactly over one M2 segment of the leaf near them, and the tap's wires are given to the leaf
afterwards.

A scratch session on e06's DEF, with all 803 clock nets special, went through the router's pin
access and into its first round without a crash before it was stopped.

Run a09: the abort ECO on e06, held route
=========================================

Run a09 was ``make abort``'s steps on e06's final database in a variant of its own. Each try
stopped on a fault that the next one mended:

- The tap buffer step looked its buffer up by the name given to ``insert_buffer``, which the
  command extends; it now takes the driver of a moved load.
- ``repair_design`` stopped with RSZ-3006 where a load of a net that it buffered was dont_touch.
  Start cells are no longer dont_touch during the repair; a start cell that it resizes takes its
  old master back (none did).
- After ``global_route -end_incremental`` the tapped leaf had no wires: the global router clears
  the wires of a net whose pins changed, as a scratch test on e06 showed too. The held wires are
  now read from the DEF written before the tap (``abort_pretap.def``).
- The detailed router refused ``-bottom_routing_layer`` (DRT-0509); it takes the layers from the
  global router's settings, which the route session now sources.
- The router found the guides of every held net joined to no pin (DRT-0218); held nets now lose
  their guides.

The next try routed: its first round ended at 11,514 violations. It was stopped in the second
round to leave the machine's memory to a10.

Run a10: the abort ECO on e07
=============================

The ECO on e07's final database (step 1, 10.5 min) added 204 cells and moved none:

- The base's SPEF was read without the 186 start nets whose pins changed; they took placement
  estimates. No start net that gained loads had under 25 ps of setup slack at its driver, so no
  tap buffer was added.
- The slew repair of the new nets and the changed start nets added 10 cells and resized no start
  cell.
- Hold took 4 buffers: one on the abort input (``abort_cell_2/A``, -49.2 ps on estimates) and
  three in front of ``u_ingest.slot_frame[0]/SI`` (-25.3 ps), the scan path that failed hold by
  10.6 ps at sign-off in a08.
- Every path that it joins keeps at least 53.4 ps of setup slack at SS on estimates (window refill,
  124.9 ps before the ECO). It rerouted 380 nets and cleared 3,229 more near new cells.

The route (51.5 min, seven threads, router peak 33.8 GB) held 803 nets as 36,407 rectangles and
31,210 vias, one rectangle of the leaf under the tap's pin, and routed 3,610 nets. Its rounds
ended at 11,488, 965, 522, 18, 6, 2, 2, 1, 1 and 1 violations. The one left is a short on M2 between
the tap net and the leaf at (129.595, 99.666) um, where the tap's wire meets the leaf: the two are
one net once the tap's wires are given to the leaf. Fill took 1 min and the finish 9 min.

``make checks-abort`` on a10 passed:

- ``check-abort-cells``: 204 cells added, 0 moved, 0 resized (limit 250).
- ``check-abort-leaf``: both new sinks sit on ``clock_local_net_28``, a leaf of e07's tree, and the
  tree's 802 cells and the macros are unchanged. Of e07's 803 routed clock nets (64,065 wire
  shapes), 802 have equal wires, and ``clock_local_net_28`` keeps its 134 shapes and adds 8 for
  its new sinks.
- ``check-abort-scan``: all nine chains shift (4,896 flops, chain 7 now 608 stages), and no SRAM
  is enabled while shifting.

Sign-off of a10
===============

``signoff run signoff/cle_slice_abort.toml --record`` judged a10 (11 jobs, 45 min) with no abort
row in the pending file, since a08's rows no longer stood for this database:

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 4 pins over; worst place27277/A 0.3336 ns (at most 0.32), place27275/A 0.3336 ns (at most 0.32)
            (shift: the same)
    FAIL  slack        33 of 36 items passed
            fail setup/func/SS: -0.005176 ns (at least 0), u_ingest.slot_frame[1]$_DFFE_PP_/QN to u_window.entry_blocker[23]$_DFF_P_/D; 4 of 12452 endpoints miss, by 0.009782 ns in all
            fail hold/func/FF: -0.004994 ns (at least 0), load_data[54] to u_load.gen_word[3].word[54]$_DFF_P_/D; 10 of 12447 endpoints miss, by 0.0255 ns in all
            (shift: the same hold miss)
    SIGNOFF FAIL cle_slice_abort (not signed off): 27 passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

=========================================  ====================  ====================
sign-off figure                            a08 (on e06)          a10 (on e07)
=========================================  ====================  ====================
setup at SS                                -7.1 ps (7 ends)      -5.2 ps (4 ends)
hold at FF                                 -10.6 ps (4 ends)     -5.0 ps (10 ends)
hold at TT                                 -4.6 ps (1 end)       +2.5 ps
pins over the slew limit, SS/TT/FF         29/8/5                4/0/0
static IR drop, VDD                        passes, not recorded  1.95%
cell area                                  8,545 um2             8,549 um2
``bench_abort_accept_cycles``              3                     3
=========================================  ====================  ====================

Frozen (clock tree, placement, pins, pin order, outline: no change), routing, DRC, LVS, IR drop,
power, the function and logic checks and the goals pass, the 3-cycle abort goal among them. The
record check wrote the figures to ``runs/signoff.csv``.

- **Setup.** Two groups of endpoints miss. The window refill path from ``u_ingest.slot_frame[1]``
  runs through the ECO's lane mask gates (``abort_cell_16``, 17 and 19) into a base buffer of
  fanout 29; the ECO read +53.4 ps there on its estimates. The paths from
  ``gen_bank[1].u_bank.link_frame`` to three clock gate enables (-3.1 ps worst) miss as in a08;
  e07 passes them by +32.5 ps on the timing ECO's extraction, and the ECO saw over 25 ps at
  ``link_frame``'s driver, so it added no tap buffer. The ECO's estimates miss what the route
  costs these paths; the cause was not traced.
- **Hold.** The worst misses are ``load_data[54]`` paths, which e07 passes by +1.18 ps, and scan
  paths from ``gen_bank`` registers. They are base paths that the ECO does not join; its hold step
  looks only at the nets that it joins or changes. The scan path that failed in a08
  (``slot_frame[0]/SI``) passes.
- **Slew.** The four pins sit on two base repeater nets: ``_02593_`` (``place27277/A`` and
  ``place27275/A``, 0.3336 ns) was among the nets that the ECO routed again, ``_02820_``
  (``place27810/A`` and ``place27808/A``, 0.3269 ns) kept its wires. a08's 29 pins on the ECO's
  own nets are gone.

The pending file's abort rows were then restated from these items, and a second run with
``--record`` (8 jobs, 61 min, beside a CI run of a clean clone) read the same figures:

::

    SIGNOFF OPEN cle_slice_abort (not signed off): 27 passed; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

The abort revision is not signed off. The ECO's estimates put the paths that it joins 50 ps and
more inside the limit, and sign-off reads one of them 5.2 ps past it, so a repair pass after the
abort route, on extracted timing and with the clock nets held as here, is the next step.
