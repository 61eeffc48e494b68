// Correlation array with 16 INT8 multipliers, a pipelined adder tree and a one-cycle accumulate.
module rpn_corr_array (
  input  logic         clk,
  input  logic [3:0]   corr_clk,
  input  logic         rst,

  // SEQUENCER
  input  logic [4:0]   kernel_count,
  input  logic         corr_start,
  output logic         corr_active,
  output logic         kernels_free,
  output logic         kernel_op_first,

  // KERNEL STORE
  output logic         ks_rd_en,
  output logic [10:0]  ks_rd_word,
  input  logic [127:0] ks_rd_data,

  // LINE BUFFER
  output logic         lb_rd_en,
  output logic [6:0]   lb_rd_pixel,
  output logic [1:0]   lb_rd_group,
  output logic         lb_rd_last,
  input  logic [127:0] lb_rd_data,
  input  logic         lb_row_done,
  output logic         lb_slot_free,

  // RESULTS
  input  logic         res_almost_full,
  output logic         corr_valid,
  output logic [31:0]  corr_sum,
  output logic         corr_cls,
  output logic         corr_line_end,
  output logic         corr_target_end
);

  // The kernel store and the line buffer both answer a read this many cycles later.
  localparam int unsigned ReadLatency = 3;
  localparam int unsigned SumStage = ReadLatency + 9;   // tree sum of a read issued in stage 1

  // WALK STATE
  logic        running;
  logic [4:0]  last_kernel;
  logic [4:0]  out_row;           // y
  logic [4:0]  kernel;            // k
  logic [2:0]  anchor_kernel;     // k mod 6
  logic [4:0]  out_column;        // x
  logic [3:0]  tap;               // t
  logic [1:0]  group;             // g
  logic [4:0]  window_column;     // x + tx
  logic [6:0]  window_row_pixel;  // 22 * ((y + ty) mod 5)
  logic [6:0]  out_row_pixel;     // 22 * (y mod 5)
  logic [4:0]  rows_needed;       // y + 4
  logic [4:0]  rows_loaded;

  logic [4:0]  out_row_next;
  logic [4:0]  kernel_next;
  logic [2:0]  anchor_kernel_next;
  logic [4:0]  out_column_next;
  logic [3:0]  tap_next;
  logic [1:0]  group_next;
  logic [4:0]  window_column_next;
  logic [6:0]  window_row_pixel_next;
  logic [6:0]  out_row_pixel_next;
  logic [4:0]  rows_needed_next;

  logic        step;
  logic        group_end;
  logic        window_column_end;
  logic        tap_end;
  logic        column_end;
  logic        kernel_end;
  logic        target_end;
  logic        before_target_end;
  logic        row_start;

  // ISSUE AND PIPELINE TAGS
  logic [1:0]            ks_issue;
  logic [10:0]           ks_word [2];
  logic [1:0]            ks_final_issue;
  logic [ReadLatency:1]  ks_sent;
  logic [ReadLatency:1]  head_sent;
  logic [SumStage:1]     term_valid;
  logic [SumStage:1]     term_first;
  logic [SumStage:1]     term_last;
  logic [SumStage:1]     term_cls;
  logic [SumStage:1]     term_line_end;
  logic [SumStage:1]     term_target_end;

  // DATAPATH
  logic signed [15:0]  product [16];
  logic signed [16:0]  sum_of_2 [8];
  logic signed [17:0]  sum_of_4 [4];
  logic signed [18:0]  sum_of_8 [2];
  logic signed [19:0]  tree_sum;
  logic signed [31:0]  accumulator;

  // WALK CONTROL
  assign step = running && rows_loaded >= rows_needed && !res_almost_full;

  assign group_end = group == 2'd3;
  assign window_column_end = group_end && tap[1:0] == 2'd3;
  assign tap_end = group_end && tap == 4'd15;
  assign column_end = tap_end && out_column == 5'd18;
  assign kernel_end = column_end && kernel == last_kernel;
  assign target_end = kernel_end && out_row == 5'd18;
  assign before_target_end = out_row == 5'd18 && kernel == last_kernel && out_column == 5'd18 && tap == 4'd15 && group == 2'd2;
  assign row_start = kernel == '0 && out_column == '0 && tap == '0 && group == '0;

  always_comb begin
    group_next = group + 2'd1;
    tap_next = group_end ? tap + 4'd1 : tap;
    out_column_next = out_column;
    kernel_next = kernel;
    anchor_kernel_next = anchor_kernel;
    out_row_next = out_row;
    out_row_pixel_next = out_row_pixel;
    rows_needed_next = rows_needed;
    window_column_next = window_column;
    window_row_pixel_next = window_row_pixel;

    // Output row
    if (target_end) begin
      out_row_next = '0;
      out_row_pixel_next = '0;
      rows_needed_next = 5'd4;
    end else if (kernel_end) begin
      out_row_next = out_row + 5'd1;
      out_row_pixel_next = out_row_pixel == 7'd88 ? 7'd0 : out_row_pixel + 7'd22;
      rows_needed_next = rows_needed + 5'd1;
    end

    // Kernel
    if (kernel_end) begin
      kernel_next = '0;
      anchor_kernel_next = '0;
    end else if (column_end) begin
      kernel_next = kernel + 5'd1;
      anchor_kernel_next = anchor_kernel == 3'd5 ? 3'd0 : anchor_kernel + 3'd1;
    end

    // Output column and tap window
    if (tap_end) begin
      out_column_next = column_end ? 5'd0 : out_column + 5'd1;
      window_column_next = out_column_next;
      window_row_pixel_next = out_row_pixel_next;
    end else if (window_column_end) begin
      window_column_next = out_column;
      window_row_pixel_next = window_row_pixel == 7'd88 ? 7'd0 : window_row_pixel + 7'd22;
    end else if (group_end) begin
      window_column_next = window_column + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (corr_start) begin
      running <= 1'b1;
    end else if (step && target_end) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || corr_start) begin
      out_row <= '0;
      kernel <= '0;
      anchor_kernel <= '0;
      out_column <= '0;
      tap <= '0;
      group <= '0;
      window_column <= '0;
      window_row_pixel <= '0;
      out_row_pixel <= '0;
      rows_needed <= 5'd4;
    end else if (step) begin
      out_row <= out_row_next;
      kernel <= kernel_next;
      anchor_kernel <= anchor_kernel_next;
      out_column <= out_column_next;
      tap <= tap_next;
      group <= group_next;
      window_column <= window_column_next;
      window_row_pixel <= window_row_pixel_next;
      out_row_pixel <= out_row_pixel_next;
      rows_needed <= rows_needed_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_kernel <= '0;
    end else if (corr_start) begin
      last_kernel <= kernel_count - 5'd1;
    end
  end

  // SEARCH ROWS
  // Rows of the next packet can only arrive after the last read of this one,
  // so the count restarts with the last step.
  always_ff @(posedge clk) begin
    if (rst || (step && target_end)) begin
      rows_loaded <= '0;
    end else if (lb_row_done) begin
      rows_loaded <= rows_loaded + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lb_slot_free <= 1'b0;
    end else begin
      lb_slot_free <= step && row_start && out_row != '0;
    end
  end

  // READ ISSUE
  // Word 0 is read in the cycle of corr_start and each later kernel read goes
  // out one cycle after the line-buffer read of the step before it. The kernel
  // word therefore waits in its operand register when the search rows are late,
  // and stays there until its search word has passed the search operand register.
  always_ff @(posedge clk) begin
    if (rst) begin
      ks_issue <= '0;
      ks_final_issue <= '0;
      kernels_free <= 1'b0;
      ks_sent <= '0;
      head_sent <= '0;
      kernel_op_first <= 1'b0;
    end else begin
      ks_issue <= {ks_issue[0], step && !target_end};
      ks_final_issue <= {ks_final_issue[0], step && before_target_end};
      kernels_free <= ks_final_issue[1];
      ks_sent <= {ks_sent[ReadLatency-1:1], ks_rd_en};
      head_sent <= {head_sent[ReadLatency-1:1], corr_start};
      kernel_op_first <= head_sent[ReadLatency];
    end
  end

  always_ff @(posedge clk) begin
    ks_word[0] <= step ? {kernel_next, tap_next, group_next} : '0;
    ks_word[1] <= ks_word[0];
  end

  assign ks_rd_en = ks_issue[1] || corr_start;
  assign ks_rd_word = ks_word[1];

  always_ff @(posedge clk) begin
    lb_rd_pixel <= window_row_pixel + {2'd0, window_column};
    lb_rd_group <= group;
  end

  assign lb_rd_en = term_valid[1];
  assign lb_rd_last = term_target_end[1];

  // TERM TAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= '0;
    end else begin
      term_valid <= {term_valid[SumStage-1:1], step};
    end
  end

  always_ff @(posedge clk) begin
    term_first <= {term_first[SumStage-1:1], tap == '0 && group == '0};
    term_last <= {term_last[SumStage-1:1], tap_end};
    term_cls <= {term_cls[SumStage-1:1], anchor_kernel < 3'd2};
    term_line_end <= {term_line_end[SumStage-1:1], out_column == 5'd18};
    term_target_end <= {term_target_end[SumStage-1:1], target_end};
  end

  // MULTIPLIERS
  // Each product is built from four 4x4 nibble products over three stages,
  // because a whole 8x8 multiply does not fit in one cycle at SS.
  for (genvar i = 0; i < 16; i++) begin : g_mac
    logic [7:0]         kernel_operand;
    logic [7:0]         search_operand;
    logic [7:0]         low_low;       // kernel 3:0 times search 3:0
    logic signed [8:0]  low_high;      // kernel 3:0 times search 7:4
    logic signed [8:0]  high_low;      // kernel 7:4 times search 3:0
    logic signed [7:0]  high_high;     // kernel 7:4 times search 7:4
    logic signed [9:0]  middle;
    logic signed [15:0] outer;
    logic signed [15:0] mac_product;

    always_ff @(posedge corr_clk[i & 3]) begin
      if (ks_sent[ReadLatency]) begin
        kernel_operand <= ks_rd_data[8*i +: 8];
      end
      search_operand <= lb_rd_data[8*i +: 8];

      low_low <= kernel_operand[3:0] * search_operand[3:0];
      low_high <= $signed({1'b0, kernel_operand[3:0]}) * $signed(search_operand[7:4]);
      high_low <= $signed(kernel_operand[7:4]) * $signed({1'b0, search_operand[3:0]});
      high_high <= $signed(kernel_operand[7:4]) * $signed(search_operand[7:4]);

      middle <= 10'(low_high) + 10'(high_low);
      outer <= {high_high, low_low};

      mac_product <= outer + (16'(middle) <<< 4);
    end

    assign product[i] = mac_product;
  end

  // ADDER TREE AND ACCUMULATOR
  always_ff @(posedge corr_clk[0]) begin
    for (int j = 0; j < 8; j++) begin
      sum_of_2[j] <= 17'(product[2*j]) + 17'(product[2*j+1]);
    end
    for (int j = 0; j < 4; j++) begin
      sum_of_4[j] <= 18'(sum_of_2[2*j]) + 18'(sum_of_2[2*j+1]);
    end
    for (int j = 0; j < 2; j++) begin
      sum_of_8[j] <= 19'(sum_of_4[2*j]) + 19'(sum_of_4[2*j+1]);
    end
    tree_sum <= 20'(sum_of_8[0]) + 20'(sum_of_8[1]);
    if (term_valid[SumStage]) begin
      accumulator <= (term_first[SumStage] ? 32'sd0 : accumulator) + 32'(tree_sum);
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (rst) begin
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= term_valid[SumStage] && term_last[SumStage];
    end
  end

  always_ff @(posedge clk) begin
    corr_cls <= term_cls[SumStage];
    corr_line_end <= term_line_end[SumStage];
    corr_target_end <= term_target_end[SumStage];
  end

  assign corr_sum = accumulator;

  // CLOCK ENABLE
  always_ff @(posedge clk) begin
    if (rst) begin
      corr_active <= 1'b0;
    end else begin
      corr_active <= corr_start || running || |term_valid || |ks_sent;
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

  logic               check_due;
  logic               check_first;
  logic signed [31:0] check_accumulator;
  logic signed [19:0] check_term;

  always @(posedge clk) begin
    check_due <= !rst && term_valid[SumStage];
    check_first <= term_first[SumStage];
    check_accumulator <= accumulator;
    check_term <= tree_sum;
    if (checks_armed && check_due) begin
      assert (accumulator == (check_first ? 32'sd0 : check_accumulator) + 32'(check_term))
        else $error("accumulator did not change by exactly the tree output");
    end
    if (checks_armed && !rst && corr_start) begin
      assert (!running && term_valid == '0)
        else $error("corr_start while correlation is running");
    end
  end
`endif

endmodule
