// Result packing, result FIFO and the 64-bit result stream.
module rpn_result_out (
  input  logic        clk,
  input  logic        rst,

  // SEQUENCER
  input  logic [3:0]  target_slot,
  output logic        target_done,

  // RESULTS
  input  logic        rq_valid,
  input  logic [15:0] rq_value,
  input  logic        rq_line_end,
  input  logic        rq_target_end,
  output logic        res_almost_full,

  // RESULT STREAM
  output logic [63:0] res_tdata,
  output logic [7:0]  res_tkeep,
  output logic [3:0]  res_tuser,
  output logic        res_tlast,
  output logic        res_tvalid,
  input  logic        res_tready
);

  // A push follows the array's stall decision by about 35 cycles and results
  // are at least 64 cycles apart, so at most one more beat arrives after the
  // almost-full flag rises with the third entry.
  localparam int unsigned Depth = 4;
  localparam int unsigned AlmostFull = 3;

  logic [1:0]   lane;
  logic [63:0]  pack_data;
  logic [63:0]  beat_data;
  logic         beat_done;
  logic         slot_open;
  logic [3:0]   slot;

  logic [63:0]  fifo_data [Depth];
  logic [Depth-1:0] fifo_short;   // last beat of a line, three lanes
  logic [Depth-1:0] fifo_last;
  logic [3:0]   fifo_slot [Depth];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;
  logic [2:0]   count_next;
  logic         push;
  logic         pop;
  logic         load;

  logic         out_valid;
  logic         out_keep_high;

  // PACKING
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      beat_data[16*e +: 16] = (lane == 2'(e)) ? rq_value : pack_data[16*e +: 16];
    end
  end

  assign beat_done = rq_valid && (lane == 2'd3 || rq_line_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      lane <= '0;
    end else if (rq_valid) begin
      lane <= beat_done ? 2'd0 : lane + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || beat_done) begin
      pack_data <= '0;
    end else if (rq_valid) begin
      pack_data <= beat_data;
    end
  end

  // The slot is taken with the first result of each target, so a change of
  // target_slot for the next target cannot reach beats still being packed.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_open <= 1'b0;
    end else if (rq_valid && rq_target_end) begin
      slot_open <= 1'b0;
    end else if (rq_valid) begin
      slot_open <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rq_valid && !slot_open) begin
      slot <= target_slot;
    end
  end

  // FIFO
  assign push = beat_done;
  assign load = res_tready || !out_valid;
  assign pop = load && count != '0;
  assign count_next = count + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[write_pointer] <= beat_data;
      fifo_short[write_pointer] <= rq_line_end;
      fifo_last[write_pointer] <= rq_target_end;
      fifo_slot[write_pointer] <= slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      res_almost_full <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer <= read_pointer + {1'b0, pop};
      count <= count_next;
      res_almost_full <= count_next >= 3'(AlmostFull);
    end
  end

  // OUTPUT REGISTER
  // res_tready is the load enable itself, so a beat is never sent twice.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= count != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_keep_high <= 1'b1;
      res_tlast <= 1'b0;
      res_tuser <= '0;
    end else if (pop) begin
      out_keep_high <= !fifo_short[read_pointer];
      res_tlast <= fifo_last[read_pointer];
      res_tuser <= fifo_slot[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      res_tdata <= fifo_data[read_pointer];
    end
  end

  assign res_tvalid = out_valid && !rst;
  assign res_tkeep = {out_keep_high, out_keep_high, 6'h3F};

  always_ff @(posedge clk) begin
    if (rst) begin
      target_done <= 1'b0;
    end else begin
      target_done <= out_valid && res_tready && res_tlast;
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
    if (checks_armed && !rst && push) begin
      assert (count < 3'(Depth) || pop)
        else $error("result FIFO overflow");
    end
  end
`endif

endmodule
