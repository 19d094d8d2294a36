{
  "top": "siquijor_ifs",
  "files": [
    "rtl/ifs_sync.sv",
    "rtl/ifs_reset_sync.sv",
    "rtl/ifs_clock_gate.sv",
    "rtl/ifs_sram_regfile.sv",
    "rtl/ifs_sram_source.sv",
    "rtl/ifs_sram_mask.sv",
    "rtl/ifs_stall.sv",
    "rtl/ifs_ring_node.sv",
    "rtl/ifs_config_sync.sv",
    "rtl/ifs_window_loader.sv",
    "rtl/ifs_source_loader.sv",
    "rtl/ifs_mask_loader.sv",
    "rtl/ifs_cmd.sv",
    "rtl/ifs_broadcast.sv",
    "rtl/ifs_result.sv",
    "rtl/ifs_csa_tree.sv",
    "rtl/ifs_filter_coef.sv",
    "rtl/ifs_filter_taps.sv",
    "rtl/ifs_filter_pipe.sv",
    "rtl/ifs_lane.sv",
    "rtl/siquijor_ifs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "siquijor_ifs_tb",
    "files": ["tb/siquijor_ifs_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=sustained +seed=3",
      "+test=corners",
      "+test=masks",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=tie_saturated",
      "+test=tie_forced"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ifs_model.py",
  "macros": ["fakeregfile_128x64", "fakeram7_256x32", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/siquijor_ifs_func.sdc"]},
  "goal": {"figure": "bench_pass_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
