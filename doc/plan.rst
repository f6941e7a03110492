==========================
Ulverston-CLE slice plan
==========================

Ulverston-CLE is the collision-bitmap lookup slice of the motion-planning processor. A slice takes
the occupied voxels of its 1,024-voxel region, four per cycle, reads each voxel's edge bitmap from
eight SRAM banks and ORs the bitmaps into one result bit per roadmap edge. The result leaves on the
east edge as 256-bit beats, and the graph-search engine ORs the results of the 32 slices of the chip.
The block is closed flat in ASAP7 at 900 MHz (``clk``, 1,111 ps), and frame abort is then added as a
functional ECO on the routed database.

This document is the specification of the core and its physical plan. What is seen at the ports and
registers is specified in the Ulverston-CLE slice interface, and the review findings are kept in the
Design review record.

Parameters
==========

The sizing parameter is ``EDGES`` (legal 768 to 1,024 in steps of 64). The first synthesis set it to
832, the size nearest 50,000 placed cells (run r02 in ``runs/``). The other sizes follow from it.
The planning range ran to 1,280 edges, but the registered result output costs a cycle of
first-beat latency, and five beats would then miss the 10-cycle limit (section Latency budget).

===============  ======================  ======  =====  =======
name             value                   768     832    1,024
===============  ======================  ======  =====  =======
``GROUPS``       ``EDGES``/64            12      13     16
``BEATS`` (B)    ceil(``EDGES``/256)     3       4      4
``CHAIN_ROWS``   ceil(``EDGES``/192)     4       5      6
===============  ======================  ======  =====  =======

Table format and hash
=====================

