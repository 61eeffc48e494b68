// Kernel-generation array: 16 x N MACs and the group, channel and tap loop.
module rpn_kg_array #(
  parameter int KG_CHANNELS = 2
) (
  input  logic                        clk,
  input  logic [3:0]                  kg_clk,
  input  logic                        rst,

  // SEQUENCER
  input  logic                        kg_start,
  input  logic [4:0]                  kernel_count,
  output logic                        kg_active,

  // WEIGHTS
  input  logic                        wt_valid,
  output logic                        wt_ready,
  input  logic [8*KG_CHANNELS-1:0]    wt_data,

  // WINDOW
  output logic                        win_restart,
  output logic                        win_step,
  output logic [3:0]                  win_tap,
  input  logic [127:0]                win_data,

  // HOLDING REGISTERS TO THE REQUANTIZER
  output logic                        hold_valid,
  output logic [10:0]                 hold_base,     // first output channel of the group
  input  logic [3:0]                  hold_tap,
  input  logic [1:0]                  hold_lane,
  output logic [31:0]                 hold_data
);

  localparam int N = KG_CHANNELS;

  // LOOP CONTROL
  logic        start_q;
  logic        run_q;
  logic        active_q;
  logic [3:0]  step_q;
  logic [5:0]  chan_q;
  logic [10:0] base_q;                       // pN, counts down by N
  logic        fire;
  logic        group_end;
  logic        list_end;

  assign fire = wt_valid & run_q;
  assign group_end = fire & (chan_q == 6'd63) & (step_q == 4'd8);
  assign list_end = group_end & (base_q == 11'd0);
  assign wt_ready = run_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
      run_q <= 1'b0;
    end else begin
      start_q <= kg_start;
      if (kg_start) begin
        run_q <= 1'b0;
      end else if (start_q) begin
        run_q <= 1'b1;
      end else if (list_end) begin
        run_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || kg_start) begin
      step_q <= '0;
      chan_q <= '0;
    end else if (fire) begin
      step_q <= (step_q == 4'd8) ? 4'd0 : step_q + 4'd1;
      if (step_q == 4'd8) begin
        chan_q <= chan_q + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (kg_start) begin
      base_q <= {kernel_count, 6'd0} - 11'(N);
    end else if (group_end) begin
      base_q <= base_q - 11'(N);
    end
  end

  // STEP PIPELINE
  // Stage 1 moves the window, stage 2 presents the operands to the MACs.
  logic           step1_q;
  logic [3:0]     tap1_q;
  logic           first1_q;
  logic           last1_q;
  logic [8*N-1:0] wt1_q;
  logic           step2_q;
  logic           first2_q;
  logic           last2_q;
  logic [8*N-1:0] wt2_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      step1_q <= 1'b0;
      first1_q <= 1'b0;
      last1_q <= 1'b0;
      step2_q <= 1'b0;
      first2_q <= 1'b0;
      last2_q <= 1'b0;
    end else begin
      step1_q <= fire;
      first1_q <= fire & (chan_q == 6'd0) & (step_q == 4'd0);
      last1_q <= group_end;
      step2_q <= step1_q;
      first2_q <= first1_q;
      last2_q <= last1_q;
    end
  end

  always_ff @(posedge clk) begin
    tap1_q <= step_q;
    wt1_q <= wt_data;
    wt2_q <= wt1_q;
  end

  assign win_restart = start_q;
  assign win_step = step1_q;
  assign win_tap = tap1_q;

  // MACS
  logic [31:0] hold [16][N];

  for (genvar y = 0; y < 4; y++) begin : g_row
    for (genvar x = 0; x < 4; x++) begin : g_col
      for (genvar n = 0; n < N; n++) begin : g_chan
        rpn_kg_mac u_mac (
          .clk        (kg_clk[x]),
          .rst        (rst),
          .win        (win_data[8*(4*y + x) +: 8]),
          .wt         (wt2_q[8*n +: 8]),
          .step_valid (step2_q),
          .step_first (first2_q),
          .step_last  (last2_q),
          .hold       (hold[4*y + x][n])
        );
      end
    end
  end

  // HAND-OVER
  // The holding registers take the sums five cycles after last2_q, so the group is handed
  // over in the cycle after that copy. The clock enable stays high until then.
  logic [4:0]  handover_q;
  logic [10:0] done_base_q;
  logic        final_q;

  always_ff @(posedge clk) begin
    if (rst || kg_start) begin
      handover_q <= '0;
    end else begin
      handover_q <= {handover_q[3:0], last2_q};
    end
  end

  always_ff @(posedge clk) begin
    if (group_end) begin
      done_base_q <= base_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || kg_start) begin
      final_q <= 1'b0;
    end else if (list_end) begin
      final_q <= 1'b1;
    end else if (handover_q[4]) begin
      final_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
    end else if (kg_start) begin
      active_q <= 1'b1;
    end else if (handover_q[3] && final_q) begin
      active_q <= 1'b0;
    end
  end

  assign kg_active = active_q;
  assign hold_valid = handover_q[4];
  assign hold_base = done_base_q;

  always_comb begin
    hold_data = hold[hold_tap][0];
    for (int n = 1; n < N; n++) begin
      if (hold_lane == 2'(n)) begin
        hold_data = hold[hold_tap][n];
      end
    end
  end

endmodule
