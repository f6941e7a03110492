===============================
Ulverston-CLE integration notes
===============================

``cle_slice`` is a hard block of 575.37 by 118.53 um for one place in the chip's slice column,
closed flat in ASAP7 with signals on M1 to M7 and power on M8 and M9. The long (north and south)
edges face the neighbouring slices and carry no pins. Ingest, load, the register port, scan and the
core clock and reset enter on the west edge, and results leave on the east edge. The base and
abort revisions share the outline, the pins and their places.
What is seen at the ports is specified in the interface specification (Ulverston-CLE slice
interface), and the core and its floorplan in the slice plan (Ulverston-CLE slice plan).

The clock figures are from run r10, the base's routed database before the timing ECO, which leaves
the tree as it is (on run e03's final database ``make check-clock`` read 70.1 ps of skew and 499.7
ps of insertion at SS, against r10's 72.1 and 501.8). The views in ``build/views/base/`` were first
written and checked on run r10a, whose tree was the tree builder's; ``make views`` writes them from
the base's final database, and they were last written from run e03's.

Pins
====

Every pin is an M4 shape of 84 by 24 nm on the die edge, placed by ``flow/pins.tcl`` on M4
tracks. Each edge is filled evenly from south to north, group by group in the order of the port
table below, with one empty slot between groups.

==============  =====  =============  ========================
west group      pins   y (um)         ports
==============  =====  =============  ========================
register port   77     4.7 to 41.7    ``reg_*``
scan            19     42.7 to 51.5   ``scan_*``
core clock      2      52.4, 52.9     ``rst_n``, ``clk``
ingest          44     53.9 to 74.9   ``ingest_*``
load            79     75.9 to 113.9  ``load_*``
==============  =====  =============  ========================

The 221 west pins are 0.48 um apart (every tenth M4 track). The 259 east pins are 0.432 um apart
(every ninth track): ``result_data`` from 4.6 to 112.2 um, then ``result_valid``, ``result_last``
and ``result_ready`` at the north end. ``result_data`` is ordered by scatter slice, so from the
south the pins read bits 0, 64, 128, 192, 1, 65 and so on. The chip's OR spine should keep this
order, since the bus leaves the crossbar without crossing itself.

Budgets are the external delay on the port's clock in functional mode, each way.

==========================  ===  =====  ========================  =================
port                        dir  width  clock                     budget
==========================  ===  =====  ========================  =================
``reg_clk``                 in   1                                none
``reg_rst_n``               in   1      async                     one core period
``reg_req``, ``reg_write``  in   1      ``reg_clk``               4 ns
``reg_addr``                in   8      ``reg_clk``               4 ns
``reg_wdata``               in   32     ``reg_clk``               4 ns
``reg_ack``                 out  1      ``reg_clk``               4 ns
``reg_rdata``               out  32     ``reg_clk``               4 ns
``scan_enable``             in   1      tester                    held at 0
``scan_in``                 in   9      ``clk`` (chains 0 to 7),  40% of the period
                                        ``reg_clk`` (chain 8)
``scan_out``                out  9      as ``scan_in``            40% of the period
``rst_n``                   in   1      async                     one core period
``clk``                     in   1                                none
``ingest_valid``            in   1      ``clk``                   555 ps
``ingest_ready``            out  1      ``clk``                   555 ps
``ingest_frame_end``        in   1      ``clk``                   555 ps
``ingest_reserved``         in   1      ``clk``                   555 ps
``ingest_voxel``            in   40     ``clk``                   555 ps
``load_valid``              in   1      ``clk``                   555 ps
``load_ready``              out  1      ``clk``                   555 ps
``load_addr``               in   13     ``clk``                   555 ps
``load_data``               in   64     ``clk``                   555 ps
``result_valid``            out  1      ``clk``                   445 ps
``result_last``             out  1      ``clk``                   445 ps
``result_ready``            in   1      ``clk``                   445 ps
``result_data``             out  256    ``clk``                   445 ps
==========================  ===  =====  ========================  =================

Clocks
======

===========  ==========================================  ================================================
clock        period                                      relation
===========  ==========================================  ================================================
``clk``      1,111 ps (900 MHz at SS), 10 ns in shift    core clock
``reg_clk``  10 ns (100 MHz) in both modes               asynchronous to ``clk``, local to the west zone
===========  ==========================================  ================================================

Setup is timed at SS with 30 ps of uncertainty and hold at FF with 8 ps, both with 5% OCV. The
SRAM has a typical view only, so its arcs take 10% and figures that depend on them are estimates.
The register port crosses to ``clk`` with a four-phase handshake through two-flop
synchronizers, and the block bounds each crossing and each reset input to one core period with no
hold check. The chip therefore needs no phase relation between the two clocks.

The insertion delay was measured with ``make check-clock`` (``scripts/clock_skew.tcl``) on the final
routed database of run r10 with its SPEF and the flow SDC in functional mode, one corner at a
time. An arrival is taken midway between the early and late latency of the rising edge, which is
the latency without the 5% derates.

=================================================  =========================  =========================
r10, arrival after the clock pin                   SS                         FF
=================================================  =========================  =========================
``clk``, 4,338 flops, mean                         481.9 ps                   313.5 ps
``clk``, 4,338 flops, earliest to latest (spread)  429.7 to 501.8 (72.1) ps   280.4 to 324.8 (44.4) ps
``clk``, 2,055 port registers, from the mean       -41.2 to +9.7 ps           -26.4 to +7.8 ps
``clk``, 8 SRAM clock pins                         399.4 to 462.4 ps          258.8 to 296.1 ps
``reg_clk``, 50 flops, mean (spread)               66.3 (2.2) ps              39.0 (2.2) ps
=================================================  =========================  =========================

The Liberty models give the tree as clock-tree path arcs (rising edge) on the clock pins, which is
what a chip timer using the models sees. On r10a their range was a little wider than the flops'
own.

Port budgets
============

The port budgets are the specification's limits, as sign-off holds them.

=================================  =========================  ==============================
ports                              functional mode            scan shift
=================================  =========================  ==============================
ingest and load                    555 ps in and out          40% of 10 ns (4 ns)
result                             445 ps in and out          4 ns
register port, on ``reg_clk``      4 ns in and out            4 ns
every other port                   40% of its clock's period  4 ns
=================================  =========================  ==============================

The result link leaves from registers beside the east pins, and ``result_ready`` reaches only the
output stage there, so the chip's OR spine sees a register at each end of the 445 ps. The first
result beat of a frame leaves 7 cycles after the frame's last voxel with the readout idle, and 10
cycles behind a previous frame's four beats. The slice meets the requirement's 10 cycles with
``result_ready`` held high. Every cycle in which the spine holds ``result_ready`` low while a beat is
shown delays a queued frame's first beat by one cycle, and at 832 edges nothing is spare.

The minimum external delay is 0 on every port. The block was closed with ``BUFx2_ASAP7_75t_L``
driving every input and 4 fF on every output. ``scan_enable`` is held at 0 in functional mode and
at 1 in scan shift. The resets are asynchronous and are bounded to one core period instead.

A budget counts from the mean clock arrival at the block's registers, not from the clock pin. The
flow SDC finds that mean when it is read (``at_mean_arrival``), and sign-off holds the registers on
port paths within its window of the same mean. An outside path that launches or captures on a
register clocked at the block's mean arrival therefore has exactly its budget. To use the budgets
as they stand, the chip's tree must drive ``clk`` and ``reg_clk`` early by the block's mean
insertion, so that the block's registers and their neighbours are clocked together. Note that the
insertion differs by about 220 ps between SS and FF, which the chip's own tree must follow.

Resets
======

Both resets are active low, pass through two-flop reset synchronizers for assertion and release,
and act synchronously. The interface specification, section Resets, gives them in full.

==============  ===============================  ==========================================================
reset           minimum length                   alone
==============  ===============================  ==========================================================
``rst_n``       4 rising edges of ``clk``        clears the core, ``STATUS`` and the counters, keeps the SRAM
                                                 rows and discards every frame. The readies and
                                                 ``result_valid`` are low from the first reset edge. The
                                                 register port keeps working and holds its accesses.
``reg_rst_n``   5 rising edges of ``reg_clk``,   clears the ``reg_clk`` front end and the bridge's ``clk``
                with ``clk`` running             half. ``reg_ack`` falls, ``reg_rdata`` is undefined until
                                                 the next read, the core is not touched, and a write in
                                                 flight is made whole or not at all.
==============  ===============================  ==========================================================

At power-up both must be low together for those lengths. After a core reset the chip must restart
ingest at a frame boundary, resend every frame whose result did not arrive whole, and resend the
row that the loader was sending. After a register-port reset the host starts again with
``reg_req`` low and repeats the access in progress.

Power grid and supply
=====================

The grid is written by ``flow/power_grid.tcl``. Its M9 straps are the block's supply pins (29 VDD
and 30 VSS straps in the LEF).

