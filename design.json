{
  "top": "corby_ra",
  "files": [
    "rtl/corby_sync.v",
    "rtl/corby_reset_sync.v",
    "rtl/corby_clock_gate.v",
    "rtl/corby_sram_256x64.v",
    "rtl/corby_sram_256x32.v",
    "rtl/corby_sram_64x28.v",
    "rtl/corby_rf_64x64.v",
    "rtl/corby_mem_collar.v",
    "rtl/corby_bank.v",
    "rtl/corby_mbist.v",
    "rtl/corby_reg_if.v",
    "rtl/corby_reg_file.v",
    "rtl/corby_merge_cam.v",
    "rtl/corby_capture.v",
    "rtl/corby_bank_ctrl.v",
    "rtl/corby_sequencer.v",
    "rtl/corby_broadcast.v",
    "rtl/corby_analyzer.v",
    "rtl/corby_selector.v",
    "rtl/corby_ra.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "corby_tb",
    "files": ["tb/corby_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stall",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=regport"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/corby_model.tcl",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeram7_64x28", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_max_region_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "At-Speed BISR Analyzer for Embedded Word-Oriented Memories",
    "Infrastructure IPs for Testing and Repairing RAMs in Network-on-Chips"
  ]}
}
