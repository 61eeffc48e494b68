// Five-row search line buffer in two pairs of 256x64 macros.
module rpn_line_buffer (
  input  logic         clk,
  input  logic         rst,

  // WRITE SIDE
  input  logic         lb_wr_en,
  input  logic [6:0]   lb_wr_pixel,
  input  logic [1:0]   lb_wr_group,
  input  logic         lb_wr_row_end,
  input  logic [127:0] lb_wr_data,
  output logic         lb_row_done,

  // READ SIDE
  input  logic         lb_rd_en,
  input  logic [6:0]   lb_rd_pixel,
  input  logic [1:0]   lb_rd_group,
  input  logic         lb_rd_last,
  output logic [127:0] lb_rd_data,
  output logic         search_free,

  // MEMORY BIST
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_checker,
  input  logic         bist_cmp,
  output logic [3:0]   bist_fail
);

  logic [7:0]   read_address;
  logic [7:0]   write_address;
  logic [1:0]   read_here;
  logic [1:0]   write_here;
  logic [1:0]   port_ce;
  logic [1:0]   port_we;
  logic [7:0]   port_address [2];
  logic [127:0] port_data [2];
  logic [1:0]   pending;       // write held back one cycle by a read of its pair
  logic [7:0]   pending_address [2];
  logic [1:0]   pending_row_end;
  logic [1:0]   row_written;
  logic         read_back;     // pair 1 was read in the previous cycle
  logic [63:0]  macro_data [4];
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [7:0]   bank_address [4];
  logic [63:0]  bank_wdata [4];
  logic [63:0]  bank_rdata [4];

  // ADDRESSES
  assign read_address = {lb_rd_pixel, lb_rd_group[1]};
  assign write_address = {lb_wr_pixel, lb_wr_group[1]};

  // PORT REGISTERS
  // Reads take their pair in every cycle they ask for it, and because reads
  // alternate between the pairs, a write that meets one goes in the next cycle.
  for (genvar p = 0; p < 2; p++) begin : g_pair
    assign read_here[p] = lb_rd_en && lb_rd_group[0] == 1'(p);
    assign write_here[p] = lb_wr_en && lb_wr_group[0] == 1'(p);
    assign row_written[p] = !read_here[p] && (pending[p] ? pending_row_end[p] : write_here[p] && lb_wr_row_end);

    always_ff @(posedge clk) begin
      if (rst) begin
        port_ce[p] <= 1'b0;
        port_we[p] <= 1'b0;
        pending[p] <= 1'b0;
      end else begin
        port_ce[p] <= read_here[p] || pending[p] || write_here[p];
        port_we[p] <= !read_here[p] && (pending[p] || write_here[p]);
        pending[p] <= read_here[p] && (pending[p] || write_here[p]);
      end
    end

    always_ff @(posedge clk) begin
      if (read_here[p]) begin
        port_address[p] <= read_address;
      end else if (pending[p]) begin
        port_address[p] <= pending_address[p];
      end else begin
        port_address[p] <= write_address;
      end
      if (write_here[p]) begin
        port_data[p] <= lb_wr_data;
        pending_address[p] <= write_address;
        pending_row_end[p] <= lb_wr_row_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lb_row_done <= 1'b0;
      search_free <= 1'b0;
      read_back <= 1'b0;
    end else begin
      lb_row_done <= |row_written;
      search_free <= lb_rd_en && lb_rd_last;
      read_back <= port_ce[1] && !port_we[1];
    end
  end

  // MACROS
  rpn_mbist_collar #(
    .WIDTH(64),
    .DEPTH(256)
  ) u_collar0 (
    .clk          (clk),
    .rst          (rst),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_cmp     (bist_cmp),
    .bist_fail    (bist_fail[0]),
    .f_ce         (port_ce[0]),
    .f_we         (port_we[0]),
    .f_addr       (port_address[0]),
    .f_wdata      (port_data[0][63:0]),
    .f_rdata      (macro_data[0]),
    .m_ce         (bank_ce[0]),
    .m_we         (bank_we[0]),
    .m_addr       (bank_address[0]),
    .m_wdata      (bank_wdata[0]),
    .m_rdata      (bank_rdata[0])
  );

  rpn_mbist_collar #(
    .WIDTH(64),
    .DEPTH(256)
  ) u_collar1 (
    .clk          (clk),
    .rst          (rst),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_cmp     (bist_cmp),
    .bist_fail    (bist_fail[1]),
    .f_ce         (port_ce[0]),
    .f_we         (port_we[0]),
    .f_addr       (port_address[0]),
    .f_wdata      (port_data[0][127:64]),
    .f_rdata      (macro_data[1]),
    .m_ce         (bank_ce[1]),
    .m_we         (bank_we[1]),
    .m_addr       (bank_address[1]),
    .m_wdata      (bank_wdata[1]),
    .m_rdata      (bank_rdata[1])
  );

  rpn_mbist_collar #(
    .WIDTH(64),
    .DEPTH(256)
  ) u_collar2 (
    .clk          (clk),
    .rst          (rst),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_cmp     (bist_cmp),
    .bist_fail    (bist_fail[2]),
    .f_ce         (port_ce[1]),
    .f_we         (port_we[1]),
    .f_addr       (port_address[1]),
    .f_wdata      (port_data[1][63:0]),
    .f_rdata      (macro_data[2]),
    .m_ce         (bank_ce[2]),
    .m_we         (bank_we[2]),
    .m_addr       (bank_address[2]),
    .m_wdata      (bank_wdata[2]),
    .m_rdata      (bank_rdata[2])
  );

  rpn_mbist_collar #(
    .WIDTH(64),
    .DEPTH(256)
  ) u_collar3 (
    .clk          (clk),
    .rst          (rst),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_cmp     (bist_cmp),
    .bist_fail    (bist_fail[3]),
    .f_ce         (port_ce[1]),
    .f_we         (port_we[1]),
    .f_addr       (port_address[1]),
    .f_wdata      (port_data[1][127:64]),
    .f_rdata      (macro_data[3]),
    .m_ce         (bank_ce[3]),
    .m_we         (bank_we[3]),
    .m_addr       (bank_address[3]),
    .m_wdata      (bank_wdata[3]),
    .m_rdata      (bank_rdata[3])
  );

  rpn_sram_256x64 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_address[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  rpn_sram_256x64 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_address[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  rpn_sram_256x64 u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_address[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  rpn_sram_256x64 u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_address[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // READ DATA
  // A macro's output is unknown after a cycle without a read, so pair 1 is
  // selected only after a read of pair 1, and the array uses this register
  // only in the cycle its own read returns.
  always_ff @(posedge clk) begin
    if (read_back) begin
      lb_rd_data <= {macro_data[3], macro_data[2]};
    end else begin
      lb_rd_data <= {macro_data[1], macro_data[0]};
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

  logic previous_read;
  logic previous_parity;

  always @(posedge clk) begin
    previous_read <= !rst && lb_rd_en;
    previous_parity <= lb_rd_group[0];
    if (checks_armed && !rst && lb_rd_en && previous_read) begin
      assert (lb_rd_group[0] != previous_parity)
        else $error("line-buffer reads of one pair in consecutive cycles");
    end
    for (int p = 0; p < 2; p++) begin
      if (checks_armed && !rst && pending[p]) begin
        assert (!read_here[p] && !write_here[p])
          else $error("line-buffer pair %0d taken while a write is held back", p);
      end
    end
  end
`endif

endmodule