A voxel ID ``v`` (10 bits) maps to bank ``v[2:0] ^ v[5:3] ^ v[8:6]`` and primary row
``{1'b0, v[9:3]}``. The map is a bijection, so every voxel owns exactly one primary row and rows
carry no tag. Neighbouring voxels along any grid axis fall in different banks. Rows 0 to 127 of a
bank are primary rows, and rows 128 to 255 form its overflow half.

A row is 256 bits wide.

=================  ==========================================================
bits               field
=================  ==========================================================
70k+63 to 70k      segment k mask (k = 0, 1, 2), bit i is edge 64g+i
70k+68 to 70k+64   segment k group g
70k+69             segment k valid
216 to 210         link, overflow row (SRAM row 128 + link) in the same bank
217                link valid
255 to 218         reserved, written as 0 and ignored
=================  ==========================================================

The primary row has depth 0 and each continuation row adds one. A voxel has at most ``GROUPS``
groups, so a legal chain has at most ``CHAIN_ROWS`` rows. There are two table errors:

- a valid segment with a group at or above ``GROUPS`` is dropped;
- a valid link on a row at depth ``CHAIN_ROWS``-1 is not followed.

Every row read with at least one error adds 1 to ``TABLE_ERRORS``, so the count can rise by up to
8 in a cycle. The frame completes normally, and a corrupt table can never hang the slice.

Units and pipeline
==================

==================  ===========================  =====================================================
unit                module (instance)            contents
==================  ===========================  =====================================================
voxel ingest        ``cle_ingest`` (u_ingest)    two-beat skid buffer, registered ``ingest_ready``,
                                                 hash, duplicate-lane retire, frame admission
issue window        ``cle_issue_window``         eight voxel entries, one continuation register per
                    (u_window)                   bank, grant, refill, frame tracking
bank                ``cle_bank``                 issue register, ``cle_bank_ram`` around
                    (gen_bank[b].u_bank)         ``fakeram7_256x256``, SRAM stage, read register
load path           ``cle_load`` (u_load)        row buffer, write announce, ``load_ready``
scatter crossbar    ``cle_scatter`` (u_scatter)  24 segments into ``GROUPS`` accumulators, two buffers
result readout      ``cle_readout`` (u_readout)  frame order, registered beat select, buffer
                                                 release, output register and skid entry
register port       ``cle_register_port``        ``reg_clk`` front end, four-phase bridge, counters
                    (u_register_port)
wrappers            ``cle_clock_gate``,          ICG, two-flop synchronizer, reset synchronizer
                    ``cle_synchronizer``,        (u_core_reset, u_reg_reset, u_bridge_reset)
                    ``cle_reset_synchronizer``
==================  ===========================  =====================================================

The pipeline is counted from the cycle in which the last beat of a frame is accepted (cycle 0).
The frame has no bank conflict and no continuation, and the readout is idle.

=====  =========================================================================================
cycle  stage
=====  =========================================================================================
0      beat accepted, hashed and written to the skid buffer at the clock edge
1      skid buffer offers the lanes, the window takes them at the edge (``frame_entered``)
2      grant, issue register loaded at the edge
3      issue register drives the SRAM pins across the strip, SRAM captures at the edge
4      SRAM data 218 ps after the edge, read register loaded at the edge
5      read register drives segments to the scatter (ORed at the edge) and its link to the window,
       ``frame_complete`` high, the readout starts the frame at the edge
6      beat 0 selected from the buffer, loaded into the output register at the edge
7      first result beat on ``result_data``, from the output register
=====  =========================================================================================

A read granted in cycle g therefore has its issue register in g+1, its SRAM stage in g+2 and its
read register in g+3. A link in the read register in g+3 is written into the continuation register
at the end of g+3, and the continuation is granted in g+4.

Voxel ingest and frame admission
================================

A beat is hashed when it is accepted. Lane k (k > 0) whose voxel ID equals a lower lane of the same
beat is retired at once and never offered, so lane 0 is always offered. The skid buffer holds two
beats and offers up to eight lanes to the window in arrival order (the older beat's lanes 0 to 3,
then the newer beat's), each with a pending bit, its bank, its primary row and its frame parity. A
beat accepted at the end of cycle t is offered from t+1. The window takes the first
``take_count`` pending lanes, and a beat leaves the skid buffer when none of its lanes is pending.

Frames have a one-bit parity p, 0 after reset, which toggles after a beat with ``ingest_frame_end``
is accepted. A beat is the first beat of a frame when no frame is open at ingest. The ingest unit
sends two pulses per parity to the window and the readout:

- ``frame_open[p]`` in the cycle that the first beat of a frame of parity p is accepted;
- ``frame_entered[p]`` in the cycle that the window takes the last pending lane of that frame's
  end beat.

``ingest_ready`` is a register. Its value in cycle t is computed at the end of t-1, after that
cycle's acceptance and take. It is 1 when the core is out of reset, the skid buffer holds at most
one beat with pending lanes, and, if the next beat would be a first beat, ``buffer_free`` is set
for that frame's parity. Admission is thus decided at a frame's first beat, and a frame never waits
in the skid buffer for its buffer.

Issue window
============

The window holds eight entries ``{valid, bank, row[6:0], frame}`` with an age order, and one
continuation register ``cont[b] = {valid, row[6:0], frame, depth[2:0]}`` per bank. Grant, retire
and refill complete in one cycle. Every cycle, in this order:

#. A bank with ``bank_blocked[b]`` set (a loader write this cycle) grants nothing.
#. Otherwise, a bank whose ``cont[b]`` is valid grants it, with address ``{1'b1, row}``, its frame
   and its depth.
#. Otherwise, the bank grants the oldest valid entry of that bank, whatever its frame, with address
   ``{1'b0, row}`` and depth 0.
#. Granted entries retire. The entries that are then free take the first
   N = min(free entries, pending lanes) offered lanes in arrival order (``take_count`` = N). The
   new entries are younger than every entry already present and are ordered among themselves by
   arrival. A lane taken at the end of cycle t can be granted from t+1.
#. ``cont[b]`` takes the bank's link when ``link_valid[b]`` is set (row, frame and depth from the
   link). Otherwise it is cleared if it was granted and kept if not.

The load path announces a write only when the bank's read register holds no followable link (see
below), so a valid ``cont[b]`` is never blocked and is always granted in the cycle after it is
written. The window asserts both properties: ``bank_blocked[b]`` never meets a valid ``cont[b]``,
and a link never lands on a valid ``cont[b]`` that is not being granted. Rows of two frames can be
granted in the same cycle, and each carries its own frame bit.

Frame tracking is kept in the window. ``ended[p]`` is set at the end of a cycle with
``frame_entered[p]`` and cleared at the end of a cycle with ``frame_open[p]``. The two never fall
in the same cycle, because a buffer is opened only after its previous frame has been read out.

- ``frame_complete[p]`` = ``ended[p]`` and no valid entry of parity p and no valid ``cont`` of
  parity p and not ``bank_busy[p]``. It is combinational and only meaningful while buffer p holds
  an open frame.
- ``bank_busy[p]`` is the OR over the banks of a read of parity p in the issue register, in the
  SRAM stage, or in the read register with a followable link.
- ``entry_count`` is the number of valid entries and ``frame_pending[p]`` is set when an entry or a
  ``cont`` of parity p is valid, both taken from the state at the start of the cycle.

Outputs of the window are don't-care while its reset is asserted. The window's state is cleared
at every clock edge during reset.

Bank pipeline
=============

The issue register ``{read_valid, write_valid, addr[7:0], frame, depth}`` takes the grant, or the
loader write in the cycle that the bank is blocked. The SRAM pins are
``ce = (read_valid | write_valid) & ~scan_enable``, ``we = write_valid``, ``addr`` and the row
buffer's 256-bit write bus. The SRAM stage register ``{valid, frame, depth}`` follows the issue
register, and the read register ``{valid, frame, depth, row bits 217:0}`` takes the SRAM data, its
data bits behind a clock gate enabled by the SRAM stage valid.

From the read register, a segment is valid when its valid bit is set and its group is below
``GROUPS``. A link is followable when its valid bit is set and the row's depth is below
``CHAIN_ROWS``-1, and it goes to the window with the row's frame and depth+1. ``link_pending[b]``
is the followable link of bank b, for the load path.

Load path
=========

The loader writes a row as four 64-bit words, word 0 to word 3 in order. The address, drop and
``load_ready`` rules are given in the interface specification. A word 3 that completes a row makes a
write pending for its bank, and the row buffer drives the write bus of all eight SRAMs until the
write is done.

The write is announced by the register ``bank_blocked``. In a cycle t-1, a pending write that is not
yet announced is announced when ``link_pending[b]`` of its bank is 0 in t-1. ``bank_blocked[b]`` is
then high in cycle t only. The bank grants nothing in t, its issue register takes the write at the
end of t, and the SRAM writes at the end of t+1. A link seen in t-1 holds the announcement off,
because that link is written into ``cont[b]`` at the end of t-1 and must be granted in t. A link
that arrives in t itself is granted in t+1, so no continuation register can overflow.

A read of the same row granted before t returns the old row, and one granted after t returns the
new row.

Scatter crossbar and readout
============================

There are two accumulator buffers, p = 0 and 1, of ``GROUPS`` x 64 bits. At every clock edge

``acc[p][g][i] <= clear[p] ? 0 : acc[p][g][i] | OR over s of (seg_valid[s] & seg_frame[s] == p & seg_group[s] == g & seg_mask[s][i])``

over the 24 segments s (8 banks x 3). Each (buffer, group) has a clock gate enabled by
``clear[p]`` or any select of (p, g). The accumulators have no reset. The readout holds
``clear`` at ``2'b11`` during core reset and in the first cycle after it.

Each buffer has four states, FREE, OPEN, READ and CLEAR.

- FREE goes to OPEN after ``frame_open[p]``.
- OPEN goes to READ when the readout starts the frame.
- READ goes to CLEAR after the frame's last beat moves into the output stage. ``clear[p]`` is high
  in the CLEAR cycle, from a register.
- CLEAR goes to FREE after one cycle.

``buffer_free[p]`` is set in FREE and in CLEAR. A frame whose first beat is accepted in the cycle
after CLEAR ORs its first segment five cycles later, so the clear is never late. Readout serves frames in frame
order from ``next_out`` (0 after reset). At the end of a cycle in which no beat is selected, or the
selected frame's last beat moves on, a buffer ``next_out`` that is OPEN with ``frame_complete`` set
starts: ``beat_valid`` is set, the one-hot beat select points at beat 0, and ``next_out`` toggles.
The selected beat (``beat_data``) is the AND-OR of the select registers and the buffers. A beat
that moves on advances the select, and ``beat_last`` is registered with it.

The output stage sits at the east edge beside the result pins. It holds up to two beats in an
output register, which drives ``result_valid``, ``result_last`` and ``result_data``, and a skid
entry behind it. A beat moves into the stage in every cycle in which it is selected and the skid entry is
empty. It goes to the output register when that register is empty or its beat is accepted in the
same cycle, and to the skid entry otherwise. An accepted beat is replaced by the skid entry's beat
when there is one. ``result_ready`` drives only the stage's valid bits, the load enable of the
output register and ``frame_done``, and the readout's own ready is the skid entry's empty flag, a
register. The selection therefore runs at one beat per cycle with ``result_ready`` high and stops
after at most two beats when it is low, and no beat is lost, repeated or reordered. The output
register loads 0 when it empties, since ``beat_data`` is 0 without a selected beat, so
``result_data`` is 0 while ``result_valid`` is low. Its data bits are reset as well, because that
rule holds from the first reset edge. The skid entry's data bits have no reset.

A buffer is released when its last beat moves into the output stage, which holds the data from
then on. The buffer's timing is therefore that of a readout without the stage, and only the result
link is a cycle later. ``frame_done``, which the ``FRAMES`` counter counts, is registered from the
accepted last beat at the port.

Register port
=============

The register port runs on ``reg_clk`` and crosses to ``clk`` through a four-phase request and
acknowledge with two-flop synchronizers. Address, write data and direction are held in ``reg_clk``
registers without reset, so no reset can change them under the core's capture. The bridge's
``clk`` half is reset by ``reg_rst_n`` brought into ``clk`` (u_bridge_reset), not by ``rst_n``. An
access is made in the ``clk`` cycle in which the synchronized request is high, the acknowledge is
low, the core is out of reset and the bridge half is out of reset. The last term is needed because
the bridge reset clears the acknowledge while the synchronized request can still be high, and the
same request would otherwise be served again after release. Read data is held in a core register
until the acknowledge falls.
Each bank registers its table-error flag before it travels to the error counter, because the
register port sits at the west end of the strip and bank 7 at the east end. A scratch global
route of run r03's placement showed that path 181 ps short unregistered. An error then reaches its counter 3 cycles
after the row read, the latest that the interface specification allows.
The protocol, the registers and the counter rules are in the interface specification.

Resets
======

No flip-flop has an asynchronous reset pin. Each reset input is brought into its domain by a
two-flop reset synchronizer (no reset on its own flops) for assertion and release, and it is used as
a synchronous reset. SRAM inputs therefore change only after clock edges, even when ``rst_n`` falls
just before one.

================  ===============  ===================  =============================================
synchronizer      input            clock                resets
================  ===============  ===================  =============================================
u_core_reset      ``rst_n``        ``clk``              ingest, window, banks, load, scatter clear,
                                                        readout, core registers and counters
u_reg_reset       ``reg_rst_n``    ``reg_clk``          register-port front end
u_bridge_reset    ``reg_rst_n``    ``clk``              bridge ``clk`` half (the acknowledge; an
                                                        access waits for it too)
================  ===============  ===================  =============================================

The minimum length is derived from one edge lost to metastability in the first stage, two
synchronizer stages, and one edge at which the synchronous reset acts. The core clears completely at
one edge, and the readout clears the accumulators at that edge too, so ``rst_n`` needs four edges.
The register-port reset must also clear the bridge handshake on both sides before either side
leaves reset.

- ``rst_n`` low for at least 4 ``clk`` rising edges, with ``clk`` running.
- ``reg_rst_n`` low for at least 5 ``reg_clk`` rising edges, with ``clk`` running as well. With a
  late first stage, the front end clears its request at the 4th edge. If ``reg_rst_n`` rose just
  after that edge, the bridge's ``clk`` half could leave reset in the same ``clk`` cycle in which the
  synchronized request falls, and a late request synchronizer would then serve the abandoned request
  again. The 5th edge puts a full ``reg_clk`` period between the two. The bridge half sees at least
  36 ``clk`` edges of reset, and the acknowledge that it clears reaches ``reg_clk`` within the same
  five edges.
- At power-up, both held low together for those lengths.

With these lengths, the synchronous reset acts from the 3rd ``clk`` edge after ``rst_n`` falls (the
4th when the first stage resolves late) to the 2nd edge after it rises (or the 3rd). What the ports
show during and after each reset is in the interface specification.

Throughput and latency
======================

Hashed frames (four distinct banks in every beat, no links, no loader writes, ``result_ready``
high) run at exactly 4 voxels per cycle. Each beat is taken in the cycle after it is accepted and
granted whole in the next, and with eight entries the window never holds back a take.

The first result beat leaves 7 cycles after the frame's last beat is accepted. A frame that finds
the previous frame's readout running waits for it, so its first beat leaves at most 6+B cycles after
its last voxel (10 at B = 4). A frame whose first beat is accepted only while its buffer is free
cannot queue behind two frames, so this is the worst case for frames without continuations. A
frame queued behind a frame with continuations waits for that frame, because results carry no frame
number. The 10-cycle requirement is read as applying to a stream of frames without continuations,
and as the slice's own delay, counted with ``result_ready`` high. A cycle in which a shown beat
waits for ``result_ready`` adds a cycle to the first beat of a frame queued behind it, and at 832
edges the queued case has no cycle to spare.

A continuation is granted exactly 4 cycles after its parent, against a limit of 6, because a valid
``cont[b]`` always wins its bank and is never blocked.

Minimum frame length
--------------------

The buffer of frame f frees only after its readout, and frame f+2 needs it. Let frame f have its
last beat accepted in cycle c and let frames have L beats. Its beats move into the output stage in
cycles c+6 to c+5+B and are shown from c+7 to c+6+B, its CLEAR cycle is c+6+B, and
``ingest_ready`` can be high for frame f+2 from c+7+B. At the full rate frame f+2 starts in c+L+1.
The full rate therefore needs

    L >= B + 6 beats (9, 10 and 10 beats at 768, 832 and 1,024 edges).

Frame f+1 starts its readout at c+L+6 or later, after frame f's last beat has moved on at c+5+B,
so it does not add a wait. Below that length two frames take L+B+6 cycles in steady state, or
8L/(L+B+6) voxels per cycle. Four-beat frames give 2.29 voxels per cycle at 832 and 1,024 edges.

Reference model figures
=======================

The reference model (``model/cle_model.py``) models the core cycle by cycle by the rules above. It
checks every frame's result against the OR of the table and the frame order, and it asserts the
window's two invariants. The figures below were made by ``python3 model/cle_model.py --report``
(``make model-report``). A rate is the number of accepted voxels divided by the cycles from the
first accepted beat to the last, inclusive, with ``ingest_valid`` and ``result_ready`` held high.
A latency is the cycle in which the first result beat is shown minus the cycle in which the
frame's last beat was accepted.

The workloads use fixed seeds:

- hashed: 24 frames of 16 to 64 beats, four distinct banks in every beat, no links, and the same
  frames with ``result_ready`` low in a random half of the cycles;
- cluttered: 24 frames of 32 to 64 beats of distinct voxels in random order, over a table in
  which 256 voxels have one continuation row and 64 have two;
- the cluttered frames again, with the loader writing 64 rows into unused overflow rows;
- 32 back-to-back one-beat frames (R4), the same frames with 12 idle cycles before each (R1),
  two-beat frames whose end beat comes after 4 to 8 idle cycles (R1), 32 back-to-back padded
  one-voxel frames (R11);
- a one-beat frame whose voxel has a full chain followed by a one-beat frame (R3);
- 16 hashed frames of 4 beats from reset (R6), and 48 such frames, measured over frames 8 to 39;
- hashed frames of fixed length L = 1 to B+9, for the shortest length at 4.0 voxels per cycle;
- a table-error frame with an over-long chain and a row with two bad group indices.

=====================================================  =======  =====  =====  =====
figure                                                 limit    768    832    1,024
=====================================================  =======  =====  =====  =====
hashed frames, voxels per cycle                        >= 4.0   4.000  4.000  4.000
hashed frames, ``result_ready`` high half the time              4.000  4.000  4.000
cluttered frames, voxels per cycle                     >= 3.0   3.603  3.603  3.603
cluttered frames with loader writes, voxels per cycle           3.592  3.592  3.592
continuation after its parent, cycles                  <= 6     4      4      4
first beat, hashed frames, cycles                      <= 10    7      7      7
first beat, isolated one-beat frames (R1)              <= 10    7      7      7
first beat, end beat after an idle gap (R1)            <= 10    7      7      7
first beat, back-to-back one-beat frames (R4)          <= 10    9      10     10
first beat, back-to-back padded frames (R11)           <= 10    9      10     10
first beat of a frame behind a full chain (R3)                  21     26     30
16 frames of 4 beats from reset, voxels per cycle               2.586  2.415  2.415
4-beat frames in steady state, voxels per cycle                 2.462  2.286  2.286
shortest frame at 4.0 voxels per cycle, beats          B+6      9      10     10
``TABLE_ERRORS`` after the table-error frames                   2      2      2
=====================================================  =======  =====  =====  =====

Every target is met at all three sizes, and every frame's result equals the OR of its voxels'
rows. The cluttered rate does not depend on ``EDGES``, because the workload is long enough that
readout never waits. The model also writes the issue window's traces for its unit bench
(``python3 model/cle_model.py --traces tests/cases``).

Floorplan
=========

Outline
-------

The core area is the cell area after scan plus eight macros of 33.25 x 84 um (2,793 um2 each,
22,344 um2 in all), divided by the starting utilization of 0.46. The aspect ratio is 5:1, set by
the column's slice pitch. The estimate is 7,500 um2 of cells (about 54,000 cells at an average of
0.14 um2), which gives

