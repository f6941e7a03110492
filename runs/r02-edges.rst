=====================================
Run r02: cell count and EDGES choice
=====================================

The slice was synthesized with the project's flow (``make synth``, ORFS with Yosys read_slang,
ASAP7 LVT and SLVT at the slow corner, no ABC buffering removed) at four values of ``EDGES``, each as
its own flow variant with ``VERILOG_TOP_PARAMS="EDGES n"``. The RTL was that of the first full-size
commit. The cell counts are Yosys's ``stat`` totals, with the eight SRAMs.

Run r01, the first placement at ``EDGES`` = 1,024, gave 65,461 instances after detailed placement,
of which 7,107 are tap cells and 8 are SRAMs. That leaves 58,346 placed cells against 56,126 at its
synthesis, a ratio of 1.040. That ratio gave the estimates of the placed count of the other sizes.

=======  ==========  ==================  ===============  =========================
EDGES    synthesis   estimated placed    area at synth    beats, chain rows
=======  ==========  ==================  ===============  =========================
768      44,231      46,000              27,895 um2       3, 4
832      48,691      50,600              28,407 um2       4, 5
896      51,644      53,700              28,789 um2       4, 5
1,024    57,917      60,200              29,520 um2       4, 6
=======  ==========  ==================  ===============  =========================

The scatter and its accumulators are the only part that scales, at about 3,100 synthesized cells
for each step of 64 edges (one more edge group in both buffers).

``EDGES`` = 832 was chosen, the size nearest 50,000 placed cells. It keeps four result beats (the last
carries 64 edges and a zero tail), five chain rows and 13 edge groups. The reference model gives the
same throughput at 832 as at 1,024, and the queued first beat at 9 cycles
(``python3 model/cle_model.py --report --edges 768 832 1024 1280``).

The estimate leaves out the clock tree, hold buffers and the repair after the tree, which add cells
after placement. The count at placement of the chosen size stands in the run table.
