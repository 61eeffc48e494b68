{
  "top": "uakari_rpn",
  "files": [
    "rtl/rpn_clock_gate.sv",
    "rtl/rpn_clock_mux.sv",
    "rtl/rpn_reset_sync.sv",
    "rtl/rpn_clock_ctrl.sv",
    "rtl/rpn_sram_64x256.sv",
    "rtl/rpn_sram_256x128.sv",
    "rtl/rpn_sram_256x64.sv",
    "rtl/rpn_mbist_collar.sv",
    "rtl/rpn_mbist.sv",
    "rtl/rpn_csr.sv",
    "rtl/rpn_sequencer.sv",
    "rtl/rpn_dma_in.sv",
    "rtl/rpn_template_store.sv",
    "rtl/rpn_kg_mac.sv",
    "rtl/rpn_kg_array.sv",
    "rtl/rpn_kg_requant.sv",
    "rtl/rpn_kernel_store.sv",
    "rtl/rpn_search_in.sv",
    "rtl/rpn_line_buffer.sv",
    "rtl/rpn_corr_array.sv",
    "rtl/rpn_out_requant.sv",
    "rtl/rpn_result_out.sv",
    "rtl/uakari_rpn.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "scan_clk0", "period_ns": null, "target_ns": 10.0},
    {"port": "scan_clk1", "period_ns": null, "target_ns": 10.0},
    {"port": "scan_clk2", "period_ns": null, "target_ns": 10.0},
    {"port": "scan_clk3", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "uakari_rpn_tb",
    "files": ["tb/uakari_rpn_tb_model.sv", "tb/uakari_rpn_tb.sv"],
    "inc": [],
    "data": ["tests/cases/clip_split.hex",
      "tests/cases/spread.hex", "tests/cases/saturation.hex", "tests/cases/two_anchors.hex"],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=list +seed=2",
      "+test=backpressure +seed=3 +done_reset=-1",
      "+test=registers +seed=4",
      "+test=reset_core +seed=5 +done_reset=0",
      "+test=reset_reg +seed=6 +done_reset=1",
      "+test=reset_min +seed=7 +done_reset=2 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=tlast +seed=8 +done_reset=3",
      "+test=bist +seed=9",
      "+test=bist +seed=10 +mbist_fault=u_kernel_store.u_bank3,37,5 +mbist_expect=20",
      "+test=bist +seed=11 +mbist_fault=u_bank0,63,5,1 +mbist_expect=405",
      "+test=cases +done_reset=4 +cases=tests/cases/clip_split.hex,tests/cases/spread.hex,tests/cases/saturation.hex,tests/cases/two_anchors.hex"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rpn_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "bench_target_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
