// March C- memory BIST controller that drives every collar over one broadcast bus.
module rpn_mbist (
  input  logic        clk,
  input  logic        rst,
  input  logic        mbist_mode,
  input  logic [13:0] collar_fail,

  // BIST BUS
  output logic        bist_sel,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_checker,
  output logic        bist_cmp,

  // RESULTS
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [16:0] status
);

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    DRAIN,
    OVER
  } state_t;

  state_t      state;
  logic        pass;            // 0 solid, 1 checkerboard
  logic [2:0]  element;
  logic        second_op;
  logic [7:0]  addr;
  logic [2:0]  drain_count;
  logic [13:0] fail_bits;

  logic        two_ops;
  logic        op_write;
  logic        op_value;
  logic        descending;
  logic        next_descending;
  logic        element_end;
  logic        last_element;
  logic        march_end;

  // MARCH DECODE
  // Elements 0 to 5 are up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and up(r0).
  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign op_write = (element == 3'd0) | second_op;
  assign op_value = two_ops & (second_op ^ ~element[0]);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign element_end = (~two_ops | second_op) & (addr == (descending ? 8'd0 : 8'd255));
  assign last_element = element == 3'd5;
  assign march_end = element_end & last_element & pass;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      pass <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      addr <= 8'd0;
      drain_count <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (mbist_mode) begin
            state <= MARCH;
          end
          pass <= 1'b0;
          element <= 3'd0;
          second_op <= 1'b0;
          addr <= 8'd0;
          drain_count <= 3'd0;
        end

        MARCH: begin
          if (!mbist_mode) begin
            state <= IDLE;
          end else if (march_end) begin
            state <= DRAIN;
          end
          if (two_ops & ~second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (element_end & last_element) begin
              pass <= 1'b1;
              element <= 3'd0;
              addr <= 8'd0;
            end else if (element_end) begin
              element <= element + 3'd1;
              addr <= next_descending ? 8'd255 : 8'd0;
            end else if (descending) begin
              addr <= addr - 8'd1;
            end else begin
              addr <= addr + 8'd1;
            end
          end
        end

        // The last compares are still in the collars' pipelines for four cycles.
        DRAIN: begin
          if (!mbist_mode) begin
            state <= IDLE;
          end else if (drain_count == 3'd7) begin
            state <= OVER;
          end
          drain_count <= drain_count + 3'd1;
        end

        default: begin
        end
      endcase
    end
  end

  // BUS REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_sel <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_cmp <= 1'b0;
      bist_addr <= 8'd0;
      bist_data <= 1'b0;
      bist_checker <= 1'b0;
    end else begin
      bist_sel <= (state == MARCH) | (state == DRAIN);
      bist_ce <= (state == MARCH) & mbist_mode;
      bist_we <= (state == MARCH) & op_write;
      bist_cmp <= (state == MARCH) & ~op_write;
      bist_addr <= addr;
      bist_data <= op_value;
      bist_checker <= pass;
    end
  end

  // RESULTS
  always_ff @(posedge clk) begin
    if (rst) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      fail_bits <= '0;
    end else begin
      mbist_done <= mbist_done | ((state == DRAIN) & (drain_count == 3'd7) & mbist_mode);
      mbist_fail <= |collar_fail;
      fail_bits <= collar_fail;
    end
  end

  assign status = {mbist_done, 2'b00, fail_bits};

endmodule
