// Requantizer from 32-bit correlation sums to 16-bit scores and box offsets.
module rpn_out_requant (
  input  logic        clk,
  input  logic        rst,

  // SCALES
  input  logic [15:0] cls_mult,
  input  logic [3:0]  cls_shift,
  input  logic [15:0] box_mult,
  input  logic [3:0]  box_shift,

  // CORRELATION SUMS
  input  logic        corr_valid,
  input  logic [31:0] corr_sum,
  input  logic        corr_cls,
  input  logic        corr_line_end,
  input  logic        corr_target_end,

  // RESULTS
  output logic        rq_valid,
  output logic [15:0] rq_value,
  output logic        rq_line_end,
  output logic        rq_target_end,

  // SEQUENCER
  output logic        result_clip
);

  // A new sum comes at most once every 64 cycles, one for each 64 correlation
  // steps, so the product is built from one multiplier bit a cycle and only
  // the shift, rounding and saturation are pipelined.
  logic               busy;
  logic [3:0]         step_count;
  logic               product_done;
  logic               shift_done;
  logic               round_done;

  logic signed [31:0] sum;
  logic [15:0]        low;          // multiplier bits still to use, then product bits 15:0
  logic signed [31:0] high;         // product bits 47:16 so far
  logic signed [32:0] partial;
  logic [3:0]         shift;
  logic signed [32:0] truncated;    // product >> (15 + shift)
  logic signed [33:0] incremented;
  logic signed [32:0] rounded;      // (truncated + 1) >> 1
  logic               above;
  logic               below;

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step_count <= '0;
      product_done <= 1'b0;
      shift_done <= 1'b0;
      round_done <= 1'b0;
      rq_valid <= 1'b0;
    end else begin
      if (corr_valid) begin
        busy <= 1'b1;
      end else if (step_count == 4'd15) begin
        busy <= 1'b0;
      end
      step_count <= busy ? step_count + 4'd1 : 4'd0;
      product_done <= busy && step_count == 4'd15;
      shift_done <= product_done;
      round_done <= shift_done;
      rq_valid <= round_done;
    end
  end

  // OPERANDS
  always_ff @(posedge clk) begin
    if (corr_valid) begin
      sum <= corr_sum;
      shift <= corr_cls ? cls_shift : box_shift;
      rq_line_end <= corr_line_end;
      rq_target_end <= corr_target_end;
    end
  end

  // SHIFT AND ADD
  assign partial = low[0] ? 33'(high) + 33'(sum) : 33'(high);

  always_ff @(posedge clk) begin
    if (corr_valid) begin
      high <= '0;
      low <= corr_cls ? cls_mult : box_mult;
    end else if (busy) begin
      high <= partial[32:1];
      low <= {partial[0], low[15:1]};
    end
  end

  // SHIFT
  // Shifting by 15 + S and then rounding with one more bit gives the same
  // result as adding 2^(15+S) before a shift by 16 + S.
  always_ff @(posedge clk) begin
    truncated <= $signed({high, low[15]}) >>> shift;
  end

  // ROUND
  assign incremented = 34'(truncated) + 34'sd1;

  always_ff @(posedge clk) begin
    rounded <= 33'(incremented >>> 1);
  end

  // SATURATE
  assign above = rounded > 33'sd32767;
  assign below = rounded < -33'sd32768;

  always_ff @(posedge clk) begin
    if (above) begin
      rq_value <= 16'h7FFF;
    end else if (below) begin
      rq_value <= 16'h8000;
    end else begin
      rq_value <= rounded[15:0];
    end
  end

  // CLIP FLAG
  always_ff @(posedge clk) begin
    if (rst) begin
      result_clip <= 1'b0;
    end else begin
      result_clip <= round_done & (above | below);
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

  always @(posedge clk) begin
    if (checks_armed && !rst && corr_valid) begin
      assert (!busy && !product_done && !shift_done && !round_done)
        else $error("correlation sum arrived while the last one was being requantized");
    end
  end
`endif

endmodule