- core area (7,500 + 22,344) / 0.46 = 64,900 um2;
- height sqrt(64,900 / 5) = 114 um and width 570 um;
- a channel of 114 - 84 = 30 um above the macros.

The first synthesis at ``EDGES`` = 832 gave 6,063 um2 of cells, and the scan swap adds about
319 um2 (4,370 flops). The outline that the flow uses follows from that (run r03):

- core area (6,063 + 319 + 22,344) / 0.46 = 62,450 um2;
- height 111.78 um (414 rows of 0.27 um) and width 558.90 um, 5.00:1;
- a channel of 111.78 - 84 = 27.8 um above the macros.

Runs r01 to r06 used that outline. Runs r07 to e03 used the outline derived for the frozen
netlist under RTL freeze, a core of 571.05 x 114.21 um. It was sized on the cells after the clock
tree, so the floorplan of e03 started at 44.5%, outside the band of 45% to 47%.

From run n1 on, the floorplan sizes the core itself from the synthesized netlist
(``CORE_UTILIZATION`` of 46 at 5:1), and ``make check-utilization`` measures the starting
utilization on the floorplan's database, with the scan flops in place. In run n1 the netlist with
the output stage gave a core of 561.82 x 112.32 um, a die of 566.17 x 116.69 um (66,067 um2) and
46.6% after the scan swap. The channel above the macros is 28.3 um, and the scatter is 136 um wide.

