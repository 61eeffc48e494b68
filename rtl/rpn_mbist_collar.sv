// Memory BIST collar that hands one macro to the BIST bus and checks its read data.
module rpn_mbist_collar #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 256
) (
  input  logic                     clk,
  input  logic                     rst,

  // FUNCTIONAL SIDE
  input  logic                     f_ce,
  input  logic                     f_we,
  input  logic [$clog2(DEPTH)-1:0] f_addr,
  input  logic [WIDTH-1:0]         f_wdata,
  output logic [WIDTH-1:0]         f_rdata,

  // MACRO SIDE
  output logic                     m_ce,
  output logic                     m_we,
  output logic [$clog2(DEPTH)-1:0] m_addr,
  output logic [WIDTH-1:0]         m_wdata,
  input  logic [WIDTH-1:0]         m_rdata,

  // BIST BUS
  input  logic                     bist_sel,
  input  logic                     bist_ce,
  input  logic                     bist_we,
  input  logic [7:0]               bist_addr,
  input  logic                     bist_data,
  input  logic                     bist_checker,
  input  logic                     bist_cmp,
  output logic                     bist_fail
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int SLICE = 16;
  localparam int SLICES = WIDTH / SLICE;

  logic                 bus_sel;
  logic                 bus_ce;
  logic                 bus_we;
  logic [7:0]           bus_addr;
  logic                 bus_data;
  logic                 bus_checker;
  logic                 bus_cmp;
  logic                 bus_hit;        // address below DEPTH
  logic                 pattern_even;
  logic                 pattern_odd;
  logic [WIDTH-1:0]     pattern;
  logic                 read_check;     // m_rdata is compared this cycle
  logic                 expect_even;
  logic                 expect_odd;
  logic [WIDTH-1:0]     expected;
  logic [SLICES-1:0]    slice_error;

  // BUS REGISTERS
  // The bus crosses the die, so every collar registers it on arrival. The registers are kept because synthesis would merge the identical copies of all collars into one.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_sel <= 1'b0;
      bus_ce <= 1'b0;
      bus_cmp <= 1'b0;
    end else begin
      bus_sel <= bist_sel;
      bus_ce <= bist_ce;
      bus_cmp <= bist_cmp;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    bus_we <= bist_we;
    bus_addr <= bist_addr;
    bus_data <= bist_data;
    bus_checker <= bist_checker;
  end

  // WORD PATTERN
  assign bus_hit = {1'b0, bus_addr} < 9'(DEPTH);
  assign pattern_even = bus_data ^ (bus_checker & bus_addr[0]);
  assign pattern_odd = pattern_even ^ bus_checker;
  assign pattern = {(WIDTH / 2){pattern_odd, pattern_even}};

  // MACRO MUX
  assign m_ce = bus_sel ? bus_ce & bus_hit : f_ce;
  assign m_we = bus_sel ? bus_we : f_we;
  assign m_addr = bus_sel ? bus_addr[ADDR_BITS-1:0] : f_addr;
  assign m_wdata = bus_sel ? pattern : f_wdata;
  assign f_rdata = m_rdata;

  // READ COMPARE
  always_ff @(posedge clk) begin
    if (rst) begin
      read_check <= 1'b0;
    end else begin
      read_check <= bus_sel & bus_ce & bus_cmp & bus_hit;
    end
  end

  always_ff @(posedge clk) begin
    expect_even <= pattern_even;
    expect_odd <= pattern_odd;
  end

  assign expected = {(WIDTH / 2){expect_odd, expect_even}};

  // The XOR and OR-reduce are split into 16-bit slices and a second stage to fit behind the macro's clock-to-output.
  always_ff @(posedge clk) begin
    if (rst) begin
      slice_error <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        slice_error[s] <= read_check & (|(m_rdata[s*SLICE +: SLICE] ^ expected[s*SLICE +: SLICE]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= bist_fail | (|slice_error);
    end
  end

endmodule
