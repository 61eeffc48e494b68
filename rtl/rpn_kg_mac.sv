// Kernel-generation MAC: signed 8x8 product, 32-bit accumulate and holding register.
module rpn_kg_mac (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  win,
  input  logic [7:0]  wt,
  input  logic        step_valid,
  input  logic        step_first,            // first step of a group
  input  logic        step_last,             // step 8 of channel 63
  output logic [31:0] hold
);

  // OPERANDS
  // Each MAC keeps its own copy of the window cell and the weight byte, which splits
  // the fan-out of the window register and of the weight register. The keep attribute
  // stops synthesis from merging the copies of neighbouring MACs back into one register.
  logic [7:0] win_q;
  logic [7:0] wt_q;
  logic       op_valid_q;
  logic       op_first_q;
  logic       op_last_q;

  (* keep *)
  always_ff @(posedge clk) begin
    win_q <= win;
    wt_q <= wt;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid_q <= 1'b0;
      op_first_q <= 1'b0;
      op_last_q <= 1'b0;
    end else begin
      op_valid_q <= step_valid;
      op_first_q <= step_first;
      op_last_q <= step_last;
    end
  end

  // HALF PRODUCTS
  // The weight is split into a signed high nibble and an unsigned low nibble, so the
  // 8x8 multiply spreads over two stages and each stage stays within the cycle.
  logic signed [11:0] low_q;
  logic signed [11:0] high_q;
  logic               half_valid_q;
  logic               half_first_q;
  logic               half_last_q;

  always_ff @(posedge clk) begin
    low_q <= $signed(win_q) * $signed({1'b0, wt_q[3:0]});
    high_q <= $signed(win_q) * $signed(wt_q[7:4]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid_q <= 1'b0;
      half_first_q <= 1'b0;
      half_last_q <= 1'b0;
    end else begin
      half_valid_q <= op_valid_q;
      half_first_q <= op_first_q;
      half_last_q <= op_last_q;
    end
  end

  // PRODUCT
  logic signed [15:0] prod_q;
  logic               prod_valid_q;
  logic               prod_first_q;
  logic               prod_last_q;

  // The product is zero in a stall, so the accumulator can add every cycle without an
  // enable.
  always_ff @(posedge clk) begin
    if (half_valid_q) begin
      prod_q <= 16'(low_q) + (16'(high_q) <<< 4);
    end else begin
      prod_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prod_valid_q <= 1'b0;
      prod_first_q <= 1'b0;
      prod_last_q <= 1'b0;
    end else begin
      prod_valid_q <= half_valid_q;
      prod_first_q <= half_first_q;
      prod_last_q <= half_last_q;
    end
  end

  // ACCUMULATE
  // The restart is selected after the adder, so the fan-out of the first flag does not
  // delay the carry chain.
  logic [31:0] acc_q;
  logic        hold_en_q;

  always_ff @(posedge clk) begin
    if (prod_first_q) begin
      acc_q <= 32'(prod_q);
    end else begin
      acc_q <= acc_q + 32'(prod_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_en_q <= 1'b0;
    end else begin
      hold_en_q <= prod_valid_q & prod_last_q;
    end
  end

  // HOLDING REGISTER
  logic [31:0] hold_q;

  always_ff @(posedge clk) begin
    if (hold_en_q) begin
      hold_q <= acc_q;
    end
  end

  assign hold = hold_q;

`ifndef SYNTHESIS
  // Checks start with the first reset, so a random start state is not judged.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // CHECKS
  // The accumulate must take exactly one cycle. A carry-save or split accumulator would
  // miss the expected sum in the cycle after the product is presented.
  logic        acc_check_q;
  logic [31:0] acc_expect_q;

  always_ff @(posedge clk) begin
    acc_check_q <= ~rst & prod_valid_q;
    acc_expect_q <= (prod_first_q ? 32'd0 : acc_q) + 32'(prod_q);
    if (checks_armed && acc_check_q) begin
      assert (acc_q == acc_expect_q)
        else $error("accumulator did not add the registered product in one cycle");
    end
  end
`endif

endmodule