Zones
-----

The strip runs west to east in the order of the data flow.

==============  =================================================================  ==========
zone            contents                                                           width (um)
==============  =================================================================  ==========
west            pins, ingest, issue window, issue registers, load path, register   50
                port
pairs A and B   banks 0 to 3                                                       2 x 81.5
scatter         crossbar and accumulators, bit sliced                              130
pairs C and D   banks 4 to 7                                                       2 x 81.5
east            result pin buffers, spares                                         about 64
==============  =================================================================  ==========

A bank pair is two macros (2 x 33.25 um) and a shared logic column of 15 um between them, which
holds both banks' read registers. The SRAMs stand upright, the west macro of a pair in MY and the
east one in R0, so both face their M4 pins into the logic column and keep horizontal pin access.
The macros sit flush with the south core edge. The scatter sits between pairs B and C, so no cut of
the strip carries more than four banks' segments. The crossbar is laid out in 64 bit slices stacked
along the height, slice i holding mask bit i of every group in both buffers.

The global placer does not find this order by itself. In run r06 it packed each slice into a square
of about 11 um and spread the squares over the scatter, so the select lines of every group spanned
the zone, and about 5,000 horizontal wires crossed its middle. ``flow/scatter_array.tcl`` therefore
fixes the 1,664 accumulators before global placement, on a grid of 64 bands and 26 columns. Band i
lies level with the result pins of slice i. Each column holds one (buffer, group), and the columns
of groups q, q+4, q+8 and q+12 of both buffers stand side by side, since result lane q reads them.
Select lines then run north to south within a column and mask bits east to west within a band.
The accumulators are released after global placement, so that the legalizer and the repairs may
move them. The east pins of
``result_data`` are ordered by slice, so the slices run to the pins without crossing.

Pins
----

The long edges face the neighbouring slices and carry no pins. Ingest (44 pins), load (79), the
register port (78), ``clk``, ``rst_n`` and the scan ports (19) sit on the west edge, 222 pins in
114 um. The result link (259 pins) sits on the east edge, one pin per 0.44 um, which is every
ninth M4 track.

Densest cut
-----------

The densest cut runs north to south through an SRAM of pair C, east of the scatter. It carries

- four banks' segments and links, 4 x 218 = 872 wires;
- the result bus, 256 wires;
- the write data bus, 256 wires;
- the grant requests of four banks, about 50 wires;

about 1,434 wires in all. The horizontal layers are M2, M4 and M6, and the macro blocks M1 to M4,
so M2 and M4 cross the cut only in the 30 um channel. With the platform's track pitches (M2 270 nm,
M4 48 nm, M6 64 nm):

=========  ==============  ===========
layer      span (um)       tracks
=========  ==============  ===========
M2         30              111
M4         30              625
M6         114             1,781
total                      2,517
=========  ==============  ===========

After the platform's global-route derating of 0.25 the cut offers 1,888 tracks, so it runs at 76%.
Over the macro, M6 alone offers 984 derated tracks. The write data bus therefore stays in the north
channel and drops into each logic column, while segments, links and the result bus use M6 over the
macros. The M8 power vias must not land on M6 over the macros' pin columns. The first global route's
congestion report and layer usage check this cut.

Layers and power
----------------

Signals use M1 to M7. Power uses M1 and M2 rails, M5 straps that tie the rails up, and a mesh on M8
and M9. The M5 straps of each rail are 10.8 um apart, the M8 straps are 0.6 um wide at a 10 um pitch
and the M9 straps 1.6 um at 20 um. Each M5 strap meets every rail of its net with a via stack from
M2, whose M3 and M4 pads stand in the cells' pin-access tracks, so the M5 pitch is kept as wide as
the rails allow. The drop along a rail between feeds 10.8 um apart is estimated at about 1 uV, for
7 uW per um2 of cells and the platform's M1 and M2 resistance. The via
stack from an M5 strap to an M8 strap leaves an M6 pad as tall as the M8 strap, and the deck allows
at most 640 nm (rule M6.W.2), which the 1.6 um M8 straps of runs r01 to r06 broke. The supply sources for the IR-drop analysis sit on the M9 straps under the bump sites, at an
assumed pitch of 40 um per rail until the column's bump map is known. Each rail's bumps lie on a
40 um square grid, and the VSS grid is offset from the VDD grid by half a pitch in both directions.
A bump is taken as a 16 um pad that contacts the M9 strap of its rail below it, so each bump feeds
the strap at three points over the pad's width. ``flow/bump_sources.tcl`` snaps each site to its
rail's nearest strap and writes the points for sign-off (``make power-sources``). The block is flat,
so the whole 2% static IR-drop limit per rail is its own, with each bank taken at 5 mW.

Clocking
========

``clk`` enters on the west edge. A trunk runs along the strip, and its taps are delay-matched so
that the tree is balanced rather than growing from west to east. Sign-off holds the registers on
port paths (ingest and load in the west zone, the readout beside the scatter) within 5% of the
period (55.6 ps) of their mean arrival. The aim is all of them within 25 ps of each other at SS and FF, for under 50 ps of
global skew and for under 350 ps of insertion delay. The SRAM clock pins are clocked about 50 ps
ahead of their bank's flops, which eases hold at the SRAM inputs and adds setup time after the
218 ps read.

The ``clk`` tree is the project's own, built by ``flow/clock_tree.tcl`` ahead of the tree step,
which leaves only ``reg_clk`` to the tree builder. The builder put the banks and the clock gates on a macro
tree of its own and delayed the register tree to match, with up to 20 buffers in series, three
more under every clock gate, and its root in the middle of the strip (run r09). The script builds
the tree in four parts, each found by query.

- Leaf clock gates. Every clock gate drives its registers directly. A gate with more than 16
  registers, or with registers spread over more than 20 um, is split into copies (ICGx4, on the
  same enable and test pin), each at the centre of its registers. The 38 gates of the RTL became
  445 in run r10.
