// Arithmetic of the correlation head, for checking result beats in the testbench.
package uakari_rpn_tb_model;

  localparam int CHANNELS = 64;
  localparam int TEMPLATE_BYTES = 2304;
  localparam int FILTER_BYTES = 576;              // 64 channels x 3 x 3
  localparam int SEARCH_BYTES = 30976;
  localparam int MAX_KERNELS = 30;
  localparam int KERNEL_BYTES = 1024;             // 16 taps x 64 channels
  localparam int OUTPUT_SIZE = 19;
  localparam int OUTPUTS = OUTPUT_SIZE * OUTPUT_SIZE;

  // DATA OF ONE TARGET
  // Bytes are kept sign-extended in 32-bit words. The sums are formed with
  // unsigned arithmetic, which gives the same 32 bits as signed arithmetic and
  // simulates several times faster.
  int unsigned template_data [TEMPLATE_BYTES];                // T[c][r][q] at 36c + 6r + q
  int unsigned weight_data [MAX_KERNELS * CHANNELS * FILTER_BYTES];  // W[o][c][dy][dx] at 576o + 9c + 3dy + dx
  int unsigned search_data [SEARCH_BYTES];                    // S[r][q][j] at 1408r + 64q + j
  int unsigned kernel_data [MAX_KERNELS * KERNEL_BYTES];      // KER[k][t][j] at 1024k + 64t + j
  int          result_values [MAX_KERNELS * OUTPUTS];         // RES[k][y][x] at 361k + 19y + x
  int unsigned filter_offset [FILTER_BYTES];                  // template offset of (c, dy, dx)
  int unsigned window_offset [KERNEL_BYTES];                  // search offset of (t, j)

  // Clips of the last target, a value whose rounded value lies outside the range
  bit          channel_clipped [MAX_KERNELS * CHANNELS];       // output channel o has a clipped byte
  bit          result_clipped [MAX_KERNELS * OUTPUTS];        // at 361k + 19y + x
  int          kernel_clip_count = 0;
  int          result_clip_count = 0;

  // XORSHIFT32
  function automatic int unsigned xorshift(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned extend(int unsigned state);
    return {{24{state[7]}}, state[7:0]};
  endfunction

  function automatic void fill_template(int unsigned seed);
    int unsigned state = seed;
    for (int i = 0; i < TEMPLATE_BYTES; i++) begin
      state = xorshift(state);
      template_data[i] = extend(state);
    end
  endfunction

  function automatic void fill_weights(int unsigned seed, int kernels);
    int unsigned state = seed;
    for (int i = 0; i < kernels * CHANNELS * FILTER_BYTES; i++) begin
      state = xorshift(state);
      weight_data[i] = extend(state);
    end
  endfunction

  function automatic void fill_search(int unsigned seed);
    int unsigned state = seed;
    for (int i = 0; i < SEARCH_BYTES; i++) begin
      state = xorshift(state);
      search_data[i] = extend(state);
    end
  endfunction

  // REQUANTIZER
  function automatic longint round_scaled(int value, int unsigned scale);
    longint mult = longint'(scale & 32'hFFFF);
    int shift = int'((scale >> 16) & 32'hF);
    longint rounded = longint'(value) * mult + (64'sd1 <<< (15 + shift));
    return rounded >>> (16 + shift);
  endfunction

  function automatic int clamp(longint shifted, int low, int high);
    if (shifted < longint'(low))
      return low;
    if (shifted > longint'(high))
      return high;
    return int'(shifted);
  endfunction

  // OFFSET TABLES
  function automatic void fill_offsets();
    int unsigned i = 0;
    for (int unsigned c = 0; c < CHANNELS; c++)
      for (int unsigned dy = 0; dy < 3; dy++)
        for (int unsigned dx = 0; dx < 3; dx++) begin
          filter_offset[i] = 36 * c + 6 * dy + dx;
          i++;
        end
    i = 0;
    for (int unsigned t = 0; t < 16; t++)
      for (int unsigned j = 0; j < CHANNELS; j++) begin
        window_offset[i] = 1408 * (t >> 2) + CHANNELS * (t & 3) + j;
        i++;
      end
  endfunction

  // KERNEL GENERATION
  // Loops run over flat indices so that the simulator does not unroll them.
  function automatic void generate_kernels(int kernels, int unsigned kg_scale);
    fill_offsets();
    kernel_clip_count = 0;
    for (int o = 0; o < kernels * CHANNELS; o++)
      channel_clipped[o] = 1'b0;
    for (int unsigned n = 0; n < kernels * CHANNELS * 16; n++) begin
      int unsigned o = n >> 4;
      int unsigned base = 6 * ((n >> 2) & 3) + (n & 3);
      int unsigned weights = FILTER_BYTES * o;
      int unsigned sum = 0;
      longint rounded;
      for (int unsigned i = 0; i < FILTER_BYTES; i++)
        sum += template_data[base + filter_offset[i]] * weight_data[weights + i];
      rounded = round_scaled(int'(sum), kg_scale);
      kernel_data[KERNEL_BYTES * (o >> 6) + CHANNELS * (n & 15) + (o & 63)] = extend(clamp(rounded, -128, 127));
      if (rounded < -128 || rounded > 127) begin
        channel_clipped[o] = 1'b1;
        kernel_clip_count++;
      end
    end
  endfunction

  // CORRELATION
  function automatic void correlate(int kernels, int unsigned cls_scale, int unsigned box_scale);
    fill_offsets();
    result_clip_count = 0;
    for (int k = 0; k < kernels; k++) begin
      int unsigned scale = (k % 6 < 2) ? cls_scale : box_scale;
      for (int unsigned p = 0; p < OUTPUTS; p++) begin
        int unsigned y = p / OUTPUT_SIZE;
        int unsigned x = p % OUTPUT_SIZE;
        int unsigned kernel_base = KERNEL_BYTES * k;
        int unsigned search_base = 1408 * y + CHANNELS * x;
        int unsigned sum = 0;
        longint rounded;
        for (int unsigned i = 0; i < KERNEL_BYTES; i++)
          sum += kernel_data[kernel_base + i] * search_data[search_base + window_offset[i]];
        rounded = round_scaled(int'(sum), scale);
        result_values[OUTPUTS * k + p] = clamp(rounded, -32768, 32767);
        result_clipped[OUTPUTS * k + p] = rounded < -32768 || rounded > 32767;
        if (result_clipped[OUTPUTS * k + p])
          result_clip_count++;
      end
    end
  endfunction

  // RESULT STREAM
  // Beat b of the result stream of one target: {tlast, tkeep, tdata}, slot added by the caller.
  function automatic logic [72:0] result_beat(int b, int kernels);
    int line = b / 5;
    int part = b % 5;
    int y = line / kernels;
    int k = line % kernels;
    logic [63:0] data = '0;
    for (int e = 0; e < 4; e++) begin
      int x = 4 * part + e;
      if (x < OUTPUT_SIZE)
        data[16 * e +: 16] = 16'(result_values[OUTPUTS * k + OUTPUT_SIZE * y + x]);
    end
    return {1'(b == 95 * kernels - 1), (part == 4) ? 8'h3F : 8'hFF, data};
  endfunction

endpackage
