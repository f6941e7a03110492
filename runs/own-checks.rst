=================================
Own checks on good and bad inputs
=================================

The project's own checks cover what the sign-off command does not measure. Each was run on the
newest database or netlist that existed, and on a bad copy that its ``-bad`` target makes, on which
it must fail with the line that names the fault. None has run on a routed database yet. The
netlists after the clock tree were written from r04's database with ``make scan-netlist``.

======================  ==========================================  ========  ==========================
check                   input                                       verdict   bad input, seen to fail
======================  ==========================================  ========  ==========================
``check-scan``          netlists of r03's placed database and of    pass      cut link, swap between
                        r04 after the clock tree                              chains, loop, ungated
                                                                              ``ce_in``
``check-xprop``         synthesized netlist of r04, netlists of     pass      ``result_valid`` flop
                        r03's placed database and of r04 after                without reset
                        the clock tree
``check-vt``            r04 after the clock tree                    pass      half of the LVT cells
                                                                              swapped to SLVT
``check-utilization``   r04 after the clock tree                    pass      core stretched 30% east
``check-clock``         r04 after the clock tree                    fail      12 buffers in one
                                                                              register's clock leaf
======================  ==========================================  ========  ==========================

Lines from the good runs:

::

    (netlist of r04 after the clock tree, with its clock and hold buffers)
    trace: 4378 scan flops, 4378 on chains, 8 SRAM macros
    chain 0  clk      stages 542    flush 542    noninverting  compared 256    mismatches 0      unknown 0      PASS
    chain 4  clk      stages 541    flush 541    inverting     compared 257    mismatches 0      unknown 0      PASS
    chain 8  reg_clk  stages 46     flush 46     noninverting  compared 256    mismatches 0      unknown 0      PASS
    srams    8 macros, 0 enabled while shifting  PASS
    SCAN PASS
    XPROP PASS: no control output unknown after reset, every transfer completed
    PASS  vt_share: SLVT is 7.3% of 55954 cells (limit 28%)
    PASS  utilization: starting utilization between 45.3% and 47.9% meets 46% +/- 1, aspect 5.00:1 (5:1 +/- 2%)
    FAIL  clock_skew: slow: clk skew 157.7 ps over the aim of 50 ...

Lines from the bad runs:

::

    chain 2  ... stages none flush none ... unknown 64 MISS
    srams    8 macros, 1 enabled while shifting MISS
    XPROP unknown result_valid = X at 3.333 ns (power-up reset)
    FAIL  vt_share: SLVT is 53.6% of 55954 cells (limit 28%)
    FAIL  utilization: starting utilization between 34.8% and 36.9% is outside 46% +/- 1, aspect 6.50:1 is outside 5:1 +/- 2%
    FAIL  clock_skew: slow: clk skew 367.7 ps over the aim of 50 (latest u_ingest.ingest_ready$_SDFF_PN0_) ...

Weaknesses found while writing them:

- A loop made by exchanging two scan inputs within a chain still shifts cleanly on a shorter chain.
  Only the count of flops on chains catches it.
- The kit's flop models update at the clock edge without delay, so in a zero-delay simulation a
  flop behind a deeper clock branch sees its neighbour's new value. Both simulations use flop
  models with a small output delay, generated at run time.
- The testbench's SRAM model turns an unknown ``ce_in`` into random known data, which would hide an
  unknown enable. The four-state check uses a model of its own that corrupts the data instead.
- An ingest beat that reads a row that was never loaded carries an unknown link bit into
  ``result_valid``. The design relies on tables being loaded before frames read them.
- ``check-clock`` already fails on the good database, so its bad input shows only that the check
  names the delayed register.

Placement check at global placement
===================================

CI now runs the flow to global placement only, and ``make check-placed PLACEMENT=global-place``
reads that database. There the keep-out around each SRAM is held by the rows, because the global
placer does not keep cells off the halo and the legalizer does. On run r10's globally placed
database the check passed with 0 rows in the 2 um halo. Given a 3 um halo
(``MACRO_ROWS_HALO_X=3``) on the same database, whose rows were cut at 2 um, it failed:

