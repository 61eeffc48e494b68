// Clock-group muxes, the register-clock gate and its phase, and the unit clock gates.
module rpn_clock_ctrl (
  input  logic       clk,
  input  logic [3:0] scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       core_rst,
  input  logic       reg_rst,
  input  logic       kg_active,
  input  logic       corr_active,
  output logic [3:0] group_clk,
  output logic [3:0] kg_clk,
  output logic [3:0] corr_clk,
  output logic       reg_clk,
  output logic       reg_clk_phase
);

  logic reg_phase;
  logic phase_next;
  logic kg_enable;
  logic corr_enable;

  // GROUP CLOCK MUXES
  rpn_clock_mux u_group_mux0 (
    .clk0    (clk),
    .clk1    (scan_clk[0]),
    .select  (test_mode),
    .clk_out (group_clk[0])
  );

  rpn_clock_mux u_group_mux1 (
    .clk0    (clk),
    .clk1    (scan_clk[1]),
    .select  (test_mode),
    .clk_out (group_clk[1])
  );

  rpn_clock_mux u_group_mux2 (
    .clk0    (clk),
    .clk1    (scan_clk[2]),
    .select  (test_mode),
    .clk_out (group_clk[2])
  );

  rpn_clock_mux u_group_mux3 (
    .clk0    (clk),
    .clk1    (scan_clk[3]),
    .select  (test_mode),
    .clk_out (group_clk[3])
  );

  // REGISTER CLOCK
  // The enable is forced high only while both resets are asserted, so either reset alone leaves reg_clk at its phase.
  assign phase_next = (core_rst & reg_rst) | ~reg_phase;

  // Both flops have the same input, so they are kept apart in synthesis, where they would otherwise be merged.
  (* keep *)
  always_ff @(posedge group_clk[3]) begin
    reg_phase <= phase_next;
  end

  (* keep *)
  always_ff @(posedge group_clk[3]) begin
    reg_clk_phase <= phase_next;
  end

  rpn_clock_gate u_reg_gate (
    .clk_in      (group_clk[3]),
    .enable      (reg_phase),
    .test_enable (test_mode),
    .clk_out     (reg_clk)
  );

  // UNIT CLOCK GATES
  // The gates stay open during core reset so that every flop behind them sees its synchronous reset.
  assign kg_enable = kg_active | core_rst;
  assign corr_enable = corr_active | core_rst;

  rpn_clock_gate u_kg_gate0 (
    .clk_in      (group_clk[0]),
    .enable      (kg_enable),
    .test_enable (scan_en),
    .clk_out     (kg_clk[0])
  );

  rpn_clock_gate u_kg_gate1 (
    .clk_in      (group_clk[1]),
    .enable      (kg_enable),
    .test_enable (scan_en),
    .clk_out     (kg_clk[1])
  );

  rpn_clock_gate u_kg_gate2 (
    .clk_in      (group_clk[2]),
    .enable      (kg_enable),
    .test_enable (scan_en),
    .clk_out     (kg_clk[2])
  );

  rpn_clock_gate u_kg_gate3 (
    .clk_in      (group_clk[3]),
    .enable      (kg_enable),
    .test_enable (scan_en),
    .clk_out     (kg_clk[3])
  );

  rpn_clock_gate u_corr_gate0 (
    .clk_in      (group_clk[0]),
    .enable      (corr_enable),
    .test_enable (scan_en),
    .clk_out     (corr_clk[0])
  );

  rpn_clock_gate u_corr_gate1 (
    .clk_in      (group_clk[1]),
    .enable      (corr_enable),
    .test_enable (scan_en),
    .clk_out     (corr_clk[1])
  );

  rpn_clock_gate u_corr_gate2 (
    .clk_in      (group_clk[2]),
    .enable      (corr_enable),
    .test_enable (scan_en),
    .clk_out     (corr_clk[2])
  );

  rpn_clock_gate u_corr_gate3 (
    .clk_in      (group_clk[3]),
    .enable      (corr_enable),
    .test_enable (scan_en),
    .clk_out     (corr_clk[3])
  );

endmodule
