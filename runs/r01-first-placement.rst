=========================================
Run r01: first placement at 1,024 edges
=========================================

The first full-size netlist (RTL of commit 6cfe84b, ``EDGES`` = 1,024) was taken through synthesis,
scan swap, floorplan, power grid, global and detailed placement with the project's flow
(``make place``, eight threads). The outline was 569.2 x 113.9 um at 46%.

r01a
----

The first detailed placement ended at a WNS of -2,008 ps. The worst path ran from a bank's issue
register through the SRAM enable gate to ``ce_in`` of the macro:

::

    _061624_/Y (AOI21x1_ASAP7_75t_L)     slew 27085.38   17.02   152.29
    place38429/Y (BUFx2_ASAP7_75t_L)     slew   840.71 2885.63  3039.23
    gen_bank[6].u_bank.u_ram.u_sram/ce_in (fakeram7_256x256)
                                                         -2008.23   slack (VIOLATED)

A 27 ns slew on a 2.3 fF load is no real delay. The flow's placement scripts were changed after this
run, and the path is gone in r01b. The single cause was not isolated.

r01b
----

With the changed scripts the same netlist placed at a WNS of -157 ps and a TNS of -82.7 ns. The worst
paths start at ``scan_enable`` and end on the scan-enable pins of the accumulators across the whole
scatter, through a buffer tree of about 720 ps:

::

    Startpoint: scan_enable (input port clocked by clk)
    Endpoint: u_scatter.gen_slice[21].gen_buffer[1].gen_group[11].accumulator$_DFF_P_
                        444.40  444.40 v input external delay
    place41032/Y (BUFx2_ASAP7_75t_L)   136.16  109.78 1164.80
                                                       -157.04   slack (VIOLATED)

These paths are not functional. Sign-off holds ``scan_enable`` at 0 in ``func`` and times it at 10 ns
in ``shift``. The flow leaves the port free so that shift paths get hold repair, and its multicycle
of two periods on ``scan_enable`` did not reach the report. The functional WNS of r01b was not
extracted separately.

A global route of r01b in a scratch step found the router running extra iterations to remove
overflow, so the scatter's crossbar sets congestion, as the plan expected. The final overflow of that
scratch route was not recorded.

==========  ======  ======
figure      r01a    r01b
==========  ======  ======
WNS (ps)    -2,008  -157
TNS (ns)    -10.5   -82.7
hold (ps)   -12.4   -12.5
instances   65,461  66,602
==========  ======  ======

Not checked here: clock tree, routing and any sign-off timing.