::

    PASS  keep_out: 0 rows (cells are judged once legalized) within the 2 um halo
    FAIL  keep_out: 2233 rows (cells are judged once legalized) within the 3 um halo ROW_1_1 ROW_2_1 ROW_3_1 ROW_4_1 ROW_5_1

The other checks of ``check-placed`` read the same on both databases of r10. The grid's shapes
(``check_power_grid``) are judged only on the legal placement, because a globally placed cell
touches no rail. After global placement the gates check that every supply pin is on a net and
that ``check_setup`` is clean.


Clock wires in the abort leaf check
===================================

``check-abort-leaf`` also compares every clock net's routed wires, decoded into merged centre-line
intervals per layer and track, vias and patches. ``make check-abort-wire-bad`` on run e06's final
database, given as both start and result, cleared the first routed clock net in a copy; the
check named it and failed (it also reports that the copy has no new sink):

::

    803 routed clock nets in the start with 64065 wire shapes: 802 with equal wires, 0 that keep theirs and add 0 shapes for new sinks
    clock net clock_sram_net_1 has 19 of its 19 wire shapes changed and 0 new
    FAIL  abort_leaf: the result has no new sink
    seen to fail as expected

On the abort revision's database of run a08 the check failed on the good input, three clock nets
having been rerouted by the ECO's detailed route (``n8-committed-flow.rst``):

::

    803 routed clock nets in the start with 64065 wire shapes: 800 with equal wires, 0 that keep theirs and add 0 shapes for new sinks
    clock net clock_local_net_28 has 100 of its 134 wire shapes changed and 66 new
    clock net clock_local_net_27 has 0 of its 107 wire shapes changed and 1 new
    clock net clock_local_net_44 has 46 of its 134 wire shapes changed and 18 new
    FAIL  abort_leaf: 3 changes to the clock tree, its sinks or the macros


Scan-port bench on the RTL
==========================

The RTL ties ``scan_out`` low, and the chains drive it only once they are stitched after synthesis.
The top-level testbench also runs in gate-level simulation on the stitched netlist, so it cannot
judge ``scan_out``.

``make bench-rtl-scan`` runs ``tests/rtl_scan/cle_slice_rtl_scan_tb.sv`` on the RTL under
Verilator, and ``make test`` includes it. Sign-off runs the same bench as an extra bench of its
coverage and mutants checks, for both revisions. ``make bench-rtl-scan-bad`` plants the tie to 1 in
a copy of the RTL. On the RTL of commit 8516e9c and on that copy:

::

    (good)  scan_out checked 280 times, 0 misses
            BENCH PASS
    (bad)   MISS 0.000 ns (power-up reset): scan_out = 000000001 at a change, scan_enable 0
            scan_out checked 280 times, 280 misses
            BENCH FAIL
            bench-rtl-scan-bad: the bench failed on scan_out as expected

The function checks that CI runs were also given a copy of the project with the same fault. Both
sign-off checks that run the bench failed, and so did ``make test``:

::

    ERROR coverage     1 of 2 items passed, 127 s
            error run: run default of cle_slice_rtl_scan_tb does not pass: BENCH FAIL, after: scan_out checked 280 times, 280 misses; ...
    ERROR mutants      0 of 1 items passed, 175 s
            error run: with no mutant on, run default of cle_slice_rtl_scan_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, ...
    make: *** [mk/bench.mk:65: bench-rtl-scan] Error 1

Weaknesses:

- Verilator holds two states, so an unknown or floating ``scan_out`` cannot show in this bench. The
  four-state check runs on netlists, where ``scan_out`` comes from the chains, and prints it
  without judging it.
- No transfer is offered while ``scan_enable`` is high or after it. The bench judges only
  ``scan_out`` and that its own handshakes complete.
- Sign-off counts an extra bench in coverage and mutants, but not at a release, where only the
  top-level testbench binds. A mutant that changes only ``scan_out`` in the RTL is then caught by
  no bench that binds.