=====  ==========================  ===========  =====================================================
layer  use                         width        pitch per net
=====  ==========================  ===========  =====================================================
M1/M2  rails along the rows        18 nm        0.54 um
M5     vertical straps             0.12 um      10.8 um, the other net 0.072 um away
M8     horizontal mesh             0.6 um       10 um, the nets alternating every 5 um
M9     vertical mesh, supply pins  1.6 um       20 um, the nets alternating every 10 um
=====  ==========================  ===========  =====================================================

M6 and M7 carry only the via stacks from M5 to M8 and stay free for the buses. The M5 straps
drop onto the M4 supply bars of each SRAM, which has a 2 um halo.

The static IR-drop figure rests on assumed bump sites, because the column's bump map is not known
yet. ``flow/bump_sources.tcl`` (``make power-sources``) writes the feed points into
``signoff/cle_slice.power.toml``.

- Each rail has bumps on a 40 um square grid. VDD sites start at (20, 18) um and VSS sites at
  (40, 38) um, half a pitch apart in both directions.
- A bump is a 16 um pad on the M9 strap of its rail beneath it, which it feeds at three points
  over the pad's width. A site is moved to its rail's nearest strap and dropped when none lies
  within half a pad.
- This gives 42 VDD sites in rows at y = 18, 58 and 98 um and 28 VSS sites in rows at y = 38 and
  78 um, 14 columns each.

