// Two-stage reset synchronizer with a test-mode bypass from the pin.
module rpn_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic sync_q0;
  logic sync_q1;

  // These flops have no asynchronous reset, so both edges of the pin pass through the two stages and reach the logic on clk edges.
  always_ff @(posedge clk) begin
    sync_q0 <= rst_n;
    sync_q1 <= sync_q0;
  end

  // Scan capture needs the resets under pin control, because these two flops are not on a chain.
  assign rst = test_mode ? ~rst_n : ~sync_q1;

endmodule
