include = ["signoff/cle_slice_abort.limits.toml", "signoff/cle_slice.power.toml"]
design = "build/eco/design.json"       # the patched copy's design.json with its paths from the project root (make eco-design)

[vars]
variant = "abort"               # the flow variant that the ECO writes
base = "base"                   # the base variant whose final database the ECO starts from

[files]
synth = "build/flow/results/asap7/cle_slice/abort/1_2_yosys.v"
odb = "build/flow/results/asap7/cle_slice/$variant/6_final.odb"
gds = "build/flow/results/asap7/cle_slice/$variant/6_final.gds"

[frozen]
start = "build/flow/results/asap7/cle_slice/$base/6_final.odb"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_ingest.abort_clear*", "u_ingest.lane_pending*", "u_ingest.offer_pending*"]
reason = "the two abort_clear flops are new sinks on the clk leaf of the lane pending flops; the eight lane pending flops keep their places and leaf but take the abort netlist's name lane_pending for offer_pending, because their outputs are now masked before they become offer_pending; every other cell of the base, the tree and the macros included, is locked while the new cells are placed"

[[macro]]
name = "fakeram7_256x256"

[[mode]]
name = "func"
sdc = ["flow/cle_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cle_slice.sdc"]

# The RTL ties scan_out low and the chains drive it only after stitching, so this bench of the
# scan ports runs on the RTL alone, never in gate-level simulation.
[[extra_bench]]
top = "cle_slice_rtl_scan_tb"
files = ["build/eco/src/tests/rtl_scan/cle_slice_rtl_scan_tb.sv"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; the RTL declares the ports and ties scan_out low"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the writable registers are 16-bit counters, so a write loads reg_wdata[15:0] and the upper half is ignored"

[[allow]]
what = "constant_output"
names = ["reg_rdata[16]", "reg_rdata[17]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "these bits are 0 in every register, the ID and PARAMS constants included, so synthesis ties them low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "outside resets, each brought into its clock domain by a two-flop synchronizer for assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.ack", "u_register_port.req_out"]
reason = "four-phase request and acknowledge of the register bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_addr", "u_register_port.hold_write", "u_register_port.hold_wdata"]
reason = "held on reg_clk from the request until the acknowledge returns; the clk side takes them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_data"]
to = ["u_register_port.reg_rdata"]
reason = "written on clk in the cycle before the acknowledge rises and held until the next request; reg_rdata takes it only once the synchronized acknowledge is seen"
