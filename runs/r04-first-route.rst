===================================
Run r04: clock tree and first route
===================================

Run r04 took the RTL of commit 9426cc4 (bank error flags registered) through the whole flow for the
first time: synthesis, scan, floorplan with the narrower west and east zones, placement, the clock
tree, global and detailed routing, fill and GDS (eight threads; global routing at four).

Placement
=========

Synthesis gave 47,474 cells. After placement the flow's own timing at SS, with ideal clocks, was
-36.3 ps WNS and -0.40 ns TNS, set by the result outputs behind the readout's beat select. The
registered error flags took the bank-to-register-port paths off the list of the worst paths.

An earlier start of this run timed ``scan_enable`` with the tester's 40% budget. Its paths into the
clock gates' test pins then set the worst slack after the tree:

::

      10* |  0 |  9 |  0 |  0 |  0 |  +0.0% | -217.473 | -67114.7 | -46678.1 | 1273 | gen_bank\[6\].u_bank.u_read_gate.u_icg/SE

Sign-off never times that path in ``func`` (the pin is held at 0), and times it at 10 ns in
``shift``. The flow now gives ``scan_enable`` the whole core period without an outside delay, and
the run was started again from the floorplan.

Clock tree
==========

The tree builder's stock tree (BUFx12, clock wires estimated on M5) with repair afterwards:

=======================================  ===================  ===================
figure                                   hold margin 20 ps    hold margin 10 ps
                                         (scratch copy)       (r04)
=======================================  ===================  ===================
setup WNS after repair (ps)              +0.9                 +0.7
hold endpoints to repair                 4,433                2,412
hold buffers inserted                    8,578                5,083
placed standard cells after the tree     59,401 with taps     55,954
=======================================  ===================  ===================

Most hold repairs are on scan inputs, where a flop's output drives the next flop's SI directly.
``make check-clock`` on the tree (estimated parasitics, one corner a session):

::

    clk  4338 flops, insertion 473.1 to 630.9 ps (mean 552.0), skew 157.7 ps (aims: insertion under 350, skew under 50)
    clk     8 SRAM clock pins, 472.0 to 599.8 ps, mean -4.5 ps from the mean of the clk flops
    clk  2055 port registers, -42.4 to +76.6 ps from the mean of every clk flop, 119.0 ps apart (aim under 25)
    FAIL  clock_skew: slow: clk skew 157.7 ps over the aim of 50 ...

At FF the figures are 323.6 to 442.1 ps and 118.4 ps of skew. The root sits in the middle of the
strip, 166 ps of repeaters away from the ``clk`` pin on the west edge, and the register port's
``clk`` flops at the west end are the latest. The tree builder's level balancing
(``-balance_levels``) gave exactly the same figures in a scratch run, and three clustering levels
with one static layer made them worse (174.6 ps of skew). The planned trunk with delay-matched taps
is not built, so these misses stand open.

Global route
============

The stock 30 rounds of overflow removal had not converged after 85 minutes. The router then drops
the double-spacing rule of one clock net and starts all rounds again, and the log showed two such
restarts of 93 nets with the rule. That run was stopped. The flow now drops the rule on every clock
net before routing (``flow/groute_setup.tcl``), runs ten rounds and leaves what overflow is left to
the detailed router:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1186106        486803           41.04%             2 /  0 / 62
    M4             1149835        472824           41.12%             2 /  0 / 135
    M6             1187861        435830           36.69%             3 /  0 / 342
    M7             1197164        150175           12.54%             0 /  1 /  2
    Total          7526566       2547209           33.84%             7 /  1 / 541

The overflow is on the horizontal layers, most of it on M6, which carries the segment and result
buses along the strip over the SRAMs, while M7 is used to 12.5%. This run was made at four and then
eight threads in variants of its own and copied into the flow's results, so a rebuild at eight
threads may differ in detail.

After the global route, the stage's repair of slew and capacitance took 40 minutes over 57,000
nets, and the incremental reroute that follows it had run for more than 25 minutes when the run was
stopped. Detailed routing, the timing ECO on the routed database (``make eco``), fill, GDS and the
full sign-off run did not start, so r04 has no routed figures.

Next steps that the run points to:

- Spread the logic out of the middle of the strip: the read registers and the repair buffers crowd
  the scatter zone, while the west and east zones stay nearly empty and M7 is used to 12.5%.
- Build the planned trunk with delay-matched taps, with the root near the ``clk`` pin, and hang the
  SRAM clock pins ahead of their bank's flops.
- Skip the repair at global route, or reach it with margin, since it costs more than the route.
