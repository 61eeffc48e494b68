// Template macros with the channel prefetch register and the 6x6 tap window.
module rpn_template_store (
  input  logic         clk,
  input  logic         rst,

  // TEMPLATE WRITE
  input  logic         tmpl_we,
  input  logic [5:0]   tmpl_addr,
  input  logic [143:0] tmpl_wdata0,
  input  logic [143:0] tmpl_wdata1,

  // WINDOW CONTROL
  input  logic         win_restart,
  input  logic         win_step,
  input  logic [3:0]   win_tap,
  output logic [127:0] win_data,             // cell (y, x) in byte 4y+x

  // MEMORY BIST
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_checker,
  input  logic         bist_cmp,
  output logic [1:0]   bist_fail
);

  // MACRO PORT
  logic         rd_en;
  logic [5:0]   rd_addr;
  logic [5:0]   pf_addr_q;                   // channel in the prefetch register or being read into it
  logic         f_ce;
  logic [5:0]   f_addr;
  logic [255:0] f_wdata [2];
  logic [255:0] f_rdata [2];
  logic         load;

  assign load = win_step & (win_tap == 4'd0);
  assign rd_en = win_restart | load;
  assign rd_addr = win_restart ? 6'd0 : pf_addr_q + 6'd1;
  assign f_ce = tmpl_we | rd_en;
  assign f_addr = tmpl_we ? tmpl_addr : rd_addr;
  assign f_wdata[0] = {112'd0, tmpl_wdata0};
  assign f_wdata[1] = {112'd0, tmpl_wdata1};

  always_ff @(posedge clk) begin
    if (rst) begin
      pf_addr_q <= '0;
    end else if (rd_en) begin
      pf_addr_q <= rd_addr;
    end
  end

  // MACROS
  logic         m_ce [2];
  logic         m_we [2];
  logic [5:0]   m_addr [2];
  logic [255:0] m_wdata [2];
  logic [255:0] m_rdata [2];

  rpn_mbist_collar #(
    .WIDTH (256),
    .DEPTH (64)
  ) u_collar0 (
    .clk          (clk),
    .rst          (rst),
    .f_ce         (f_ce),
    .f_we         (tmpl_we),
    .f_addr       (f_addr),
    .f_wdata      (f_wdata[0]),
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

  rpn_sram_64x256 u_bank0 (
    .clk   (clk),
    .ce    (m_ce[0]),
    .we    (m_we[0]),
    .addr  (m_addr[0]),
    .wdata (m_wdata[0]),
    .rdata (m_rdata[0])
  );

  rpn_mbist_collar #(
    .WIDTH (256),
    .DEPTH (64)
  ) u_collar1 (
    .clk          (clk),
    .rst          (rst),
    .f_ce         (f_ce),
    .f_we         (tmpl_we),
    .f_addr       (f_addr),
    .f_wdata      (f_wdata[1]),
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

  rpn_sram_64x256 u_bank1 (
    .clk   (clk),
    .ce    (m_ce[1]),
    .we    (m_we[1]),
    .addr  (m_addr[1]),
    .wdata (m_wdata[1]),
    .rdata (m_rdata[1])
  );

  // PREFETCH REGISTER
  // The macro outputs go straight into this register, because their clock-to-output leaves
  // no room for logic.
  logic         pf_pending_q;
  logic [287:0] pf_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pf_pending_q <= 1'b0;
    end else begin
      pf_pending_q <= rd_en & ~tmpl_we;
    end
  end

  always_ff @(posedge clk) begin
    if (pf_pending_q) begin
      pf_q <= {f_rdata[1][143:0], f_rdata[0][143:0]};
    end
  end

  // TAP WINDOW
  // The window shifts cyclically, a byte leaving one edge entering at the opposite edge,
  // so the serpentine loses no byte and MAC (y, x) always reads cell (y, x).
  logic [7:0] win_q [6][6];
  logic       move_left;
  logic       move_up;
  logic       move_right;

  assign move_left = win_step & (win_tap == 4'd1 || win_tap == 4'd2 || win_tap == 4'd7 || win_tap == 4'd8);
  assign move_up = win_step & (win_tap == 4'd3 || win_tap == 4'd6);
  assign move_right = win_step & (win_tap == 4'd4 || win_tap == 4'd5);

  always_ff @(posedge clk) begin
    for (int r = 0; r < 6; r++) begin
      for (int q = 0; q < 6; q++) begin
        if (load) begin
          win_q[r][q] <= pf_q[8*(6*r + q) +: 8];
        end else if (move_left) begin
          win_q[r][q] <= win_q[r][(q + 1) % 6];
        end else if (move_up) begin
          win_q[r][q] <= win_q[(r + 1) % 6][q];
        end else if (move_right) begin
          win_q[r][q] <= win_q[r][(q + 5) % 6];
        end
      end
    end
  end

  always_comb begin
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 4; x++) begin
        win_data[8*(4*y + x) +: 8] = win_q[y][x];
      end
    end
  end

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
      assert (!(tmpl_we && rd_en))
        else $error("template write and prefetch read in one cycle");
    end
  end
`endif

endmodule
