// Search stream intake that frames beats by count and passes them to the line buffer.
module rpn_search_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         mbist_mode,

  // SEARCH STREAM
  input  logic [127:0] srch_tdata,
  input  logic         srch_tvalid,
  output logic         srch_tready,
  input  logic         srch_tlast,

  // SEQUENCER
  input  logic         srch_load_start,
  output logic         srch_last_err,

  // LINE BUFFER
  input  logic         lb_slot_free,
  output logic         lb_wr_en,
  output logic [6:0]   lb_wr_pixel,
  output logic [1:0]   lb_wr_group,
  output logic         lb_wr_row_end,
  output logic [127:0] lb_wr_data
);

  localparam logic [10:0] RowBeats    = 11'd88;
  localparam logic [10:0] FirstLimit  = 11'd440;
  localparam logic [10:0] PacketBeats = 11'd1936;

  logic [127:0] beat_data;
  logic         beat_valid;
  logic         beat_last;
  logic         beat_offered;  // ready was high when the beat was sampled
  logic         beat;
  logic         ready;
  logic         refund;
  logic         room;
  logic [10:0]  granted;       // ready cycles, less those the source left unused
  logic [10:0]  limit;         // beats that the free slots allow
  logic [1:0]   group;
  logic [4:0]   column;
  logic [4:0]   row;
  logic [6:0]   pixel;         // 22 * slot + column
  logic         row_end;
  logic         packet_end;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    beat_data <= srch_tdata;
    beat_valid <= srch_tvalid;
    beat_last <= srch_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_offered <= 1'b0;
    end else begin
      beat_offered <= srch_tready;
    end
  end

  assign beat = beat_valid & beat_offered;
  assign srch_tready = ready & ~rst;

  // READY
  // The ready flop is set one cycle ahead without knowing whether the beat
  // offered in this cycle is taken, so it assumes it is and counts it back
  // one cycle later if it was not.
  assign refund = beat_offered & ~beat_valid;

  always_comb begin
    case ({ready, refund})
      2'b10:   room = ({1'b0, granted} + 12'd1) < {1'b0, limit};
      2'b01:   room = granted <= limit;
      default: room = granted < limit;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || srch_load_start) begin
      ready <= 1'b0;
      granted <= '0;
    end else begin
      ready <= room & ~mbist_mode;
      granted <= granted + {10'd0, ready} - {10'd0, refund};
    end
  end

  // SLOT LIMIT
  always_ff @(posedge clk) begin
    if (rst) begin
      limit <= '0;
    end else if (srch_load_start) begin
      limit <= FirstLimit;
    end else if (lb_slot_free && limit != '0 && limit != PacketBeats) begin
      limit <= limit + RowBeats;
    end
  end

  // BEAT POSITION
  assign row_end = column == 5'd21 && group == 2'd3;
  assign packet_end = row_end && row == 5'd21;

  always_ff @(posedge clk) begin
    if (rst || srch_load_start) begin
      group <= '0;
      column <= '0;
      row <= '0;
      pixel <= '0;
    end else if (beat) begin
      group <= group + 2'd1;
      if (group == 2'd3) begin
        column <= row_end ? 5'd0 : column + 5'd1;
        pixel <= pixel == 7'd109 ? 7'd0 : pixel + 7'd1;
      end
      if (row_end) begin
        row <= row + 5'd1;
      end
    end
  end

  // TLAST CHECK
  always_ff @(posedge clk) begin
    if (rst) begin
      srch_last_err <= 1'b0;
    end else begin
      srch_last_err <= beat && beat_last != packet_end;
    end
  end

  // LINE BUFFER WRITE
  assign lb_wr_en = beat;
  assign lb_wr_pixel = pixel;
  assign lb_wr_group = group;
  assign lb_wr_row_end = row_end;
  assign lb_wr_data = beat_data;

`ifndef SYNTHESIS
  // Checks start with the first reset, so a random start state is not judged.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_armed && !rst && srch_load_start) begin
      assert (limit == '0 || row == 5'd22)
        else $error("search packet started before the previous one was complete");
    end
    if (checks_armed && !rst && beat) begin
      assert (row < 5'd22)
        else $error("search beat beyond the end of the packet");
    end
  end
`endif

endmodule
