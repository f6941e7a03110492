include = ["signoff/cle_slice.limits.toml", "signoff/cle_slice.power.toml"]
design = "design.json"

[vars]
variant = "base"                # the flow variant whose final database is judged

[files]
synth = "build/flow/results/asap7/cle_slice/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cle_slice/$variant/6_final.odb"
gds = "build/flow/results/asap7/cle_slice/$variant/6_final.gds"

[[macro]]
name = "fakeram7_256x256"

[[mode]]
name = "func"
sdc = ["flow/cle_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cle_slice.sdc"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; the RTL declares the ports and ties scan_out low"

[[allow]]
what = "unread_input"
names = ["ingest_reserved"]
reason = "the reserved ingest bit is ignored by the base revision and becomes frame abort in the ECO"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "outside resets, each brought into its clock domain by a two-flop synchronizer for assertion and release"
