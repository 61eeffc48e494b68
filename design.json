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
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/rpn_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "bench_target_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
