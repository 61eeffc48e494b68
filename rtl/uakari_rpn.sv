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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,           // read once the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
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

  // CLOCK GROUPS
  // Units that are not split over the four groups. The choice evens out the flop
  // counts, with the register-clock flops counted in group 3.
  localparam int TemplateStoreGroup = 2;
  localparam int OutRequantGroup    = 2;
  localparam int ResultOutGroup     = 2;
  localparam int KgRequantGroup     = 0;
  localparam int CorrArrayGroup     = 0;
  localparam int MbistGroup         = 1;
  localparam int DmaInGroup         = 3;
  localparam int KernelStoreGroup   = 1;
  localparam int SearchInGroup      = 2;
  localparam int LineBufferGroup    = 1;
  localparam int SequencerGroup     = 0;
  localparam int KgArrayGroup       = 3;

  // RESETS
  logic core_rst;
  logic reg_rst;

  rpn_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  rpn_reset_sync u_reg_reset_sync (
    .clk       (clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst       (reg_rst)
  );

  // CLOCKS
  logic [3:0] group_clk;
  logic [3:0] kg_clk;
  logic [3:0] corr_clk;
  logic       reg_clk;
  logic       kg_active;
  logic       corr_active;

  rpn_clock_ctrl u_clock_ctrl (
    .clk           (clk),
    .scan_clk      ({scan_clk3, scan_clk2, scan_clk1, scan_clk0}),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .core_rst      (core_rst),
    .reg_rst       (reg_rst),
    .kg_active     (kg_active),
    .corr_active   (corr_active),
    .group_clk     (group_clk),
    .kg_clk        (kg_clk),
    .corr_clk      (corr_clk),
    .reg_clk       (reg_clk),
    .reg_clk_phase (reg_clk_phase)
  );

  // SCAN
  // The chains are stitched after synthesis, which also drives scan_out.
  assign scan_out = 16'd0;

  // REGISTER FILE AND SEQUENCER
  logic        start_req;
  logic        start_ack;
  logic        done_req;
  logic [1:0]  done_kind;
  logic        done_ack;
  logic [1:0]  err_req;
  logic        err_ack;
  logic [1:0]  clip_req;
  logic        clip_ack;
  logic        busy;
  logic [3:0]  target_index;
  logic [1:0]  phase;
  logic [7:0]  targets_done;
  logic [2:0]  cfg_anchors;
  logic [3:0]  cfg_count;
  logic [47:0] cfg_slots;
  logic [19:0] cfg_kg_scale;
  logic [19:0] cfg_cls_scale;
  logic [19:0] cfg_box_scale;
  logic [16:0] mbist_status;

  rpn_csr #(
    .KG_CHANNELS (KG_CHANNELS)
  ) u_csr (
    .reg_clk       (reg_clk),
    .reg_rst       (reg_rst),
    .core_rst      (core_rst),
    .csr_awaddr    (csr_awaddr),
    .csr_awvalid   (csr_awvalid),
    .csr_awready   (csr_awready),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_wvalid    (csr_wvalid),
    .csr_wready    (csr_wready),
    .csr_bresp     (csr_bresp),
    .csr_bvalid    (csr_bvalid),
    .csr_bready    (csr_bready),
    .csr_araddr    (csr_araddr),
    .csr_arvalid   (csr_arvalid),
    .csr_arready   (csr_arready),
    .csr_rdata     (csr_rdata),
    .csr_rresp     (csr_rresp),
    .csr_rvalid    (csr_rvalid),
    .csr_rready    (csr_rready),
    .irq           (irq),
    .start_req     (start_req),
    .start_ack     (start_ack),
    .done_req      (done_req),
    .done_kind     (done_kind),
    .done_ack      (done_ack),
    .err_req       (err_req),
    .err_ack       (err_ack),
    .clip_req      (clip_req),
    .clip_ack      (clip_ack),
    .busy          (busy),
    .target_index  (target_index),
    .phase         (phase),
    .targets_done  (targets_done),
    .cfg_anchors   (cfg_anchors),
    .cfg_count     (cfg_count),
    .cfg_slots     (cfg_slots),
    .cfg_kg_scale  (cfg_kg_scale),
    .cfg_cls_scale (cfg_cls_scale),
    .cfg_box_scale (cfg_box_scale),
    .mbist_status  (mbist_status)
  );

  logic        tmpl_load_start;
  logic        tmpl_load_done;
  logic        kg_start;
  logic        kg_done;
  logic        dma_last_err;
  logic        kernel_clip;
  logic [4:0]  kernel_count;
  logic [15:0] kg_mult;
  logic [3:0]  kg_shift;
  logic        srch_load_start;
  logic        search_free;
  logic        corr_start;
  logic        kernels_free;
  logic        target_done;
  logic        srch_last_err;
  logic        result_clip;
  logic [15:0] cls_mult;
  logic [3:0]  cls_shift;
  logic [15:0] box_mult;
  logic [3:0]  box_shift;
  logic [3:0]  target_slot;

  rpn_sequencer u_sequencer (
    .clk             (group_clk[SequencerGroup]),
    .rst             (core_rst),
    .reg_rst         (reg_rst),
    .start_req       (start_req),
    .start_ack       (start_ack),
    .cfg_anchors     (cfg_anchors),
    .cfg_count       (cfg_count),
    .cfg_slots       (cfg_slots),
    .cfg_kg_scale    (cfg_kg_scale),
    .cfg_cls_scale   (cfg_cls_scale),
    .cfg_box_scale   (cfg_box_scale),
    .done_req        (done_req),
    .done_kind       (done_kind),
    .done_ack        (done_ack),
    .err_req         (err_req),
    .err_ack         (err_ack),
    .clip_req        (clip_req),
    .clip_ack        (clip_ack),
    .busy            (busy),
    .target_index    (target_index),
    .phase           (phase),
    .targets_done    (targets_done),
    .tmpl_load_start (tmpl_load_start),
    .tmpl_load_done  (tmpl_load_done),
    .kg_start        (kg_start),
    .kg_done         (kg_done),
    .dma_last_err    (dma_last_err),
    .kernel_clip     (kernel_clip),
    .kernel_count    (kernel_count),
    .kg_mult         (kg_mult),
    .kg_shift        (kg_shift),
    .srch_load_start (srch_load_start),
    .search_free     (search_free),
    .corr_start      (corr_start),
    .kernels_free    (kernels_free),
    .target_done     (target_done),
    .srch_last_err   (srch_last_err),
    .result_clip     (result_clip),
    .cls_mult        (cls_mult),
    .cls_shift       (cls_shift),
    .box_mult        (box_mult),
    .box_shift       (box_shift),
    .target_slot     (target_slot)
  );

  // MEMORY BIST
  logic        bist_sel;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_checker;
  logic        bist_cmp;
  logic [1:0]  template_fail;
  logic [7:0]  kernel_store_fail;
  logic [3:0]  line_buffer_fail;

  rpn_mbist u_mbist (
    .clk          (group_clk[MbistGroup]),
    .rst          (core_rst),
    .mbist_mode   (mbist_mode),
    .collar_fail  ({line_buffer_fail, kernel_store_fail, template_fail}),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_cmp     (bist_cmp),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .status       (mbist_status)
  );

  // KERNEL GENERATION
  logic                       tmpl_we;
  logic [5:0]                 tmpl_addr;
  logic [143:0]               tmpl_wdata0;
  logic [143:0]               tmpl_wdata1;
  logic                       wt_valid;
  logic                       wt_ready;
  logic [8*KG_CHANNELS-1:0]   wt_data;
  logic                       win_restart;
  logic                       win_step;
  logic [3:0]                 win_tap;
  logic [127:0]               win_data;
  logic                       hold_valid;
  logic [10:0]                hold_base;
  logic [3:0]                 hold_tap;
  logic [1:0]                 hold_lane;
  logic [31:0]                hold_data;
  logic                       ks_old_rd_en;
  logic                       ks_wr_en;
  logic [10:0]                ks_wr_word;
  logic [127:0]               ks_wr_data;
  logic                       ks_rd_en;
  logic [10:0]                ks_rd_word;
  logic [127:0]               ks_rd_data;

  rpn_dma_in #(
    .KG_CHANNELS (KG_CHANNELS)
  ) u_dma_in (
    .clk             (group_clk[DmaInGroup]),
    .rst             (core_rst),
    .mbist_mode      (mbist_mode),
    .dma_tdata       (dma_tdata),
    .dma_tvalid      (dma_tvalid),
    .dma_tready      (dma_tready),
    .dma_tlast       (dma_tlast),
    .tmpl_load_start (tmpl_load_start),
    .tmpl_load_done  (tmpl_load_done),
    .kg_start        (kg_start),
    .kernel_count    (kernel_count),
    .dma_last_err    (dma_last_err),
    .tmpl_we         (tmpl_we),
    .tmpl_addr       (tmpl_addr),
    .tmpl_wdata0     (tmpl_wdata0),
    .tmpl_wdata1     (tmpl_wdata1),
    .wt_valid        (wt_valid),
    .wt_ready        (wt_ready),
    .wt_data         (wt_data)
  );

  rpn_template_store u_template_store (
    .clk          (group_clk[TemplateStoreGroup]),
    .rst          (core_rst),
    .tmpl_we      (tmpl_we),
    .tmpl_addr    (tmpl_addr),
    .tmpl_wdata0  (tmpl_wdata0),
    .tmpl_wdata1  (tmpl_wdata1),
    .win_restart  (win_restart),
    .win_step     (win_step),
    .win_tap      (win_tap),
    .win_data     (win_data),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_cmp     (bist_cmp),
    .bist_fail    (template_fail)
  );

  rpn_kg_array #(
    .KG_CHANNELS (KG_CHANNELS)
  ) u_kg_array (
    .clk          (group_clk[KgArrayGroup]),
    .kg_clk       (kg_clk),
    .rst          (core_rst),
    .kg_start     (kg_start),
    .kernel_count (kernel_count),
    .kg_active    (kg_active),
    .wt_valid     (wt_valid),
    .wt_ready     (wt_ready),
    .wt_data      (wt_data),
    .win_restart  (win_restart),
    .win_step     (win_step),
    .win_tap      (win_tap),
    .win_data     (win_data),
    .hold_valid   (hold_valid),
    .hold_base    (hold_base),
    .hold_tap     (hold_tap),
    .hold_lane    (hold_lane),
    .hold_data    (hold_data)
  );

  rpn_kg_requant #(
    .KG_CHANNELS (KG_CHANNELS)
  ) u_kg_requant (
    .clk          (group_clk[KgRequantGroup]),
    .rst          (core_rst),
    .kg_start     (kg_start),
    .kg_mult      (kg_mult),
    .kg_shift     (kg_shift),
    .kg_done      (kg_done),
    .kernel_clip  (kernel_clip),
    .hold_valid   (hold_valid),
    .hold_base    (hold_base),
    .hold_tap     (hold_tap),
    .hold_lane    (hold_lane),
    .hold_data    (hold_data),
    .ks_old_rd_en (ks_old_rd_en),
    .ks_wr_en     (ks_wr_en),
    .ks_wr_word   (ks_wr_word),
    .ks_wr_data   (ks_wr_data),
    .ks_rd_data   (ks_rd_data)
  );

  rpn_kernel_store u_kernel_store (
    .clk          (group_clk[KernelStoreGroup]),
    .rst          (core_rst),
    .ks_rd_en     (ks_rd_en),
    .ks_rd_word   (ks_rd_word),
    .ks_rd_data   (ks_rd_data),
    .ks_old_rd_en (ks_old_rd_en),
    .ks_wr_en     (ks_wr_en),
    .ks_wr_word   (ks_wr_word),
    .ks_wr_data   (ks_wr_data),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_cmp     (bist_cmp),
    .bist_fail    (kernel_store_fail)
  );

  // CORRELATION
  logic         lb_slot_free;
  logic         lb_wr_en;
  logic [6:0]   lb_wr_pixel;
  logic [1:0]   lb_wr_group;
  logic         lb_wr_row_end;
  logic [127:0] lb_wr_data;
  logic         lb_row_done;
  logic         lb_rd_en;
  logic [6:0]   lb_rd_pixel;
  logic [1:0]   lb_rd_group;
  logic         lb_rd_last;
  logic [127:0] lb_rd_data;
  logic         kernel_op_first;
  logic         res_almost_full;
  logic         corr_valid;
  logic [31:0]  corr_sum;
  logic         corr_cls;
  logic         corr_line_end;
  logic         corr_target_end;
  logic         rq_valid;
  logic [15:0]  rq_value;
  logic         rq_line_end;
  logic         rq_target_end;

  rpn_search_in u_search_in (
    .clk             (group_clk[SearchInGroup]),
    .rst             (core_rst),
    .mbist_mode      (mbist_mode),
    .srch_tdata      (srch_tdata),
    .srch_tvalid     (srch_tvalid),
    .srch_tready     (srch_tready),
    .srch_tlast      (srch_tlast),
    .srch_load_start (srch_load_start),
    .srch_last_err   (srch_last_err),
    .lb_slot_free    (lb_slot_free),
    .lb_wr_en        (lb_wr_en),
    .lb_wr_pixel     (lb_wr_pixel),
    .lb_wr_group     (lb_wr_group),
    .lb_wr_row_end   (lb_wr_row_end),
    .lb_wr_data      (lb_wr_data)
  );

  rpn_line_buffer u_line_buffer (
    .clk           (group_clk[LineBufferGroup]),
    .rst           (core_rst),
    .lb_wr_en      (lb_wr_en),
    .lb_wr_pixel   (lb_wr_pixel),
    .lb_wr_group   (lb_wr_group),
    .lb_wr_row_end (lb_wr_row_end),
    .lb_wr_data    (lb_wr_data),
    .lb_row_done   (lb_row_done),
    .lb_rd_en      (lb_rd_en),
    .lb_rd_pixel   (lb_rd_pixel),
    .lb_rd_group   (lb_rd_group),
    .lb_rd_last    (lb_rd_last),
    .lb_rd_data    (lb_rd_data),
    .search_free   (search_free),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_checker  (bist_checker),
    .bist_cmp      (bist_cmp),
    .bist_fail     (line_buffer_fail)
  );

  rpn_corr_array u_corr_array (
    .clk             (group_clk[CorrArrayGroup]),
    .corr_clk        (corr_clk),
    .rst             (core_rst),
    .kernel_count    (kernel_count),
    .corr_start      (corr_start),
    .corr_active     (corr_active),
    .kernels_free    (kernels_free),
    .kernel_op_first (kernel_op_first),
    .ks_rd_en        (ks_rd_en),
    .ks_rd_word      (ks_rd_word),
    .ks_rd_data      (ks_rd_data),
    .lb_rd_en        (lb_rd_en),
    .lb_rd_pixel     (lb_rd_pixel),
    .lb_rd_group     (lb_rd_group),
    .lb_rd_last      (lb_rd_last),
    .lb_rd_data      (lb_rd_data),
    .lb_row_done     (lb_row_done),
    .lb_slot_free    (lb_slot_free),
    .res_almost_full (res_almost_full),
    .corr_valid      (corr_valid),
    .corr_sum        (corr_sum),
    .corr_cls        (corr_cls),
    .corr_line_end   (corr_line_end),
    .corr_target_end (corr_target_end)
  );

  rpn_out_requant u_out_requant (
    .clk             (group_clk[OutRequantGroup]),
    .rst             (core_rst),
    .cls_mult        (cls_mult),
    .cls_shift       (cls_shift),
    .box_mult        (box_mult),
    .box_shift       (box_shift),
    .corr_valid      (corr_valid),
    .corr_sum        (corr_sum),
    .corr_cls        (corr_cls),
    .corr_line_end   (corr_line_end),
    .corr_target_end (corr_target_end),
    .rq_valid        (rq_valid),
    .rq_value        (rq_value),
    .rq_line_end     (rq_line_end),
    .rq_target_end   (rq_target_end),
    .result_clip     (result_clip)
  );

  rpn_result_out u_result_out (
    .clk             (group_clk[ResultOutGroup]),
    .rst             (core_rst),
    .target_slot     (target_slot),
    .target_done     (target_done),
    .rq_valid        (rq_valid),
    .rq_value        (rq_value),
    .rq_line_end     (rq_line_end),
    .rq_target_end   (rq_target_end),
    .res_almost_full (res_almost_full),
    .res_tdata       (res_tdata),
    .res_tkeep       (res_tkeep),
    .res_tuser       (res_tuser),
    .res_tlast       (res_tlast),
    .res_tvalid      (res_tvalid),
    .res_tready      (res_tready)
  );

`ifndef SYNTHESIS
  // Checks start with the first reset, so a random start state is not judged.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (core_rst) begin
      checks_armed <= 1'b1;
    end
  end

  // KERNEL LATENCY CHECK
  // kg_done marks the write of kernel word 0, the last word written and the first one
  // read. It must be in the correlation operand register within 8 cycles.
  logic [3:0] kernel_wait;               // cycles since kg_done, 0 when none is open

  always_ff @(posedge clk) begin
    if (core_rst || test_mode) begin
      kernel_wait <= 4'd0;
    end else if (kg_done) begin
      kernel_wait <= 4'd1;
    end else if (kernel_op_first || kernel_wait == 4'd8) begin
      kernel_wait <= 4'd0;
    end else if (kernel_wait != 4'd0) begin
      kernel_wait <= kernel_wait + 4'd1;
    end
    if (checks_armed && !core_rst && !test_mode && kernel_wait == 4'd8) begin
      assert (kernel_op_first)
        else $error("kernel word 0 did not reach the correlation operands within 8 cycles of kg_done");
    end
  end
`endif

endmodule
