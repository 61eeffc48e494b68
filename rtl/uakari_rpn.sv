// Region-proposal correlation head: kernel generation, kernel store and correlation.
module uakari_rpn #(
  parameter int KG_CHANNELS = 2
) (
  // CLOCK, RESET, TEST
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,
  input  logic         scan_clk0,
  input  logic         scan_clk1,
  input  logic         scan_clk2,
  input  logic         scan_clk3,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         mbist_mode,
  output logic         mbist_done,
  output logic         mbist_fail,

  // DMA STREAM IN
  input  logic [127:0] dma_tdata,
  input  logic         dma_tvalid,
  output logic         dma_tready,
  input  logic         dma_tlast,

  // SEARCH STREAM IN
  input  logic [127:0] srch_tdata,
  input  logic         srch_tvalid,
  output logic         srch_tready,
  input  logic         srch_tlast,

  // RESULT STREAM OUT
  output logic [63:0]  res_tdata,
  output logic [7:0]   res_tkeep,
  output logic [3:0]   res_tuser,
  output logic         res_tlast,
  output logic         res_tvalid,
  input  logic         res_tready,

  // REGISTER PORT
  input  logic [11:0]  csr_awaddr,
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  output logic [1:0]   csr_bresp,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  input  logic [11:0]  csr_araddr,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic         reg_clk_phase,
  output logic         irq
);

endmodule
