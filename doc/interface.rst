===============================
Ulverston-CLE slice interface
===============================

The slice ``cle_slice`` has three valid/ready links on ``clk``: voxel ingest and the table loader
on the west edge, and the result link on the east edge. A four-phase register port on its own clock
``reg_clk`` sits on the west edge as well. This document gives what is seen at these ports, and it
is the reference for the top-level testbench. The core's internal rules are in the Ulverston-CLE slice plan.
B is ceil(``EDGES``/256), the number of result beats per frame, and
``CHAIN_ROWS`` is ceil(``EDGES``/192).

Ports
=====

Budgets are the external delay on the port's clock, each way.

======================  ===  =====  ===========  ========  ==================================================
port                    dir  width  clock        budget    description
======================  ===  =====  ===========  ========  ==================================================
``clk``                 in   1                             core clock, 1,111 ps
``rst_n``               in   1      async                  core reset, active low
``ingest_valid``        in   1      ``clk``      555 ps    a beat is offered
``ingest_ready``        out  1      ``clk``      555 ps    register, the slice takes a beat at this edge
``ingest_voxel``        in   40     ``clk``      555 ps    lane k in bits 10k+9 to 10k, lane 0 oldest
``ingest_frame_end``    in   1      ``clk``      555 ps    the beat is its frame's last
``ingest_reserved``     in   1      ``clk``      555 ps    ignored (frame abort in the ECO revision)
``load_valid``          in   1      ``clk``      555 ps    a table word is offered
``load_ready``          out  1      ``clk``      555 ps    register
``load_addr``           in   13     ``clk``      555 ps    bank in 12:10, row in 9:2, word in 1:0
``load_data``           in   64     ``clk``      555 ps    word k carries row bits 64k+63 to 64k
``result_valid``        out  1      ``clk``      445 ps    register, a result beat is shown
``result_ready``        in   1      ``clk``      445 ps    the receiver takes the beat at this edge
``result_last``         out  1      ``clk``      445 ps    register, the beat is its frame's last
``result_data``         out  256    ``clk``      445 ps    register, beat j carries edges 256j to 256j+255,
                                                           bit k is edge 256j+k
``reg_clk``             in   1                             register-port clock, 10 ns, asynchronous
``reg_rst_n``           in   1      async                  register-port reset, active low
``reg_req``             in   1      ``reg_clk``  4 ns      request
``reg_ack``             out  1      ``reg_clk``  4 ns      register, acknowledge
``reg_write``           in   1      ``reg_clk``  4 ns      1 for a write, held with ``reg_req``
``reg_addr``            in   8      ``reg_clk``  4 ns      register index, held with ``reg_req``
``reg_wdata``           in   32     ``reg_clk``  4 ns      write data, held with ``reg_req``
``reg_rdata``           out  32     ``reg_clk``  4 ns      register, read data
``scan_enable``         in   1      tester                 0 in functional mode
``scan_in``             in   9      tester                 chains 0 to 7 on ``clk``, chain 8 on ``reg_clk``
``scan_out``            out  9      tester                 0 in RTL, chain outputs after insertion
======================  ===  =====  ===========  ========  ==================================================

Valid/ready links
=================

A transfer happens at a rising ``clk`` edge at which valid and ready are both high. Every ready and
``result_valid`` is a register, so none depends on the other side's signals in the same cycle. The
slice samples data only at a transfer and sets no other rule for its inputs. A sender may raise or
drop valid at any edge.

Voxel ingest
------------

Each beat carries four valid voxel IDs. A sender with fewer voxels pads the last beat by repeating
an ID. A lane equal to a lower lane of the same beat is retired without a read, so padding costs no
bank cycle and does not change the result. An ID repeated in another beat of the same frame is read
again and does not change the result either.