- SRAM clock pins. Each bank's clock pin gets a BUFx12 of its own beside the pin, which carries
  25 fF. The buffer stands in for a branch buffer, so the bank is clocked one level ahead of the
  registers.
- Trunk. An H-tree of BUFx16f in the north channel spans the part of the strip that holds clock
  pins (x = 2 to 487 um in r10, 2 to 561 um from n1 on, with the output stage at the east edge),
  from its centre to eight taps with equal wire and depth. The entry buffer stands beside the pin,
  and the feed runs from it along the channel to the centre. Each tap buffer is then moved to the
  centre of its clock pins, or to the nearer edge of a bank beneath it, because a tap in the
  channel reached its southern registers about 100 ps after its northern ones. The trunk's nets
  and the tap feeds, 26 nets, are drawn on a rule of twice the spacing on M4 to M7
  (``clock_trunk``) at the layers' minimum width, and a repeater stands at least every 144 um.
  Up to run e03 the trunk was drawn on the default rule with a repeater every 72 um. Runs n1 to
  n4 drew it at twice the width as well, and in run n4 the detailed router left 374 "Rect Only"
  markers on those wide wires, which it could not remove; the rule keeps the minimum width from
  run n5 on.
- Local trees. Below each tap every register sits behind one twig buffer, one branch buffer and one
  leaf cell, which is its clock gate or, for a free-running register, a BUFx4f. Each level's groups
  are bounded in count and span: 16 registers within 20 um for a leaf, 8 cells within 40 um for a
  branch and 4 within 80 um for a twig. The depth is the same everywhere, so gated and free
  registers differ by the gate's delay only.

After the tree step ``flow/clock.tcl`` matches the taps. An early tap gets BUFx12 in front of it
until its registers' mean arrival lies within half a buffer (about 12 ps) of the latest tap's.
Buffers serve here rather than delay cells, because a delay cell adds about twice as much at SS as
at FF while the rest of the tree is buffers. The repair follows.

=========================================  =====  ===========  ===========  ===========
``make check-clock`` on the tree's         aim    r09 SS       r10 SS       r10 FF
database (placement parasitics)
=========================================  =====  ===========  ===========  ===========
``clk`` skew                               50     205.7 ps     54.3 ps      45.6 ps
``clk`` insertion, latest flop             350    761.6 ps     609.4 ps     430.6 ps
port registers apart                       25     35.7 ps      44.2 ps      39.8 ps
SRAM clock pins ahead of the flops' mean   50     38.5 ps      54.8 ps      40.0 ps
hold buffers of the repair after the tree         3,785        864
=========================================  =====  ===========  ===========  ===========

The insertion aim is missed because the farthest register lies about 485 um of clock wire from the
pin (to the strip's centre and out to a tap). Up to run e03 the platform's estimate of 51 ohm/um
also read the clock wire 2.3 times as resistive as e03's extraction (22 ohm/um at minimum width);
from run n1 on the estimates use the extracted figure at the minimum width, which the trunk keeps
from run n5 on.
On run n1's tree (``make check-clock`` on the tree's database) the ``clk`` flops arrive between
490.8 and 537.0 ps at SS (skew 46.2 ps) and between 337.3 and 366.9 ps at FF (29.6 ps), and the
port registers lie 35.0 ps apart at SS and 27.4 ps at FF.
On a trial of the tree on run r10a's placement (r10t), the global router's parasitics put the
registers' arrivals within 44.5 ps of each other (409.5 to 454.0 ps, midway between the early and
late edges with both corners loaded).

``reg_clk`` (10 ns) is local to the west zone and is asynchronous to ``clk``. In scan shift both
clocks run at 10 ns. Scan replaces every flop except the synchronizer and reset-synchronizer flops.
The eight ``clk`` chains are balanced within one flop and stitched by location, chain 8 covers the
``reg_clk`` domain, and no chain ends on a synchronizer's first stage. Clock gates take
``scan_enable`` on their test pin, and the SRAM wrapper gates ``ce`` with ``scan_enable``, so
shifting never reads or writes a bank.

Timing budgets
==============

Setup is closed at SS (0.63 V, 100 C) and hold at FF, both with 5% OCV, 30 ps of setup and 8 ps of
hold uncertainty. A core cycle of 1,111 ps leaves 1,081 ps after setup uncertainty. The SRAM has a
typical view only, so its arcs take a 10% derate (read 240 ps, setup 55 ps).

=============================================================  ==========  ==========  =========
path                                                           port (ps)   estimate    margin
                                                                           (ps)        (ps)
=============================================================  ==========  ==========  =========
window loop, entry state to grant, retire, refill, entry       none        the whole   40 on the
state                                                                      cycle       refill
issue register to SRAM pins, up to 500 um, SRAM setup, SRAM    none        555         526
clock 50 ps early
SRAM read to read register in the logic column                 none        about 300   about 780
read register, up to 340 um, 24-term OR, accumulator           none        650         431
read register to window continuation register, up to 500 um    none        400         681
``ingest_voxel`` to hash to skid buffer                        555         95          431
beat select, accumulator AND-OR, up to 350 um, to the output   none        about 800   about 280
register
skid flag at the east edge, up to 350 um, to the beat select   none        about 700   about 380
and buffer state
``result_ready`` to the output stage's valid bits and load     445         about 320   about 320
enable, all at the east edge
output register to ``result_data``, at the east edge           445         about 160   about 480
register port, on ``reg_clk`` (10 ns)                          4,000       under 1 ns  over 4,900
=============================================================  ==========  ==========  =========

The four result rows are built from the stages that run e03 measured on the same paths (its record
of the result port paths): 88 ps from clock to output, 157 ps of beat select fan-out, 87 ps of
AND-OR and 317 ps for 350 um of repeated wire, with about 50 ps for the output stage's selects,
30 to 70 ps between the readout's clock and the east edge's, and the 72 ps that 5% OCV takes from
a port path on a 500 ps tree. Run n1 measures them.

Crossings between the clocks and from the reset inputs are bounded at one core period (1,111 ps).
The refill and accumulator clear paths keep at least 40 ps of setup slack in the base, for the
abort ECO.

Latency budget
--------------

=========================================================  ==========  =======  ======
bound                                                      pipeline    limit    spare
=========================================================  ==========  =======  ======
continuation after its parent                              4           6        2
first beat, readout idle                                   7           10       3
first beat, behind the previous frame's readout            6 + B       10       4 - B
=========================================================  ==========  =======  ======

The output register costs the cycle that was spare at four beats, so no cycle is spare at 832 and
1,024 edges, and ``EDGES`` is held at 1,024 or below. No further register can be added on the path
from the read register through the scatter and the readout to the result pins.

Size
----

============================================================  ========================
unit                                                          cells at 1,024 edges
============================================================  ========================
scatter and accumulators (2 x 1,024 bits, 13 cells a bit)     27,000
scatter select and mask fan-out buffers                       3,500
banks (8 read registers of 220 flops, hold and repeaters)     9,000
buses along the strip (repeaters)                             5,000
window, ingest, load, readout                                 5,000
result output stage (2 x 256 flops, muxes and reset)          1,300
register port and counters                                    1,500
clock tree, scan hold buffers and spares                      3,000
total                                                         about 55,000
============================================================  ========================

