{
  "top": "cle_slice",
  "files": [
    "rtl/cle_clock_gate.sv",
    "rtl/cle_synchronizer.sv",
    "rtl/cle_reset_synchronizer.sv",
    "rtl/cle_bank_ram.sv",
    "rtl/cle_bank.sv",
    "rtl/cle_ingest.sv",
    "rtl/cle_issue_window.sv",
    "rtl/cle_load.sv",
    "rtl/cle_scatter.sv",
    "rtl/cle_readout.sv",
    "rtl/cle_register_port.sv",
    "rtl/cle_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cle_slice_tb",
    "files": ["tb/cle_slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=hashed_short", "+test=back_to_back", "+test=chains", "+test=loader_traffic", "+test=core_reset", "+test=reg_reset", "+test=reset_matrix", "+test=table_errors", "+test=backpressure", "+test=registers"]
  },
  "spec": "doc/plan.rst",
  "model": "model/cle_model.py",
  "macros": ["fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/cle_slice.sdc"]},
  "goal": {"figure": "bench_hashed_voxels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