Each SRAM bank is taken at 5 mW. The specification's limit is a static drop under 2% per rail. The block is closed flat, so the
whole 2% is its own, counted from the feed points. The chip's bump map must give a supply at least
as dense as these sites, and any drop above them comes on top of the block's figure.

Abort revision
==============

The abort revision is an ECO on the base's routed database and is specified in the interface
specification, section Abort revision, with its design in the slice plan, section Frame abort
ECO.

- Its outline, pins and pin places are the base's. Its own sign-off configuration
  (``signoff/cle_slice_abort.toml``) starts from the base's final database, keeps the clock tree,
  placement, pins, pin order and outline frozen, and holds the base's limits.
- ``ingest_reserved`` keeps its name, place and 555 ps budget and becomes the abort bit. The base
  does not read it, so its Liberty pin has no arc.
- A sender that holds ``ingest_reserved`` low at every transfer sees both revisions behave the
  same, cycle for cycle. The register map is unchanged, ``ID`` included, so software cannot tell
  the revisions apart.
- After an abort the next frame's first beat is accepted within the specification's 3 cycles.
- Its views are the same set, written into ``build/views/abort/`` from the ECO's final database.

Hand-off views
==============

``make views`` writes the views of both revisions (``make views-base`` or ``views-abort`` for one)
into ``build/views/base/`` and ``build/views/abort/``. It needs each revision's final database and
GDS and never starts the flow. The tools' logs stay in the revision's ``logs/``.

==========================================  ==================================================================
file                                        contents
==========================================  ==================================================================
``cle_slice.gds``                           the final layout
``cle_slice.lef``                           abstract: M4 signal pins, M9 supply straps, obstructions
``cle_slice.v``                             netlist, without taps, fill and decaps
``cle_slice_slow.lib``, ``_fast.lib``       timing model at SS and at FF
``cle_slice_slow.spef``, ``_fast.spef``     parasitics, the same file twice (ASAP7 has one rule set)
``cle_slice_func.sdc``, ``_shift.sdc``      constraints of each mode with the port delays resolved
==========================================  ==================================================================