A frame is the sequence of beats up to and including a beat with ``ingest_frame_end`` set. The
slice holds at most two frames in its accumulators. A frame's accumulator is released when its last
result beat enters the output stage at the result pins (section Results). ``ingest_ready`` is low
when the skid buffer is full, and before a frame's first beat while the frame two back has not yet
released its accumulator. It is high again from the second cycle after the release. With
``result_ready`` high, that is the cycle after the frame's last result beat is accepted.
With ``result_ready`` high and hashed frames (four distinct banks in every beat, no continuation
rows), ingest takes a beat in every cycle when frames are at least B+6 beats long (10 beats at
832 edges).

A frame with no occupied voxel cannot be sent, because the beat has no lane-valid field. This is an
open interface question for the integrator (see the last section).

Results
-------

Every frame produces exactly B beats, beat 0 first, with ``result_last`` high on beat B-1. Frames
leave in the order of their end beats at ingest. Bit e of the frame's result is set when any voxel
of the frame has a valid segment of group e/64 with mask bit e mod 64 set, in its primary row or in
a continuation row that the table links to, up to ``CHAIN_ROWS`` rows. Bits at and above ``EDGES``
in the last beat are 0.

While ``result_valid`` is high and ``result_ready`` is low, ``result_valid``, ``result_last`` and
``result_data`` hold their values. After the last beat of a frame is accepted, the next frame's
beat 0 can be shown in the next cycle. ``result_data`` and ``result_last`` are 0 while
``result_valid`` is low. With
``result_ready`` high, a frame's beats are shown in consecutive cycles.

The beats leave through an output stage of two entries, the shown beat and one beat behind it. A
frame's last beat enters the stage in the first cycle in which the frame's beat B-2 is shown, and
the frame's accumulator is released then. The beats still in the stage are shown and accepted by
the rules above.

With ``result_ready`` high, beat 0 is shown in the 7th cycle after the cycle in which the frame's last
beat was accepted, when the frame has no bank conflict and no continuation row and the result link is
idle. A frame that waits for the previous frame's beats is shown at most 6+B cycles after its last
beat (10 cycles at 832 edges). A frame behind a frame with continuation rows waits for that frame.

Table loader
------------

The loader writes a row as four 64-bit words, word 0 to word 3 in order, to any of the 256 rows of a
bank. The slice writes the row only when it has received words 0, 1, 2 and 3 of the same bank and row
in that order, so a row is never written in part.

- Word 0 starts a row. A row that was partly received is dropped, and ``ROW_DROPS`` counts 1.
- Word k (1 to 3) of the same bank and row that follows word k-1 is stored.
- Any other word 1 to 3 drops the partly received row, or is itself dropped when there is none.
  ``ROW_DROPS`` counts 1.
- Word 3 that completes a row starts the write.

``load_ready`` falls in the cycle after a word 3 that completes a row is accepted, and it rises again
after the row has been written to the SRAM. That is at least 3 cycles low (word 3 accepted in cycle
w, ``load_ready`` high again in w+4). The write waits one more cycle for every cycle in which the
bank's read register holds a continuation link. A dropped word 3 does not lower ``load_ready``.

Register port
=============

The port uses a four-phase handshake on ``reg_clk``.

#. The host raises ``reg_req`` with ``reg_addr``, ``reg_write`` and ``reg_wdata``, and holds them
   stable while ``reg_req`` is high.
#. The slice raises ``reg_ack``. For a read, ``reg_rdata`` is valid from that edge until
   ``reg_ack`` falls.
#. The host drops ``reg_req``.
#. The slice drops ``reg_ack`` at the next ``reg_clk`` edge.

The host may raise the next request once it sees ``reg_ack`` low. With ``clk`` running and the core
out of reset, ``reg_ack`` rises at one of the 6 ``reg_clk`` edges that follow the first edge at which
``reg_req`` is high. ``reg_clk`` may stop while ``reg_req`` and ``reg_ack`` are both low.

``reg_rdata`` changes only at the ``reg_clk`` edge at which ``reg_ack`` rises, and it holds its value
at every other edge. A write does not change it, so after a write it still shows the data of the last
read. After a register-port reset it is undefined until the next read completes.

