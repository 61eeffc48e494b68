// Kernel requantizer: holding registers to INT8 and kernel-store read-modify-write.
module rpn_kg_requant #(
  parameter int KG_CHANNELS = 2
) (
  input  logic          clk,
  input  logic          rst,

  // SEQUENCER
  input  logic          kg_start,
  input  logic [15:0]   kg_mult,
  input  logic [3:0]    kg_shift,
  output logic          kg_done,
  output logic          kernel_clip,

  // HOLDING REGISTERS
  input  logic          hold_valid,
  input  logic [10:0]   hold_base,
  output logic [3:0]    hold_tap,
  output logic [1:0]    hold_lane,
  input  logic [31:0]   hold_data,

  // KERNEL STORE
  output logic          ks_old_rd_en,
  output logic          ks_wr_en,
  output logic [10:0]   ks_wr_word,
  output logic [127:0]  ks_wr_data,
  input  logic [127:0]  ks_rd_data
);

  localparam int N = KG_CHANNELS;
  localparam int MERGE_STEP = N + 7;         // the last lane leaves the multiplier in step N+6
  localparam int LAST_STEP = N + 8;          // the write

  // SCALE
  // M and S are held for the whole list, so the multiples of M are registered once. Bits
  // that equal a bit of another multiple (the low bits, and 2M and -2M as shifts) are
  // taken from that register, because synthesis would merge them anyway.
  logic        [15:0] mult_q;
  logic        [15:0] plus1_q;               // M
  logic        [17:1] plus3_q;               // 3M, bit 0 is M[0]
  logic        [16:2] minus1_q;              // -M, bit 0 is M[0] and bit 1 is 3M[1]
  logic        [17:0] plus3_sum;
  logic        [16:0] minus1_sum;
  logic signed [19:0] plus1;
  logic signed [19:0] plus2;
  logic signed [19:0] plus3;
  logic signed [19:0] minus1;
  logic signed [19:0] minus2;
  logic        [3:0]  shift_q;

  assign plus3_sum = 18'(mult_q) + {1'b0, mult_q, 1'b0};
  assign minus1_sum = 17'd0 - 17'(mult_q);

  always_ff @(posedge clk) begin
    mult_q <= kg_mult;
    plus1_q <= mult_q;
    plus3_q <= plus3_sum[17:1];
    minus1_q <= minus1_sum[16:2];
    shift_q <= kg_shift;
  end

  assign plus1 = {4'd0, plus1_q};
  assign plus2 = {3'd0, plus1_q, 1'b0};
  assign plus3 = {2'd0, plus3_q, plus1_q[0]};
  assign minus1 = {{3{minus1_q[16]}}, minus1_q, plus3_q[1], plus1_q[0]};
  assign minus2 = {minus1[18:0], 1'b0};

  // WORD SEQUENCE
  // A read-modify-write reads the old word in step 0, feeds the N lanes through the
  // multiplier in steps 0 to N-1 and writes in step N+8. A straddling group of 32 words
  // at N = 3 is done in 384 of its 576 cycles. Taps run from 15 down to 0, and a group
  // that straddles two channel groups does the upper one first, so the final group ends
  // with word 0.
  logic        busy_q;
  logic [3:0]  step_q;
  logic [1:0]  lane_q;
  logic [3:0]  tap_q;
  logic [10:0] base_q;
  logic [6:0]  part_q;                       // channel group o >> 4 being written
  logic        second_q;                     // lower part still to do
  logic        rd_en_q;
  logic        wr_en_q;
  logic        done_q;
  logic [6:0]  upper_start;
  logic        last_word;

  assign upper_start = 7'((hold_base + 11'(N - 1)) >> 4);
  assign last_word = (tap_q == 4'd0) & ~second_q;

  always_ff @(posedge clk) begin
    if (rst || kg_start) begin
      busy_q <= 1'b0;
      step_q <= '0;
      lane_q <= '0;
      tap_q <= '0;
      part_q <= '0;
      second_q <= 1'b0;
      rd_en_q <= 1'b0;
      wr_en_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      rd_en_q <= 1'b0;
      wr_en_q <= 1'b0;
      done_q <= 1'b0;
      if (lane_q != 2'(N - 1)) begin
        lane_q <= lane_q + 2'd1;
      end
      if (hold_valid) begin
        busy_q <= 1'b1;
        step_q <= '0;
        lane_q <= '0;
        tap_q <= 4'd15;
        base_q <= hold_base;
        part_q <= upper_start;
        second_q <= upper_start != hold_base[10:4];
        rd_en_q <= 1'b1;
      end else if (busy_q) begin
        step_q <= step_q + 4'd1;
        if (step_q == 4'(MERGE_STEP)) begin
          wr_en_q <= 1'b1;
          done_q <= last_word & (base_q == 11'd0);
        end
        if (step_q == 4'(LAST_STEP)) begin
          step_q <= '0;
          lane_q <= '0;
          if (tap_q != 4'd0) begin
            tap_q <= tap_q - 4'd1;
            rd_en_q <= 1'b1;
          end else if (second_q) begin
            tap_q <= 4'd15;
            part_q <= base_q[10:4];
            second_q <= 1'b0;
            rd_en_q <= 1'b1;
          end else begin
            busy_q <= 1'b0;
          end
        end
      end
    end
  end

  assign hold_tap = tap_q;
  assign hold_lane = lane_q;
  assign ks_old_rd_en = rd_en_q;
  assign ks_wr_en = wr_en_q;
  assign ks_wr_word = {part_q[6:2], tap_q, part_q[1:0]};
  assign kg_done = done_q;

  // MULTIPLY
  // v * M is the sum of the radix-4 digits of v times the registered multiples of M. The
  // top digit is signed. The sixteen terms are added in pairs over four stages, so each
  // stage has a single two-input add.
  logic signed [31:0] value_q;
  logic signed [19:0] term [16];
  logic signed [21:0] pair_q [8];
  logic signed [25:0] quad_q [4];
  logic signed [33:0] oct_q [2];
  logic signed [47:0] prod_q;

  always_comb begin
    for (int j = 0; j < 15; j++) begin
      case (value_q[2*j +: 2])
        2'd0: term[j] = '0;
        2'd1: term[j] = plus1;
        2'd2: term[j] = plus2;
        default: term[j] = plus3;
      endcase
    end
    case (value_q[31:30])
      2'd0: term[15] = '0;
      2'd1: term[15] = plus1;
      2'd2: term[15] = minus2;
      default: term[15] = minus1;
    endcase
  end

  always_ff @(posedge clk) begin
    value_q <= $signed(hold_data);
    for (int i = 0; i < 8; i++) begin
      pair_q[i] <= 22'(term[2*i]) + (22'(term[2*i + 1]) <<< 2);
    end
    for (int i = 0; i < 4; i++) begin
      quad_q[i] <= 26'(pair_q[2*i]) + (26'(pair_q[2*i + 1]) <<< 4);
    end
    for (int i = 0; i < 2; i++) begin
      oct_q[i] <= 34'(quad_q[2*i]) + (34'(quad_q[2*i + 1]) <<< 8);
    end
    prod_q <= 48'(oct_q[0]) + (48'(oct_q[1]) <<< 16);
  end

  // ROUND, SHIFT AND CLAMP
  // (v*M + 2^(15+S)) >> (16+S) is computed as ((v*M >> (15+S)) + 1) >> 1, which moves
  // the rounding add off the 48-bit product and onto nine bits.
  logic signed [32:0] shifted_q;
  logic        [7:0]  rounded;
  logic        [7:0]  rq_q;

  always_ff @(posedge clk) begin
    shifted_q <= 33'(prod_q >>> 15) >>> shift_q;
  end

  assign rounded = 8'((shifted_q[8:0] + 9'd1) >> 1);

  always_ff @(posedge clk) begin
    if (shifted_q > 33'sd254) begin
      rq_q <= 8'h7F;
    end else if (shifted_q < -33'sd257) begin
      rq_q <= 8'h80;
    end else begin
      rq_q <= rounded;
    end
  end

  // MERGE
  // Lane n leaves the clamp register in step n+7. The old word arrives three cycles
  // after its read, in step 3.
  logic [7:0]   lane_rq_q [N];
  logic [127:0] old_q;
  logic [127:0] wr_data_q;
  logic [10:0]  channel [N];

  always_ff @(posedge clk) begin
    for (int n = 0; n < N; n++) begin
      if (step_q == 4'(7 + n)) begin
        lane_rq_q[n] <= rq_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_q == 4'd3) begin
      old_q <= ks_rd_data;
    end
  end

  always_comb begin
    for (int n = 0; n < N; n++) begin
      channel[n] = base_q + 11'(n);
    end
  end

  always_ff @(posedge clk) begin
    if (step_q == 4'(MERGE_STEP)) begin
      for (int i = 0; i < 16; i++) begin
        wr_data_q[8*i +: 8] <= old_q[8*i +: 8];
        for (int n = 0; n < N; n++) begin
          if (channel[n][10:4] == part_q && channel[n][3:0] == 4'(i)) begin
            wr_data_q[8*i +: 8] <= lane_rq_q[n];
          end
        end
      end
    end
  end

  assign ks_wr_data = wr_data_q;

  // CLIP FLAG
  // A clip is flagged in the cycle in which its word is written, like a result at its
  // hand-over, so that a register reset ending just before the write cannot drop it.
  // word_clip_q gathers the lanes from the clamp's own input, and in a straddling group
  // only the lanes that the pass writes.
  logic         clamped;
  logic [N-1:0] lane_clip;
  logic         word_clip_q;

  assign clamped = (shifted_q > 33'sd254) | (shifted_q < -33'sd257);

  always_comb begin
    for (int n = 0; n < N; n++) begin
      lane_clip[n] = clamped & (step_q == 4'(6 + n)) & (channel[n][10:4] == part_q);
    end
  end

  always_ff @(posedge clk) begin
    word_clip_q <= (|lane_clip) | (word_clip_q & (step_q != 4'd6));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      kernel_clip <= 1'b0;
    end else begin
      kernel_clip <= word_clip_q & (step_q == 4'(MERGE_STEP));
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
      assert (!(hold_valid && busy_q))
        else $error("holding registers handed over before the last group was written");
    end
  end
`endif

endmodule