Only the scatter scales with ``EDGES``, at about 30,000 cells per 1,024 edges, so 768 edges give
about 47,000 cells. These were the planning estimates, except for the result output stage, which
came later and which run r02 does not contain. The first synthesis
gave 57,917 cells at 1,024 edges and 48,691 at 832, about 50,600 once placed, so ``EDGES`` is 832
(run r02). Vt is LVT first, with SLVT kept under 28%
of cells.

Frame abort ECO
===============

The abort revision turns ``ingest_reserved`` into frame abort, as the interface specification
gives it (section Abort revision). It is an ECO on the routed base database. The base RTL,
testbench, model and scripts stay as they are, so make still rebuilds the base, and every change
of the abort revision is a patch in ``eco/``.

What the base provides
----------------------

The base has no clear by frame. Lane pending bits, window entries, continuation registers and the
issue, SRAM stage and read register valid bits have no clear other than the core reset, and the
skid buffer cannot drop a frame's beats. The ECO adds these clears itself. It builds on what the base
has:

- a frame parity bit on every lane (``offer_frame``), entry (``entry_frame``), continuation
  register (``cont_frame``), issue register (``issue_frame``), SRAM stage (``sram_frame``) and
  read register (``read_frame``), carried for the scatter and the frame tracking;
- the readout's registered ``clear[p]``, which zeroes buffer p in one cycle and wins over the OR;
- two spare groups from ``flow/spares.tcl``, one beside the window and one beside the scatter, each
  of 18 gates with their inputs tied low and one scan flop on a ``clk`` leaf, already in a chain.

One parity names one frame. A frame's first beat is accepted only while its buffer is free, and
buffer p is freed only after the frame two back has been read out, which needs that frame complete,
with no entry, continuation or read of parity p left. Every lane, entry, continuation and read of
parity p therefore belongs to the frame that holds buffer p, and the abort can clear by parity
alone without touching the other frame.

Mechanism
---------

Two new flops ``abort_clear[1:0]`` in ``cle_ingest`` hold the abort for one cycle. For an abort
beat accepted in cycle a,

``abort_clear[p] <= accept & ingest_abort & (frame_parity == p)``

so ``abort_clear[p]`` is high in a+1 only. The abort beat itself is written into the skid buffer
like any other beat, and ``frame_open`` is unchanged, so an abort beat with no frame active opens
buffer p and then clears it like any aborted frame. Every other change qualifies an existing term.

====================  =====================  ===================================  ======================================
unit                  signal                 base                                 abort revision
====================  =====================  ===================================  ======================================
``cle_slice``         ``ingest_reserved``    unread                               to ``cle_ingest`` as ``ingest_abort``,
                                                                                  ``abort_clear`` to the window, the
                                                                                  banks and the readout
``cle_ingest``        ``abort_clear[1:0]``   none                                 two new flops, reset to 0
``cle_ingest``        lane pending bits      ``lane_pending`` into the offer and  lanes of frame p masked out while
                                             the take logic                       ``abort_clear[p]`` is set
``cle_ingest``        ``frame_active_next``  ``accept ? ~ingest_frame_end :       0 after an abort beat
                                             frame_active``
``cle_ingest``        ``frame_parity_next``  toggles on an accepted end beat      not on an abort beat
``cle_ingest``        ``ingest_ready_next``  ``~both_held & (frame_active_next |  and not an abort beat
                                             buffer_free[frame_parity_next])``
``cle_issue_window``  ``entry_keep``         ``entry_valid & ~entry_grant``       and not ``abort_clear[entry_frame]``
``cle_issue_window``  ``cont_valid`` D       ``link_valid | ...``                 link term and not
                                                                                  ``abort_clear[link_frame]``
``cle_bank``          ``issue_read`` D       ``grant_valid``                      and not ``abort_clear[grant_frame]``
``cle_bank``          ``sram_valid`` D       ``issue_read``                       and not ``abort_clear[issue_frame]``
``cle_bank``          ``read_valid`` D       ``sram_valid``                       and not ``abort_clear[sram_frame]``
``cle_readout``       ``clear`` D            ``finish_buffer``                    or ``abort_clear``
``cle_readout``       ``buffer_free`` D      ``finish_buffer |                    or ``abort_clear``
                                             (buffer_free & ~frame_open)``
``cle_readout``       ``buffer_filling`` D   ``frame_open |                       and not ``abort_clear``
                                             (buffer_filling & ~start_buffer)``
====================  =====================  ===================================  ======================================

``cle_scatter``, ``cle_load`` and ``cle_register_port`` are unchanged. The RTL can rely on the
following.

- In a+1 the lanes of frame p are the youngest in the skid buffer. At most one beat was held when
  the abort beat was accepted, and it was either the active frame's or the previous frame's end
  beat. Masking the lanes of frame p at the outputs of the pending flops therefore keeps the
  arrival order, the take count and ``frame_entered`` of the other frame as in the base, and the
  base's next-state logic drops the masked lanes at the end of a+1. The model asserts the order.
- The masked lanes are never taken, so an abort beat's ``slot_end`` never raises
  ``frame_entered``, and the window takes no lane of frame p in a+1. ``entry_fill`` needs no term.
- Grants in a+1 are made and retire as usual, so the grant order and the window loop are those of
  the base. Only ``entry_keep`` gains a term, and the blocker flags of the dropped entries fall out
  through it as after a grant.
- A valid continuation register of the aborted frame is always granted in a+1, so it empties
  itself, and the issue register drops the read.
- The read register keeps its row in a+1. Its segments OR into buffer p at the end of a+1, the
  clear in a+2 removes them, and its link is not written. This also covers review finding R10, a
  link written at the edge of the clear.
- ``link_pending`` is unchanged, so the load path sees the link of a+1 and holds its announcement
  off as in the base.
- With a frame active, ``ingest_ready`` would be low in a+1 anyway, because buffer p is not free.
  The ready term is for the abort beat that opened buffer p itself.

With ``ingest_reserved`` low at every transfer, none of these terms acts, and the abort revision
behaves as the base cycle for cycle.

Timeline
--------

=====  ========================================  =================================  =====================================
cycle  ingest                                    window and banks                   readout and scatter
=====  ========================================  =================================  =====================================
a      abort beat accepted into the skid         as in the base                     as in the base, buffer p OPEN or
       buffer like any beat, ``frame_open``                                         opened at the edge
       if no frame was active,
       ``abort_clear[p]`` set, ``ingest_ready``
       low for a+1
a+1    lanes of p masked and dropped,            entries and links of p dropped,    buffer p to CLEAR, the read registers
       ``ingest_ready`` low for a+2              grants of p kept out of the issue  of p OR into it once
                                                 registers, SRAM stage and read
                                                 register valid bits of p cleared
a+2    ``ingest_ready`` high for a+3             nothing of p left                  ``clear[p]`` zeroes buffer p
a+3    next frame's first beat accepted,         as in the base                     buffer p FREE, opened again
       parity p again
=====  ========================================  =================================  =====================================

``ingest_ready`` is low in a+1 because of the abort beat, and low in a+2 because buffer p is OPEN
until the end of a+1. It is high in a+3, because buffer p reports free in its CLEAR cycle as in the
base and the skid buffer holds at most the previous frame's end beat. ``abort_accept_cycles`` is
thus 3, with no cycle to spare. Nothing of the other frame, no result backpressure and no loader
write enters this chain, so nothing lengthens it. A cycle could be gained by raising
``ingest_ready`` from ``abort_clear`` and letting the readout open a buffer in its CLEAR cycle,
at two gates and a changed readout assertion, which the limit does not call for. The new frame's
first segment reaches buffer p at the end of a+8 at the earliest, well after the clear.