Registers
---------

Registers are 32 bits wide. A read of an unmapped address returns 0, and a write to an unmapped or
read-only address is ignored.

=======  ================  ====  =============================================================
index    name              type  contents
=======  ================  ====  =============================================================
0x00     ``ID``            RO    ``32'h434C_4501``
0x01     ``PARAMS``        RO    [15:0] ``EDGES``, [19:16] B, [23:20] ``CHAIN_ROWS``, others 0
                                 (``32'h0054_0340`` at 832 edges)
0x02     ``STATUS``        RO    [0] buffer 0 holds a frame, [1] buffer 1 holds a frame,
                                 [2] a complete row waits for its SRAM write,
                                 [3] the issue window holds an entry at the start of the
                                 cycle (lanes still in the skid buffer do not count), others 0
0x03     ``FRAMES``        RW    [15:0] frames whose last result beat was accepted, [31:16] 0
0x04     ``TABLE_ERRORS``  RW    [15:0] rows read with a table error, [31:16] 0
0x05     ``ROW_DROPS``     RW    [15:0] rows and words dropped by the loader rules, [31:16] 0
=======  ================  ====  =============================================================

A buffer holds a frame from the cycle after the frame's first beat is accepted up to and including
the cycle in which the frame releases its accumulator, the first cycle in which its beat B-2 is
shown, and is free from the next cycle. A row
waits for its write while ``load_ready`` is low out of reset. ``STATUS`` is a snapshot taken in the
``clk`` cycle of the access.

The counters wrap at 16 bits and are cleared by the core reset only. A write loads
``reg_wdata[15:0]``. An event reaches its counter up to 3 ``clk`` cycles after it is seen (the
accepted last beat, the dropped word, and for a row read the cycle in which the row is in its bank's
read register, the 3rd cycle after its grant), and an event that reaches the counter
in the cycle of the write is added to the written value. A read returns the value before that
cycle's events. ``TABLE_ERRORS`` counts one for every row read that has a valid segment with a group
at or above ``EDGES``/64, or a valid link at depth ``CHAIN_ROWS``-1, or both. A bad segment is
dropped, such a link is not followed, and the frame completes.

Resets
======

Both resets are asserted and released through two-flop synchronizers and act synchronously. The
minimum lengths are:

- ``rst_n`` low for at least 4 rising edges of a running ``clk``;
- ``reg_rst_n`` low for at least 5 rising edges of a running ``reg_clk``, with ``clk`` running;
- at power-up both low together, for those lengths.

Core reset alone
----------------

The core reset acts from the 3rd ``clk`` edge after ``rst_n`` falls to the 2nd edge after it rises
(each one edge later when a synchronizer stage resolves late). It clears the ingest, the issue window,
the bank pipelines, the load path, the accumulators, the readout, ``STATUS`` and the three counters.

- ``ingest_ready``, ``load_ready``, ``result_valid`` and ``result_last`` are 0 from the first reset
  edge. ``ingest_ready`` and ``load_ready`` can rise at the 3rd ``clk`` edge after ``rst_n`` rises
  (the 4th with a late synchronizer), so a transfer offered in the first cycle after the reset is
  accepted one cycle later.
- A transfer accepted before the first reset edge is lost with the rest of the core's state.
- The table rows in the SRAMs are kept. A write that is in its bank's issue register before the
  first reset edge is completed at that edge; a write that would enter it at that edge is lost with
  the rest, as is any other row that was being loaded.
- Every frame is discarded. No beat of a frame that was open, ended or being read out is sent after
  the reset, and the next beat accepted starts a new frame.
- The register port keeps working. An access that reaches the core during the reset waits for its
  end before it is made, and ``reg_ack`` waits with it. A ``reg_ack`` that was already raised is not
  cleared.

After a core reset the integrator must:

- restart ingest at a frame boundary, and resend any frame whose result did not arrive whole;
- discard the beats of a frame received before the reset without ``result_last``;
- resend the row that the loader was sending, from word 0, and also the last row whose word 3 was
  accepted, unless ``load_ready`` was seen high after that word 3;
- expect the counters to read 0.

Register-port reset alone
-------------------------

The register-port reset clears the ``reg_clk`` front end at the 3rd ``reg_clk`` edge after
``reg_rst_n`` falls (the 4th with a late synchronizer), so ``reg_ack`` falls by then. Until then it
can still rise for a request captured before ``reg_rst_n`` fell. The bridge's
``clk`` half is reset through its own synchronizer. ``reg_rdata`` has no specified value until the
next read. The core, its registers and its counters are not touched. A write that was in flight is
made exactly once or not at all, and never in part. A request captured before the reset is never
made after it. The front end captures no request while it is in reset.

After a register-port reset the host must start again with ``reg_req`` low and repeat the access
that was in progress, since a write may or may not have been made.

Where requests meet
===================

========================================================  ================================================================
case                                                      outcome
========================================================  ================================================================
loader write against a read of the same row               A frame whose first beat is accepted after ``load_ready`` has
                                                          risen again reads the new row. A frame whose last result beat
                                                          was accepted before word 3 reads the old row. A frame in flight
                                                          between the two reads either, whole, at each read, so a frame
                                                          that reads the row twice can OR both versions. The loader must
                                                          not rewrite rows that frames in flight use when results must be
                                                          consistent.
loader write against a continuation in the same bank      The continuation is served first. The write waits while the
                                                          bank's read register holds a link that is followed, and it
                                                          never delays or drops a continuation.
register write against a counter event                    The written value plus the event when both land in the same
                                                          cycle. Earlier events are overwritten, later ones added.
register read against a counter event                     The read returns the value before the event of that cycle.
continuation against a window entry in the same bank      The continuation is granted first, 4 cycles after its parent.
                                                          The entry waits, and entries of a bank are served oldest first.
rows of two frames in the same cycle                      Both are granted. Each segment is ORed into its own frame's
                                                          buffer, and neither result is affected.
two frames complete                                       Results leave in frame order, the older frame first.
result backpressure                                       The shown beat holds. Frames already admitted continue into
                                                          their buffers. A third frame's first beat waits with
                                                          ``ingest_ready`` low until the oldest frame has released its
                                                          accumulator, when its beat B-2 is shown. Nothing is lost.
core reset in mid-frame                                   All frames are discarded. The next beat starts a new frame.
core reset in mid-readout                                 ``result_valid`` falls, and the rest of the frame is never sent.
core reset in mid-row                                     The partly received row is lost without a count, since the
                                                          counters are cleared too.
core reset against a register access                      The access waits for the end of the core reset. A raised
                                                          ``reg_ack`` stays.
register-port reset against a register write              The write is made whole or not at all.
duplicate voxel IDs in one beat                           The higher lanes are retired without a read.
table error                                               The bad segment is dropped, or the link is not followed. The row
                                                          is counted once, and the frame completes.
========================================================  ================================================================

Abort revision
==============

The abort revision (sign-off configuration ``cle_slice_abort``) adds frame abort. Its ports,
registers, resets and rules are the base revision's, except as this section says. The pin
``ingest_reserved`` keeps its name and its place on the west edge and carries the abort bit. The
base revision ignores the bit, so a sender that holds it low at every transfer sees the same
behaviour from both revisions, cycle for cycle at every port. The register map is unchanged,
``ID`` included.

Abort beat
----------

An abort beat is an ingest transfer (``ingest_valid`` and ``ingest_ready`` high at an edge) with
``ingest_reserved`` high. The bit is sampled only at a transfer, like the other ingest fields. The
active frame is the frame whose first beat has been accepted and whose end beat has not. There is
at most one, and there is none from an accepted end beat or abort beat until the next accepted
beat.

An abort beat ends the active frame and discards it.

- No voxel of the frame, the abort beat's own four included, adds to any result, and neither does
  any continuation row linked from one.
- The frame produces no result beat, and ``FRAMES`` does not count it.
- Its accumulator buffer is cleared and is free for the next frame.
- The abort beat's ``ingest_frame_end`` is ignored.

An abort beat accepted while no frame is active is the first beat of a frame, which it discards at
once. The next accepted beat that is not an abort beat starts a new frame, which takes the aborted
frame's place in the frame order. Results still leave in the order of their end beats, so the
result link shows no trace of the aborted frame. ``ingest_ready`` does not depend on
``ingest_reserved``, so an abort beat offered while no frame is active is held off like any first
beat, until the frame two back has released its accumulator.

Next frame after an abort
-------------------------

Let an abort beat be accepted in cycle a. ``ingest_ready`` is then low in cycles a+1 and a+2 and
high in a+3, whatever ``result_ready``, the loader and the register port do, unless the core is
reset. The figure ``abort_accept_cycles`` is the largest n-a over the abort beats of a run, where n
is the cycle in which the next beat is accepted, for a sender that offers the next beat from cycle
a+1 on. Its limit is the specification's 3 cycles, and the abort revision gives 3 for every abort
beat, with a frame active or not.

Result backpressure does not lengthen it. The aborted frame's buffer is never being read out, so
its clear does not wait for ``result_ready``, and the next frame needs only that buffer. Loader
writes and register accesses do not lengthen it either.

Where abort meets other requests
--------------------------------

========================================================  ================================================================
case                                                      outcome
========================================================  ================================================================
abort beat in mid-frame                                   The active frame is discarded as above.
abort beat that also carries ``ingest_frame_end``         The abort wins. The frame is discarded and gives no result.
abort beat with no frame active                           The abort beat's one-beat frame is discarded. Nothing else
                                                          changes, except that ``STATUS`` shows its buffer as holding a
                                                          frame in cycle a+1.
abort while the other buffer is being read out            The frame being read out is not disturbed. Its beats are shown,
                                                          held and accepted by the base rules, with the same data.
abort while the previous frame is still being looked up   That frame keeps its own result and leaves first. Its rows are
                                                          never cleared by the abort.
rows of the aborted frame already read                    They add to no result. ``TABLE_ERRORS`` counts the errors of
                                                          the aborted frame's rows that reach a bank's read register up to
                                                          cycle a+1, and no row of the frame reaches one later.
loader write during an abort                              The write follows the base rules and is never dropped, repeated
                                                          or written in part. It can take its bank earlier than it would
                                                          have without the abort, because the aborted frame's rows no
                                                          longer hold continuation links in the read registers.
register access during an abort                           Served by the base rules. ``STATUS`` shows the aborted frame's
                                                          buffer as holding a frame up to cycle a+1 and free from a+2.
back-to-back aborts                                       The beat after an abort beat is accepted in a+3 at the
                                                          earliest. If it is an abort beat too, it discards a one-beat
                                                          frame of its own. An abort beat after a new frame's first beat
                                                          aborts that frame.
abort in the first cycle after a core reset               ``ingest_ready`` rises by the base rules, and the abort beat is
                                                          accepted then and discards its one-beat frame.
core reset in cycle a+1 or a+2                            The reset discards every frame as in the base revision, and
                                                          the abort has no further effect.
========================================================  ================================================================

A sender that aborts a frame and still wants its result must send the frame again. On the base
revision, the sender should hold ``ingest_reserved`` low, so that moving to the abort revision
changes nothing.

Open interface question
=======================

The ingest fields have no lane-valid bit, so a region with no occupied voxel cannot be sent as a
frame. Every voxel ID is a real voxel of the region, so no ID can stand for "no voxel" either. The
base revision gives no result for such a region, and the graph-search engine must treat a slice that
sent no frame as reporting no blocked edge. The encoding has to be agreed with the perception team.
