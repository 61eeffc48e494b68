// DMA stream intake: template word assembly and the weight FIFO.
module rpn_dma_in #(
  parameter int KG_CHANNELS = 2
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       mbist_mode,

  // DMA STREAM
  input  logic [127:0]               dma_tdata,
  input  logic                       dma_tvalid,
  output logic                       dma_tready,
  input  logic                       dma_tlast,

  // SEQUENCER
  input  logic                       tmpl_load_start,
  output logic                       tmpl_load_done,
  input  logic                       kg_start,
  input  logic [4:0]                 kernel_count,
  output logic                       dma_last_err,

  // TEMPLATE WRITE
  output logic                       tmpl_we,
  output logic [5:0]                 tmpl_addr,
  output logic [143:0]               tmpl_wdata0,
  output logic [143:0]               tmpl_wdata1,

  // WEIGHTS TO THE ARRAY
  output logic                       wt_valid,
  input  logic                       wt_ready,
  output logic [8*KG_CHANNELS-1:0]   wt_data
);

  localparam int N = KG_CHANNELS;
  localparam int FIFO_DEPTH = 3;

  // INPUT REGISTERS
  logic [127:0] in_data_q;
  logic         in_valid_q;
  logic         in_last_q;
  logic         ready_q;
  logic         ready_seen_q;                // dma_tready of the cycle that in_data_q was taken in
  logic         beat;
  logic [7:0]   in_byte [16];

  always_ff @(posedge clk) begin
    in_data_q <= dma_tdata;
    in_valid_q <= dma_tvalid;
    in_last_q <= dma_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen_q <= 1'b0;
    end else begin
      ready_seen_q <= dma_tready;
    end
  end

  assign dma_tready = ready_q & ~rst;
  assign beat = in_valid_q & ready_seen_q;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      in_byte[b] = in_data_q[8*b +: 8];
    end
  end

  // PACKET FRAMING
  logic        tmpl_active_q;
  logic        wt_active_q;
  logic [16:0] beats_left_q;                 // beats of the packet not yet registered
  logic        tmpl_active_d;
  logic        wt_active_d;
  logic [16:0] beats_left_d;
  logic [16:0] weight_beats;
  logic        last_expected;
  logic        last_err_q;

  assign weight_beats = {1'b0, kernel_count, 11'd0} + {4'd0, kernel_count, 8'd0};

  always_comb begin
    tmpl_active_d = tmpl_active_q;
    wt_active_d = wt_active_q;
    beats_left_d = beats_left_q - 17'(beat);
    if (beat && beats_left_q == 17'd1) begin
      tmpl_active_d = 1'b0;
      wt_active_d = 1'b0;
    end
    if (tmpl_load_start) begin
      tmpl_active_d = 1'b1;
      wt_active_d = 1'b0;
      beats_left_d = 17'd144;
    end
    if (kg_start) begin
      tmpl_active_d = 1'b0;
      wt_active_d = 1'b1;
      beats_left_d = weight_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tmpl_active_q <= 1'b0;
      wt_active_q <= 1'b0;
      beats_left_q <= '0;
    end else begin
      tmpl_active_q <= tmpl_active_d;
      wt_active_q <= wt_active_d;
      beats_left_q <= beats_left_d;
    end
  end

  // Framing is by beat count only. A TLAST in the wrong place is flagged and the beat is kept.
  assign last_expected = beats_left_q == 17'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_err_q <= 1'b0;
    end else begin
      last_err_q <= beat & (tmpl_active_q | wt_active_q) & (in_last_q != last_expected);
    end
  end

  assign dma_last_err = last_err_q;

  // TEMPLATE WORD ASSEMBLY
  // A channel is 36 bytes, so four channels take nine beats and one beat can close a
  // channel and open the next. The opening bytes wait in carry_q until the closed word
  // has been written, and move into word_q with the following beat.
  logic [7:0] word_q [36];
  logic [7:0] carry_q [12];
  logic [3:0] phase_q;                       // beat within a run of four channels
  logic [5:0] chan_q;
  logic       tmpl_beat;
  logic       closes_word;
  logic       tmpl_we_q;
  logic [5:0] tmpl_addr_q;
  logic       tmpl_done_q;

  assign tmpl_beat = beat & tmpl_active_q;
  assign closes_word = tmpl_beat & (phase_q == 4'd2 || phase_q == 4'd4 || phase_q == 4'd6 || phase_q == 4'd8);

  always_ff @(posedge clk) begin
    if (tmpl_beat) begin
      for (int ph = 0; ph < 9; ph++) begin
        if (phase_q == 4'(ph)) begin
          for (int b = 0; b < 16; b++) begin
            if ((16 * ph) % 36 + b < 36) begin
              word_q[(16 * ph) % 36 + b] <= in_byte[b];
            end else begin
              carry_q[(16 * ph) % 36 + b - 36] <= in_byte[b];
            end
          end
          for (int p = 0; p < 12; p++) begin
            if ((ph == 3 || ph == 5 || ph == 7) && p < (16 * ph) % 36) begin
              word_q[p] <= carry_q[p];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || tmpl_load_start) begin
      phase_q <= '0;
      chan_q <= '0;
    end else if (tmpl_beat) begin
      phase_q <= (phase_q == 4'd8) ? 4'd0 : phase_q + 4'd1;
      chan_q <= chan_q + 6'(closes_word);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tmpl_we_q <= 1'b0;
      tmpl_done_q <= 1'b0;
    end else begin
      tmpl_we_q <= closes_word;
      tmpl_done_q <= tmpl_we_q & (tmpl_addr_q == 6'd63);
    end
  end

  always_ff @(posedge clk) begin
    if (closes_word) begin
      tmpl_addr_q <= chan_q;
    end
  end

  always_comb begin
    for (int b = 0; b < 18; b++) begin
      tmpl_wdata0[8*b +: 8] = word_q[b];
      tmpl_wdata1[8*b +: 8] = word_q[18 + b];
    end
  end

  assign tmpl_we = tmpl_we_q;
  assign tmpl_addr = tmpl_addr_q;
  assign tmpl_load_done = tmpl_done_q;

  // WEIGHT FIFO
  logic [127:0] fifo_q [FIFO_DEPTH];
  logic [1:0]   fifo_wr_ptr_q;
  logic [1:0]   fifo_rd_ptr_q;
  logic [1:0]   fifo_count_q;
  logic [1:0]   fifo_count_d;
  logic         push;
  logic         pop;
  logic [127:0] head;
  logic         head_valid;

  assign push = beat & wt_active_q;
  assign head = fifo_q[fifo_rd_ptr_q];
  assign head_valid = fifo_count_q != 2'd0;
  assign fifo_count_d = kg_start ? 2'd0 : fifo_count_q + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_q[fifo_wr_ptr_q] <= in_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || kg_start) begin
      fifo_wr_ptr_q <= '0;
      fifo_rd_ptr_q <= '0;
      fifo_count_q <= '0;
    end else begin
      if (push) begin
        fifo_wr_ptr_q <= (fifo_wr_ptr_q == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_wr_ptr_q + 2'd1;
      end
      if (pop) begin
        fifo_rd_ptr_q <= (fifo_rd_ptr_q == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_rd_ptr_q + 2'd1;
      end
      fifo_count_q <= fifo_count_d;
    end
  end

  // READY
  // Acceptance is seen a cycle late, so a beat may still arrive in the cycle in which
  // ready_q is high. Room and the beat count both allow for it.
  logic ready_d;

  always_comb begin
    ready_d = (tmpl_active_d | wt_active_d) & (beats_left_d > 17'(ready_q));
    if (!tmpl_active_d && 3'(fifo_count_d) + 3'(ready_q) + 3'd1 > 3'(FIFO_DEPTH)) begin
      ready_d = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_d & ~mbist_mode;
    end
  end

  // STEP UNPACKER
  // Steps are N bytes, and at N = 3 a step can straddle the current beat and the FIFO head.
  logic [127:0]   cur_q;
  logic           cur_valid_q;
  logic [3:0]     ptr_q;                     // first unused byte of cur_q
  logic [4:0]     ptr_end;
  logic           straddle;
  logic           finish;
  logic           take;
  logic           advance;
  logic           refill;
  logic [7:0]     window [32];
  logic [8*N-1:0] step_bytes;
  logic           wt_valid_q;
  logic [8*N-1:0] wt_data_q;

  assign ptr_end = 5'(ptr_q) + 5'(N);
  assign straddle = ptr_end > 5'd16;
  assign finish = ptr_end >= 5'd16;
  assign take = ~wt_valid_q | wt_ready;
  assign advance = take & cur_valid_q & (~straddle | head_valid);
  assign refill = ~cur_valid_q & head_valid;
  assign pop = refill | (advance & finish & head_valid);

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      window[b] = cur_q[8*b +: 8];
      window[16 + b] = head[8*b +: 8];
    end
  end

  always_comb begin
    step_bytes = '0;
    for (int p = 0; p < 16; p++) begin
      if (ptr_q == 4'(p)) begin
        for (int k = 0; k < N; k++) begin
          step_bytes[8*k +: 8] = window[p + k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || kg_start) begin
      cur_valid_q <= 1'b0;
      ptr_q <= '0;
    end else if (refill) begin
      cur_valid_q <= 1'b1;
      ptr_q <= '0;
    end else if (advance) begin
      ptr_q <= ptr_end[3:0];
      if (finish) begin
        cur_valid_q <= head_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      cur_q <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || kg_start) begin
      wt_valid_q <= 1'b0;
    end else if (take) begin
      wt_valid_q <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      wt_data_q <= step_bytes;
    end
  end

  assign wt_valid = wt_valid_q;
  assign wt_data = wt_data_q;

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
      assert (!(push && fifo_count_q == 2'(FIFO_DEPTH) && !pop))
        else $error("weight FIFO overflow");
      assert (!(beat && !tmpl_active_q && !wt_active_q))
        else $error("beat accepted with no packet open");
    end
  end
`endif

endmodule