Size and placement
------------------

======================  =====  ========================================================================
unit                    gates  terms
======================  =====  ========================================================================
``cle_ingest``          16     ``abort_clear`` inputs, active, parity and ready terms, lane
                               masks of the two skid slots
``cle_issue_window``    24     ``entry_keep`` and link terms of eight entries and banks
``cle_bank`` (8 banks)  48     three valid bits a bank, each selecting ``abort_clear`` by its frame bit
``cle_readout``         6      clear, free and filling terms of two buffers
total                   94     and two flops
======================  =====  ========================================================================

Each ``abort_clear`` bit drives about 45 loads, which in the routed base lie between x = 126 and
294 um (ingest, window entries, issue and continuation registers, SRAM stages, read registers and
the clear registers). The estimate is about 20 repeaters, so the ECO adds about 115 cells, within the
250 cells that may be added or moved. The two flops are placed beside the lane pending flops, on
their ``clk`` leaf, which reaches them through a tap over one of its wire segments, and in their
scan chain. The spare flops are not used. Their ``D`` paths start at the
``ingest_reserved`` pin, whose 555 ps budget leaves 526 ps, and run 285 um at most, estimated at
about 250 ps.

Slack to measure before the ECO
-------------------------------

The ECO adds about one gate to each of the following paths, and each must show at least 40 ps of
setup slack at SS on the routed base, with extracted parasitics, before the ECO is started.
``ingest_reserved`` has no path in the base, so ``ingest_valid``'s slack to the same endpoints
stands for it.

==================  ===================================================================  ==========================
path                endpoints                                                            where the term goes
==================  ===================================================================  ==========================
window refill       ``u_window.entry_valid[*]``, ``u_window.entry_blocker[*]``           ``entry_keep``, beside the
                                                                                         grant
take and fill       ``u_ingest.offer_pending[*]`` (the lane pending flops),              flop outputs of the lane
                    ``u_ingest.head``, ``u_window.entry_*`` from the lane pending flops  pending bits
ingest pins         ``u_ingest.frame_active``, ``frame_parity``, ``ingest_ready`` and    beside ``ingest_valid``
                    the ``abort_clear`` flops
continuation write  ``u_window.cont_valid[*]``                                           link term
issue register      ``gen_bank[*].u_bank.issue_read``                                    after ``grant_valid``
accumulator clear   ``u_readout.clear[*]``, ``u_readout.buffer_free[*]``,                reset input, away from
                    ``u_readout.buffer_filling[*]``                                      the skid flag
==================  ===================================================================  ==========================

Two paths into these registers carry no new term and are left out. The pin path through the
duplicate compare into the lane pending flops is the tightest in the ingest, so the abort beat
enters the skid buffer unchanged and its lanes are masked at the flop outputs a cycle later. The path
from the output stage's skid flag at the east edge into ``buffer_free``, ``buffer_filling`` and
``clear`` is the longest in the readout, so ``abort_clear`` joins these registers on the input that
carries their reset. The
fan-out of ``u_readout.clear[*]`` to the accumulators and their clock gates is not changed.

Patches and the copy
--------------------

``eco/`` holds one patch per kind of change, applied in name order, each with paths from the
repository root.

===============  ==============================================================================
patch            contents
===============  ==============================================================================
``model.patch``  the reference model with abort, and its abort runs in the report
``rtl.patch``    the RTL changes of the mechanism table, with assertions of the timeline below
``tb.patch``     the top-level testbench's abort run ``+test=abort`` and the figure
                 ``abort_accept_cycles``
===============  ==============================================================================

``make eco-source`` copies ``Makefile``, ``design.json``, ``rtl/``, ``tb/``, ``model/``,
``tests/`` and ``mk/`` (without ``mk/eco.mk``) to ``build/eco/src`` and applies the patches with
``patch -p1`` and no fuzz, so a base edit beside a hunk stops the copy instead of moving the hunk.
The copy is made again only when the SHA-256 sums of those files and of the patches differ from
``build/eco/src.sha256``. It is a working tree of its own, so ``make -C build/eco/src bench``,
``test-window`` and ``model-report`` run the abort revision, with their outputs under
``build/eco/src/build``. ``make eco-model-report`` runs the last.

Verification of the abort revision
----------------------------------

The patched testbench keeps the base's eleven runs and adds ``+test=abort``, which aborts a chained
frame 0 to 21 cycles after its beat (rows in every stage), aborts on every beat of a six-beat frame
with and without the frame end, with no frame active, back to back, under result backpressure and
readout of the other buffer, beside loader streams, register reads and both resets, and in 48
random frames. On the patched RTL all twelve runs pass, with ``abort_accept_cycles`` 3 over 178
aborts and the base's figures unchanged. On the base RTL the abort run failed with 731 misses while
the base runs passed; that was run before the crossbar and window-filling passes were added, and has not
been repeated with the added passes. The window unit bench is not patched, so it runs the abort revision's
window with ``abort_clear`` tied low, as the base.

The patched model runs the report of section Reference model figures with three more figures. With
no abort, it gives every figure of that table and the same window traces as the base model. Its
abort runs send 60 cluttered frames with the loader writing, and 45 percent of the frames are cut
short by an abort beat at a random beat. Every fifth frame reads a single bank, so that the window
fills and lanes wait in the skid buffer. Frame 0 is a lone abort beat offered in the first cycle
after reset, some aborts carry the frame end and some follow each other. The runs are made once
with ``result_ready`` high and once with it high half the time.

============================================  =====  ===  ===  =====
figure                                        limit  768  832  1,024
============================================  =====  ===  ===  =====
``abort_accept_cycles``, a frame active       <= 3   3    3    3
``abort_accept_cycles``, no frame active      <= 3   3    3    3
``abort_accept_cycles``, result backpressure  <= 3   3    3    3
============================================  =====  ===  ===  =====

Every aborted frame gave no result beat, every other frame the OR of its own voxels' rows, in
order. The model checks at every cycle that a segment ORs only into the buffer of its own frame and
that a cleared buffer is empty. At 832 edges the aborts of the first run dropped 8 lanes of earlier
beats from the skid buffer, 50 window entries, 8 continuation registers, 14 links, 82 grants, 68
issue registers, 42 SRAM stages and 26 read registers, and once kept the previous frame's lanes
ahead of the aborted ones. Each of the seven clears and the ``ingest_ready`` term, removed from the
model in turn, makes one of its checks fail.

The testbench of the abort revision follows the interface specification's table of abort cases,
with a run of random aborts against the model and the figure ``abort_accept_cycles``. The base
bench drives ``ingest_reserved`` at random in its backpressure run and under random drive, and in
the abort revision these must drive it only where an abort is meant. The window unit bench needs
an ``abort_clear`` column in its traces, which the model keeps in its trace records but does not
yet write.

Verification
============

The top-level testbench is written from this specification and the interface specification by an
engineer who did not write the RTL. Its runs are planned as follows.

==================  ===========================================================================
run                 content
==================  ===========================================================================
workload            sustained hashed and cluttered frames, ``hashed_voxels_per_cycle``,
                    ``cluttered_voxels_per_cycle``, ``first_beat_latency_cycles``, activity for
                    power