The written SDCs resolve each budget's reference to ``-reference_pin`` on an internal register
clock pin, the one nearest the mean arrival at both corners (in r10a
``gen_bank[2].u_bank.sram_depth[1]`` for ``clk`` and ``u_register_port.hold_wdata[13]`` for
``reg_clk``; the register differs from run to run). They therefore apply only with the flat netlist
and its SPEF, not to the block as a cell.

Each written SDC is read back in sta with the netlist and one corner's SPEF, one session for each
mode and corner. The read-back fails when a file gives a warning, or when ``check_setup`` finds an
unconstrained endpoint or an input without a delay. It says nothing about slack.
``make views-check-bad`` shows it failing on a shift SDC that holds ``scan_enable`` at its port.

The written SDCs differ from the flow SDC in two places, so that OpenSTA times every endpoint with
the kit's Liberty:

- ``rst_n`` and ``reg_rst_n`` get a zero input delay on ``clk`` and ``reg_clk``. The flow SDC
  bounds them by a max_delay of one core period alone, which sign-off takes as a constraint, but
  OpenSTA counts a path without a clocked start as unconstrained. Without the delay the first
  stages of the three reset synchronizers are unconstrained in both modes. The max_delay still
  sets their check.
- In scan shift, ``scan_enable`` is held at 1 on the pins that it reaches instead of at the port,
  and the test enables (``SE``) of the 445 clock gates are left free and timed at the shift
  period. Beside its unconditional CLK to GCLK arc, the kit's clock gate has a conditional one
  for the falling edge only (``when`` ENA + !ENA * SE). With SE held at 1 that condition is true,
  and OpenSTA then disables the unconditional arc, which carries the rising edge. No rising edge reaches the 3,664
  registers behind the gates, so nothing launched from them is timed. Held at the port, as in the
  flow SDC, this left 5,712 endpoints unconstrained on e03: the scan inputs that follow those
  registers in their chains (3,660), the write data of the eight SRAMs (2,048) and 4 ``scan_out``
  ports. Sign-off reads the clock gates without that condition, so its shift mode times them.

A chip timer that holds its own scan enable at 1 through the block meets the same arc. It must
either leave the clock gates' test enables free, as ``cle_slice_shift.sdc`` does, or read the clock
gate's Liberty without the condition.

The Liberty models are written from the functional SDC, one corner a model, without its driving
cells, since the chip adds its own drivers. They are for functional mode only. Scan shift must be
timed flat with ``cle_slice_shift.sdc``, and the models carry the SRAM's typical view with its 10%
derate, so their arcs are estimates.

What is not signed off
======================

The block is not signed off: the base passes sign-off and the abort revision does not. The
project README gives each verdict, and ``signoff/pending`` lists every open miss with its figure.

- Base, run e07: ``SIGNOFF PASS``. The slice plan's own clock aims, which sign-off does not
  judge, stay missed: 63.5 ps of skew and 471.4 ps of insertion at SS against 50 and 350 ps, and
  the port registers 49.4 ps apart against 25.
- Abort revision, run a11 (the abort ECO on e07): ``SIGNOFF OPEN``, with two classes open: setup
  at SS (-3.8 ps on 1 endpoint, a window refill path through the ECO's lane mask gates) and slew
  (4 pins over the 0.32 ns limit at SS, on two base repeater nets).

The views in ``build/views/base/`` and ``build/views/abort/`` were last written from runs e03 and
a06, the databases of release 1.0 (commit 7085727), not from e07 and a11. Release 1.0's sign-off
failed on both revisions on slack and electrical. Until both revisions pass and the views are
written from them, the views serve floorplanning, pin and power planning and trial timing, and no
figure taken from them is a sign-off figure.

Open interface question
=======================

The ingest fields have no lane-valid bit, so a region with no occupied voxel cannot be sent as a
frame, and no voxel ID can stand for "no voxel". Until an encoding is agreed with the perception
team, the graph-search engine must treat a slice that sent no frame as reporting no blocked edge
(interface specification, section Open interface question).
