====================================
Run r03: placement at 832 edges
====================================

The RTL of commit 02aa494 (``EDGES`` = 832) was placed with the project's flow on the outline that
46% and 5:1 give for it, 558.9 x 111.8 um (``make place``, eight threads, flow variant of its own).
Scan flops, clock gates, taps, spares and the stitched chains are in the placed netlist.

The placed design holds 49,324 cells besides 6,843 taps and the eight SRAMs, against the target of
about 50,000. Of them, 4,370 are scan flops, 38 are clock gates and 10,153 are buffers. The flow's
timing at the slow corner, with 5% derates, 30 ps of setup uncertainty and ideal clocks:

==================  ===========  ============
figure              r01b (1024)  r03 (832)
==================  ===========  ============
WNS (ps)            -157         -3.1
TNS (ns)            -82.7        -0.003
hold WNS (ps)       -12.5        -12.6
placed cells        59,487       49,324
standard-cell area  not kept     7,233 um2
utilization         46.6%        46.5%
==================  ===========  ============

The one failing endpoint is a result output. Its path runs from a beat-select register of the
readout through the AND-OR beat mux and three repeaters to the east edge:

::

    Startpoint: u_readout.beat_select[5]$_SDFFE_PN0P_
    Endpoint: result_data[223] (output port clocked by clk)
    wire6698/Y (BUFx16f_ASAP7_75t_L)   22.48   60.89  638.35 v
                       -445.00  636.00   output external delay
                                         -3.09   slack (VIOLATED)

That is within the -55 ps that the first milestone allowed after placement. The hold figure is before the clock tree
and hold repair. The project's placement checks pass (``make check-placed``: utilization 46.5%,
5.00:1, macros on the south edge in R0 and MY, pins by side, result pins in slice order, nine chains
of 541 or 540 flops and one of 46, no synchronizer in a chain). The early sign-off run
(``signoff run --early``) on this database gave SIGNOFF PARTIAL with lock, placement, constrained,
exceptions and sdc passing (22,406 timed endpoints, 7 exceptions).

Not run: global routing of this placement, the clock tree and everything after it.