hashed_short        16 hashed frames of 4 beats, rate against the model; then every crossbar
                    term alone: each frame reads one row in every bank, and the segments' groups
                    and mask quarters give each result bit at most one term, in both buffers
back_to_back        back-to-back one-beat and padded one-voxel frames, isolated frames, an end
                    beat after 4 to 8 idle cycles; then 11 frames that fill the skid buffer while
                    continuations hold banks, with repeated lanes and idle gaps, each alone in
                    both buffers, every accept cycle and the first-beat latency against the
                    reference model
chains              cluttered frames with chains, a short frame behind a full chain,
                    continuation latency
loader_traffic      loader writes to the banks of a cluttered frame in flight
core_reset          core reset in mid-frame, mid-readout and between the words of a row
reg_reset           register-port reset in mid-access
reset_matrix        each reset at its minimum length, alone and together, in each cycle of a
                    register transfer, from a random start
table_errors        over-long chain and bad group index
backpressure        ``result_ready`` low at random
registers           register map, counter writes against events
==================  ===========================================================================

The issue window's unit bench (``tests/window/cle_issue_window_tb.sv``, ``make test-window``)
replays the model's traces and compares every output of ``cle_issue_window`` in every cycle.

The scan-port bench (``tests/rtl_scan/cle_slice_rtl_scan_tb.sv``, ``make bench-rtl-scan``) runs on
the RTL alone, where ``scan_out`` is tied low. It checks that ``scan_out`` is 0 at every change and
at every edge of both clocks, through reset, a table row, two frames and a register read with
``scan_enable`` low, then 40 cycles with ``scan_enable`` high and 40 low again, with ``scan_in``
random throughout. The stitched netlist drives ``scan_out`` from the chains, so the top-level
testbench cannot judge it, and sign-off runs this bench in its coverage and mutants checks only, not
in gate-level simulation. The chains themselves are covered by the scan shift simulation.

The free count of the issue window is a sorting network of 19 comparators. A fault in it that
undercounts free entries only changes when lanes are taken, and shows in the accept and first-beat
cycles of frames that fill the window. The top-level run ``back_to_back`` has seven such frames with
their figures from the reference model. Of 57 single faults placed in the network (each comparator's
lower output turned to OR, or either OR input stuck at 0), 4 still pass every run, at comparators 13
and 18. They act only with six or more entries free and as many lanes pending, and no frame found so
far shows them. They are not proved equivalent.

Six draws of sign-off's mutants check on the abort revision left survivors only on lines that the
base already has. The crossbar pass of ``hashed_short`` and the window-filling frames of
``back_to_back`` were written for them (sign-off allows twelve runs, so they are not runs of their
own). Each kills its mutant when the mutation is made by hand in a copy of the RTL, as separate
runs and again in the host runs: the crossbar's single terms (``cle_scatter``), the take-count and
lane-left terms of the ingest (``cle_ingest``), and the rank, fill and blocker terms of the window
(``cle_issue_window``), 16 in all. Eleven stay, judged
equivalent at the ports by reading the logic, not proved:

- ``cle_ingest``, a take of all eight or all seven pending lanes. The mutant raises
  ``frame_entered`` early or turns the skid buffer's head while it is empty, and readout keeps
  frame order, so no result changes.
- ``cle_bank``, bit 1 of ``issue_depth`` or ``read_depth`` inverted. At 832 edges the depth runs
  0, 3, 2, 1, 4, so a chain still ends after its sixth row with the same error count. At 1,024
  edges the first would show.
- ``cle_bank`` and ``cle_issue_window``, the frame of an issue or grant without a read. It is read
  only with a read.
- ``cle_register_port``, an acknowledge up to one ``reg_clk`` cycle early (within the six-edge
  bound), fields taken again while ``reg_req`` stays high, and a request sent twice before the
  acknowledge. They show only with a host or a clock ratio that the interface specification does
  not allow, or as a repeated read or write of the same value.
- ``cle_reset_synchronizer``, the bridge's reset held inactive. The bridge's ``clk`` half then
  follows the handshake, and an access is made whole or not at all, as the reset rules allow.

=====  =============================================================================
case   kind of test
=====  =============================================================================
R1     bench run, model run
R2     bench run, window unit bench, window assertion
R3     bench run, window unit bench, model run
R4     bench run, model run
R5     window unit bench, bench assertion on continuation latency
R6     bench run, model run
R7     sign-off clocks check, own skew script
R8     bench runs
R9     bench run
R10    abort revision bench run
R11    bench run, model run
R12    bench run at the chosen ``EDGES``, model run at 768, 832 and 1,024
R13    own scan shift simulation
R14    none (open interface question)
R15    flow run (global route congestion)
R16    flow run (synthesis)
R17    bench run, model run
C1     bench run, sign-off crossings check
C2     window unit bench, window assertion, bench run
C3     bench run
C4     bench run
C5     bench runs
=====  =============================================================================

The review table names the run that covers each case.

RTL freeze
==========

The RTL is frozen at commit 9426cc4, in which each bank registers its table-error flag. Run r04
placed that netlist and built its clock tree, and the repair after the tree met setup at SS (+0.7 ps
at the flow's estimate), so the runs call for no further RTL change. The result outputs behind the
readout's beat select were the worst paths after placement (-36.3 ps) and the repair closed them
without a change to the logic. From now on an RTL change needs a reason from a report, a review or
a failing test, named in its commit.

The frozen netlist after the tree has 7,611 um2 of standard cells, taps not counted (run r04,
``make check-utilization``). With the SRAMs, at 46% utilization and 5:1, rounded up to whole rows, it
gives a core of 571.05 x 114.21 um (423 rows, 65,220 um2) and a die of 575.37 x 118.53 um
(68,199 um2) with the 2.16 um margin. The flow uses it from run r07 on. The earlier floorplan (core
558.90 x 111.78 um) was sized from the synthesized area before scan and the tree, and ran at 45.3%
to 47.9%.

Sign-off
========

No partition is hardened, and the block is flat, so sign-off's timing is the flat timing.

Before routing, timing is estimated with the wire figures that run e03's extraction measured
(signal 29.6 ohm and 0.194 fF a routed um, clock 22.0 ohm and 0.185 fF), not the platform's. Every
repair of the design leaves no wire longer than 120 um between repeaters, which keeps a BUFx4's
slew over M3 at about 220 ps against the limit of 0.32 ns (``flow/repair_design.tcl``), and the
repair after placement aims 20% under the slew and capacitance limits. The global route assigns
layers by resistance, so long nets go up the stack.

The detailed router runs rounds 0 to 4 and stops there; what it leaves is reported and judged by
the routing and LVS checks. Most of its work is done in round 3, so a run is judged at the end of
its rounds, not after the first. A timing ECO on the routed database (``flow/eco.tcl``) then
mends slew, setup and hold from extracted timing, with a cap on the cells that each step adds,
and reroutes only the nets that it touches, in up to ten router rounds. A second pass of the same
script starts from the first pass's result and mends what its route left. ``make finish`` runs
both (run e07); ``RUN_ECO=0`` leaves them out.

Run r09's hold misses at FF are scan inputs where a chain passes from a register on a gated branch
of the tree to one on the free-running branch. On the worst path the capture register's clock
passes nine delay buffers that the tree builder put at the root of the free-running branch and
arrives 148 ps after the launch register's. The planned trunk with delay-matched taps, or chains
kept within one branch, is the fix to try before more hold cells.
