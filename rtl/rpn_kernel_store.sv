// Kernel store: eight banks with the read-modify-write port and the pipelined read mux.
module rpn_kernel_store (
  input  logic         clk,
  input  logic         rst,

  // CORRELATION READ
  input  logic         ks_rd_en,
  input  logic [10:0]  ks_rd_word,
  output logic [127:0] ks_rd_data,

  // KERNEL-GENERATION READ-MODIFY-WRITE
  input  logic         ks_old_rd_en,
  input  logic         ks_wr_en,
  input  logic [10:0]  ks_wr_word,
  input  logic [127:0] ks_wr_data,

  // MEMORY BIST
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_checker,
  input  logic         bist_cmp,
  output logic [7:0]   bist_fail
);

  // REQUEST
  // Correlation reads and kernel-generation accesses never meet, so one request path
  // serves both.
  logic         req_en;
  logic         req_read;
  logic [10:0]  req_word;
  logic [2:0]   req_bank;
  logic [7:0]   f_ce;

  assign req_en = ks_rd_en | ks_old_rd_en | ks_wr_en;
  assign req_read = ks_rd_en | ks_old_rd_en;
  assign req_word = ks_rd_en ? ks_rd_word : ks_wr_word;
  assign req_bank = req_word[10:8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      f_ce[b] = req_en & (req_bank == 3'(b));
    end
  end

  // MACROS
  logic         m_ce [8];
  logic         m_we [8];
  logic [7:0]   m_addr [8];
  logic [127:0] m_wdata [8];
  logic [127:0] m_rdata [8];
  logic [127:0] f_rdata [8];

  rpn_mbist_collar #(
    .WIDTH (128),
    .DEPTH (256)
  ) u_collar0 (
    .clk          (clk),
    .rst          (rst),
    .f_ce         (f_ce[0]),
    .f_we         (ks_wr_en),
    .f_addr       (req_word[7:0]),
    .f_wdata      (ks_wr_data),
    .f_rdata      (f_rdata[0]),
    .m_ce         (m_ce[0]),
    .m_we         (m_we[0]),
    .m_addr       (m_addr[0]),
    .m_wdata      (m_wdata[0]),
    .m_rdata      (m_rdata[0]),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_cmp     (bist_cmp),
    .bist_fail    (bist_fail[0])
  );

  rpn_sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (m_ce[0]),
    .we    (m_we[0]),
    .addr  (m_addr[0]),
    .wdata (m_wdata[0]),
    .rdata (m_rdata[0])
  );

  rpn_mbist_collar #(
    .WIDTH (128),
    .DEPTH (256)
  ) u_collar1 (
    .clk          (clk),
    .rst          (rst),
    .f_ce         (f_ce[1]),
    .f_we         (ks_wr_en),
    .f_addr       (req_word[7:0]),
    .f_wdata      (ks_wr_data),
    .f_rdata      (f_rdata[1]),
    .m_ce         (m_ce[1]),
    .m_we         (m_we[1]),
    .m_addr       (m_addr[1]),
    .m_wdata      (m_wdata[1]),
    .m_rdata      (m_rdata[1]),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_cmp     (bist_cmp),
    .bist_fail    (bist_fail[1])
  );

  rpn_sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (m_ce[1]),
    .we    (m_we[1]),
    .addr  (m_addr[1]),
    .wdata (m_wdata[1]),
    .rdata (m_rdata[1])
  );

  rpn_mbist_collar #(
    .WIDTH (128),
    .DEPTH (256)
  ) u_collar2 (
    .clk          (clk),
    .rst          (rst),
    .f_ce         (f_ce[2]),
    .f_we         (ks_wr_en),
    .f_addr       (req_word[7:0]),
    .f_wdata      (ks_wr_data),
    .f_rdata      (f_rdata[2]),
    .m_ce         (m_ce[2]),
    .m_we         (m_we[2]),
    .m_addr       (m_addr[2]),
    .m_wdata      (m_wdata[2]),
    .m_rdata      (m_rdata[2]),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_cmp     (bist_cmp),
    .bist_fail    (bist_fail[2])
  );

  rpn_sram_256x128 u_bank2 (
    .clk   (clk),
    .ce    (m_ce[2]),
    .we    (m_we[2]),
    .addr  (m_addr[2]),
    .wdata (m_wdata[2]),
    .rdata (m_rdata[2])
  );

  rpn_mbist_collar #(
    .WIDTH (128),
    .DEPTH (256)
  ) u_collar3 (
    .clk          (clk),
    .rst          (rst),
    .f_ce         (f_ce[3]),
    .f_we         (ks_wr_en),
    .f_addr       (req_word[7:0]),
    .f_wdata      (ks_wr_data),
    .f_rdata      (f_rdata[3]),
    .m_ce         (m_ce[3]),
    .m_we         (m_we[3]),
    .m_addr       (m_addr[3]),
    .m_wdata      (m_wdata[3]),
    .m_rdata      (m_rdata[3]),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_cmp     (bist_cmp),
    .bist_fail    (bist_fail[3])
  );

  rpn_sram_256x128 u_bank3 (
    .clk   (clk),
    .ce    (m_ce[3]),
    .we    (m_we[3]),
    .addr  (m_addr[3]),
    .wdata (m_wdata[3]),
    .rdata (m_rdata[3])
  );

  rpn_mbist_collar #(
    .WIDTH (128),
    .DEPTH (256)
  ) u_collar4 (
    .clk          (clk),
    .rst          (rst),
    .f_ce         (f_ce[4]),
    .f_we         (ks_wr_en),
    .f_addr       (req_word[7:0]),
    .f_wdata      (ks_wr_data),
    .f_rdata      (f_rdata[4]),
    .m_ce         (m_ce[4]),
    .m_we         (m_we[4]),
    .m_addr       (m_addr[4]),
    .m_wdata      (m_wdata[4]),
    .m_rdata      (m_rdata[4]),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_cmp     (bist_cmp),
    .bist_fail    (bist_fail[4])
  );

  rpn_sram_256x128 u_bank4 (
    .clk   (clk),
    .ce    (m_ce[4]),
    .we    (m_we[4]),
    .addr  (m_addr[4]),
    .wdata (m_wdata[4]),
    .rdata (m_rdata[4])
  );

  rpn_mbist_collar #(
    .WIDTH (128),
    .DEPTH (256)
  ) u_collar5 (
    .clk          (clk),
    .rst          (rst),
    .f_ce         (f_ce[5]),
    .f_we         (ks_wr_en),
    .f_addr       (req_word[7:0]),
    .f_wdata      (ks_wr_data),
    .f_rdata      (f_rdata[5]),
    .m_ce         (m_ce[5]),
    .m_we         (m_we[5]),
    .m_addr       (m_addr[5]),
    .m_wdata      (m_wdata[5]),
    .m_rdata      (m_rdata[5]),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_cmp     (bist_cmp),
    .bist_fail    (bist_fail[5])
  );

  rpn_sram_256x128 u_bank5 (
    .clk   (clk),
    .ce    (m_ce[5]),
    .we    (m_we[5]),
    .addr  (m_addr[5]),
    .wdata (m_wdata[5]),
    .rdata (m_rdata[5])
  );

  rpn_mbist_collar #(
    .WIDTH (128),
    .DEPTH (256)
  ) u_collar6 (
    .clk          (clk),
    .rst          (rst),
    .f_ce         (f_ce[6]),
    .f_we         (ks_wr_en),
    .f_addr       (req_word[7:0]),
    .f_wdata      (ks_wr_data),
    .f_rdata      (f_rdata[6]),
    .m_ce         (m_ce[6]),
    .m_we         (m_we[6]),
    .m_addr       (m_addr[6]),
    .m_wdata      (m_wdata[6]),
    .m_rdata      (m_rdata[6]),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_cmp     (bist_cmp),
    .bist_fail    (bist_fail[6])
  );

  rpn_sram_256x128 u_bank6 (
    .clk   (clk),
    .ce    (m_ce[6]),
    .we    (m_we[6]),
    .addr  (m_addr[6]),
    .wdata (m_wdata[6]),
    .rdata (m_rdata[6])
  );

  rpn_mbist_collar #(
    .WIDTH (128),
    .DEPTH (256)
  ) u_collar7 (
    .clk          (clk),
    .rst          (rst),
    .f_ce         (f_ce[7]),
    .f_we         (ks_wr_en),
    .f_addr       (req_word[7:0]),
    .f_wdata      (ks_wr_data),
    .f_rdata      (f_rdata[7]),
    .m_ce         (m_ce[7]),
    .m_we         (m_we[7]),
    .m_addr       (m_addr[7]),
    .m_wdata      (m_wdata[7]),
    .m_rdata      (m_rdata[7]),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_cmp     (bist_cmp),
    .bist_fail    (bist_fail[7])
  );

  rpn_sram_256x128 u_bank7 (
    .clk   (clk),
    .ce    (m_ce[7]),
    .we    (m_we[7]),
    .addr  (m_addr[7]),
    .wdata (m_wdata[7]),
    .rdata (m_rdata[7])
  );

  // READ MUX
  // Banks 2p and 2p+1 face each other across one channel, and the first stage of the mux
  // sits there. A pair register loads only after a read of its own pair, so no register
  // ever takes a macro output from a cycle without a read.
  logic         rd1_q;
  logic [2:0]   bank1_q;
  logic         rd2_q;
  logic [1:0]   pair2_q;
  logic [127:0] pair_q [4];
  logic [127:0] rd_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd1_q <= 1'b0;
      rd2_q <= 1'b0;
    end else begin
      rd1_q <= req_read;
      rd2_q <= rd1_q;
    end
  end

  always_ff @(posedge clk) begin
    bank1_q <= req_bank;
    pair2_q <= bank1_q[2:1];
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rd1_q && bank1_q[2:1] == 2'(p)) begin
        pair_q[p] <= bank1_q[0] ? f_rdata[2*p + 1] : f_rdata[2*p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd2_q) begin
      rd_data_q <= pair_q[pair2_q];
    end
  end

  assign ks_rd_data = rd_data_q;

`ifndef SYNTHESIS
  // Checks start with the first reset, so a random start state is not judged.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(ks_rd_en && (ks_old_rd_en || ks_wr_en)))
        else $error("correlation read met a kernel-generation access");
      assert (!(ks_old_rd_en && ks_wr_en))
        else $error("old-word read and write in one cycle");
    end
  end
`endif

endmodule
