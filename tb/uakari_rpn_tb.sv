// Self-checking top-level testbench of the correlation head.
module uakari_rpn_tb;

  import uakari_rpn_tb_model::*;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CONFIG       = 12'h004;
  localparam logic [11:0] ADDR_CTRL         = 12'h008;
  localparam logic [11:0] ADDR_STATUS       = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS   = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h014;
  localparam logic [11:0] ADDR_ANCHORS      = 12'h018;
  localparam logic [11:0] ADDR_LIST_COUNT   = 12'h01C;
  localparam logic [11:0] ADDR_LIST_SLOT0   = 12'h020;
  localparam logic [11:0] ADDR_LIST_SLOT1   = 12'h024;
  localparam logic [11:0] ADDR_KG_SCALE     = 12'h028;
  localparam logic [11:0] ADDR_CLS_SCALE    = 12'h02C;
  localparam logic [11:0] ADDR_BOX_SCALE    = 12'h030;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h034;

  localparam int LIST_DONE     = 0;
  localparam int TARGET_DONE   = 1;
  localparam int DMA_LAST_ERR  = 2;
  localparam int SRCH_LAST_ERR = 3;
  localparam int START_ERR     = 4;
  localparam int KERNEL_CLIP   = 5;
  localparam int RESULT_CLIP   = 6;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int TEMPLATE_BEATS = 144;
  localparam int SEARCH_BEATS   = 1936;
  localparam int MAX_TARGETS    = 12;

  // Bounds that the specification leaves open. An event at a port reaches its
  // IRQ_STATUS bit within EVENT_LATENCY clk cycles, irq follows IRQ_STATUS and
  // IRQ_ENABLE within IRQ_LAG cycles, and BIST finishes within BIST_CYCLES.
  localparam int EVENT_LATENCY = 32;
  localparam int IRQ_LAG       = 6;
  localparam int BIST_CYCLES   = 20480;

  // A result leaves its requantizer no earlier than RESULT_CYCLES cycles per
  // result of its target after the last weight beat, because correlation
  // completes at most one result in that time. A clip that a core reset drops
  // may still reach IRQ_STATUS up to CLIP_DROP cycles into the reset.
  localparam int RESULT_CYCLES = 64;
  localparam int CLIP_DROP     = 4;
  localparam int TARGET_BOUND  = 1562500;
  localparam int MAX_ERRORS    = 20;
  localparam int NO_STOP       = 32'h7FFF_FFFF;
  localparam longint NEVER     = 64'sh3FFF_FFFF_FFFF_FFFF;

  // START against a register reset, in clk edges from the handshake of the
  // START write. The sequencer takes the start at edge START_TAKE, unless the
  // reg_rst_n pin was first sampled low at edge START_CUT or earlier, and the
  // response rises two edges after the take. A lost start is answered at edge
  // 2 when the pin was first sampled low at the handshake or before, else at 4.
  localparam int START_TAKE = 4;
  localparam int START_CUT  = 2;

  // PINS
  logic         clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         mbist_mode = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;
  logic [15:0]  scan_out;

  logic [127:0] dma_tdata = '0;
  logic         dma_tvalid = 1'b0;
  logic         dma_tready;
  logic         dma_tlast = 1'b0;

  logic [127:0] srch_tdata = '0;
  logic         srch_tvalid = 1'b0;
  logic         srch_tready;
  logic         srch_tlast = 1'b0;

  logic [63:0]  res_tdata;
  logic [7:0]   res_tkeep;
  logic [3:0]   res_tuser;
  logic         res_tlast;
  logic         res_tvalid;
  logic         res_tready = 1'b0;

  logic [11:0]  csr_awaddr = '0;
  logic         csr_awvalid = 1'b0;
  logic         csr_awready;
  logic [31:0]  csr_wdata = '0;
  logic [3:0]   csr_wstrb = '0;
  logic         csr_wvalid = 1'b0;
  logic         csr_wready;
  logic [1:0]   csr_bresp;
  logic         csr_bvalid;
  logic         csr_bready = 1'b0;
  logic [11:0]  csr_araddr = '0;
  logic         csr_arvalid = 1'b0;
  logic         csr_arready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_rvalid;
  logic         csr_rready = 1'b0;
  logic         reg_clk_phase;
  logic         irq;

  uakari_rpn dut (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .scan_clk0     (1'b0),
    .scan_clk1     (1'b0),
    .scan_clk2     (1'b0),
    .scan_clk3     (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .mbist_mode    (mbist_mode),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .dma_tdata     (dma_tdata),
    .dma_tvalid    (dma_tvalid),
    .dma_tready    (dma_tready),
    .dma_tlast     (dma_tlast),
    .srch_tdata    (srch_tdata),
    .srch_tvalid   (srch_tvalid),
    .srch_tready   (srch_tready),
    .srch_tlast    (srch_tlast),
    .res_tdata     (res_tdata),
    .res_tkeep     (res_tkeep),
    .res_tuser     (res_tuser),
    .res_tlast     (res_tlast),
    .res_tvalid    (res_tvalid),
    .res_tready    (res_tready),
    .csr_awaddr    (csr_awaddr),
    .csr_awvalid   (csr_awvalid),
    .csr_awready   (csr_awready),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_wvalid    (csr_wvalid),
    .csr_wready    (csr_wready),
    .csr_bresp     (csr_bresp),
    .csr_bvalid    (csr_bvalid),
    .csr_bready    (csr_bready),
    .csr_araddr    (csr_araddr),
    .csr_arvalid   (csr_arvalid),
    .csr_arready   (csr_arready),
    .csr_rdata     (csr_rdata),
    .csr_rresp     (csr_rresp),
    .csr_rvalid    (csr_rvalid),
    .csr_rready    (csr_rready),
    .reg_clk_phase (reg_clk_phase),
    .irq           (irq)
  );

  // RUN STATE
  string       test_name;
  int unsigned random_state = 32'h1;
  real         period_ns = 0.8889;
  real         clock_ns = 0.889;          // period as the clock is generated
  longint      cycle = 0;                 // clk rising edges so far
  int          errors = 0;
  bit          armed = 1'b0;              // both resets have acted once
  int          both_reset_cycles = 0;
  int          kg_channels = 0;           // N, from CONFIG
  bit          trace = 1'b0;              // +trace prints every register access

  // ERRORS AND RANDOM NUMBERS
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  function automatic int unsigned random_word();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // CLOCK
  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = $floor((period_ns - high_ns) * 1000.0 + 0.5) / 1000.0;
    clock_ns = high_ns + low_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // SYNCHRONIZED RESETS AS THE BLOCK SEES THEM
  // Two flops on clk for each pin, like the block's synchronizers, so that a
  // check can name the cycle in which a reset acts.
  logic core_sync0 = 1'b0;
  logic core_rst = 1'b0;
  logic reg_sync0 = 1'b0;
  logic reg_rst = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_sync0 <= !core_rst_n;
    core_rst <= core_sync0;
    reg_sync0 <= !reg_rst_n;
    reg_rst <= reg_sync0;
  end

  // Every output comes from a flop, so none may change between clk edges.
  always @(dma_tready or srch_tready or res_tvalid or res_tdata or res_tlast or res_tuser or csr_awready
           or csr_wready or csr_arready or csr_bvalid or csr_rvalid or csr_rdata or irq or reg_clk_phase
           or mbist_done or mbist_fail) begin
    if (armed && clk !== 1'b1)
      fail("an output changed between clk edges");
  end

  // REQUESTS FROM THE TEST
  // A test sets these between falling edges, and the next falling edge takes
  // them, so that pins change at a cycle the bench knows.
  int     core_reset_request = -1;       // cycles from the next falling edge
  int     reg_reset_request = -1;
  int     core_reset_length = 8;
  int     reg_reset_length = 8;
  int     dma_release_request = -1;
  bit     result_release_request = 1'b0;
  bit     mbist_request = 1'b0;
  longint core_reset_at = NEVER;
  longint reg_reset_at = NEVER;
  longint dma_release_at = NEVER;
  int     core_hold = 0;
  int     reg_hold = 0;

  // RESET TRACKING
  bit     core_rst_seen = 1'b0;
  bit     reg_rst_seen = 1'b0;
  bit     both_previous = 1'b0;
  longint core_assert_cycle = -NEVER;
  longint core_release_cycle = -NEVER;
  longint reg_release_cycle = -NEVER;
  longint reg_fall_cycle = -NEVER;        // first clk edge that samples reg_rst_n low
  longint mbist_mode_cycle = -NEVER;
  bit     mbist_mode_seen = 1'b0;

  // LIST UNDER TEST
  int          list_count = 0;
  int          list_kernels = 6;
  logic [31:0] list_anchors_value = 32'd5;
  logic [31:0] list_count_value = 32'd1;
  logic [31:0] list_slot0 = 32'h7654_3210;
  logic [31:0] list_slot1 = 32'h0000_BA98;
  logic [31:0] list_kg_scale = 32'h8000;
  logic [31:0] list_cls_scale = 32'h8000;
  logic [31:0] list_box_scale = 32'h8000;
  int          dma_target_beats = TEMPLATE_BEATS;
  int          result_target_beats = 570;
  bit          stream_open = 1'b0;        // a start was accepted since the last core reset
  bit          list_running = 1'b0;       // BUSY is 1
  longint      list_start_cycle = -NEVER;
  longint      list_stop_cycle = -NEVER;
  int          targets_completed = 0;
  longint      last_done_cycle = -NEVER;
  longint      first_template_cycle = -NEVER;
  longint      last_result_cycle = -NEVER;
  real         first_result_ns = 0.0;
  real         last_result_ns = 0.0;
  int          template_count [MAX_TARGETS];
  int          weight_count [MAX_TARGETS];
  int          result_count [MAX_TARGETS];
  longint      weight_first_cycle [MAX_TARGETS];
  longint      result_first_cycle [MAX_TARGETS];

  // INTERRUPT MODEL
  // For each IRQ_STATUS bit the bench keeps the cycle of its last event and of
  // its last clear, and derives whether the bit may be set and whether it must.
  longint     event_cycle [5];
  longint     clear_cycle [7];
  longint     epoch_possible = -NEVER;    // events before this were dropped by a register reset
  longint     epoch_certain = -NEVER;
  bit         event_cut [5];              // a core reset came before the event was surely taken
  logic [6:0] enable_now = '0;
  logic [6:0] enable_before = '0;
  longint     enable_cycle = -NEVER;
  bit         irq_seen = 1'b0;

  // CLIP MODEL
  // A clipping target opens a span for each bit, from the earliest cycle at
  // which one of its clips can set the bit to the latest (NEVER while open).
  // The bit must be set after clip_certain_at, which only a clip known to come
  // after the last clear and register reset can move.
  int         span_bit [$];
  longint     span_from [$];
  longint     span_by [$];
  longint     clip_certain_at [KERNEL_CLIP:RESULT_CLIP];

  // Clips of the list under test, from the bench model
  bit         dma_group_clip [$];         // the beat ends a kernel group with a clipped byte
  bit         result_clip_beat [$];       // the result beat carries a clipped result
  int         result_clip_walk [$];       // walk index of that result in its target
  int         target_kernel_clips [MAX_TARGETS];
  int         target_result_clips [MAX_TARGETS];
  int         target_clip_beats [MAX_TARGETS];
  int         target_first_clip_walk [MAX_TARGETS];
  int         target_first_clip_beat [MAX_TARGETS];

  // Clips of the run since the last start of the list
  int         kernel_span [MAX_TARGETS];
  longint     kernel_latest_end [MAX_TARGETS];
  int         result_span [MAX_TARGETS];
  int         clip_beats_left [MAX_TARGETS];
  longint     weights_done_cycle [MAX_TARGETS];
  bit         result_offered [MAX_TARGETS];

  // REGISTER MODEL
  logic [31:0] register_value [14];

  // BIST EXPECTATION
  logic [13:0] bist_expect_mask = '0;
  longint      bist_done_cycle = NEVER;
  bit          bist_done_seen = 1'b0;
  bit          bist_ran = 1'b0;           // mbist_mode was high since the last core reset
  longint      core_pin_release_cycle = -NEVER;

  // AXI4-LITE MASTER
  // Requests wait in rings of 256 and are numbered by tickets. The master
  // samples the port at the end of a clk cycle in which reg_clk_phase is high and
  // drives its next values in the middle of the following cycle, so it moves
  // exactly as a master on reg_clk would.
  logic [11:0] write_addr [256];
  logic [31:0] write_data [256];
  logic [3:0]  write_strb [256];
  int          write_aw_delay [256];
  int          write_w_delay [256];
  longint      write_aw_cycle [256];
  longint      write_w_cycle [256];
  longint      write_rise_cycle [256];
  bit          write_dropped [256];
  int          writes_issued = 0;
  int          aw_next = 0;
  int          w_next = 0;
  int          b_next = 0;
  bit          aw_on = 1'b0;
  bit          w_on = 1'b0;
  int          aw_wait = 0;
  int          w_wait = 0;
  bit          b_risen = 1'b0;

  logic [11:0] read_addr [256];
  int          read_delay [256];
  longint      read_ar_cycle [256];
  longint      read_rise_cycle [256];
  logic [63:0] read_expect_ar [256];
  logic [63:0] read_expect_rise [256];
  logic [31:0] read_data [256];
  bit          read_dropped [256];
  int          reads_issued = 0;
  int          ar_next = 0;
  int          r_next = 0;
  bit          ar_on = 1'b0;
  int          ar_wait = 0;
  bit          r_risen = 1'b0;

  int          bready_percent = 100;
  int          rready_percent = 100;
  bit          master_in_reset = 1'b0;    // from E1 of a register reset until its release
  bit          hold_through_reset = 1'b0; // the master keeps its requests across a register reset
  bit          staged = 1'b0;
  logic        staged_awvalid;
  logic        staged_wvalid;
  logic        staged_arvalid;
  logic        staged_bready;
  logic        staged_rready;
  logic [11:0] staged_awaddr;
  logic [11:0] staged_araddr;
  logic [31:0] staged_wdata;
  logic [3:0]  staged_wstrb;
  bit          b_waiting = 1'b0;
  bit          r_waiting = 1'b0;
  logic [1:0]  bresp_held;
  logic [33:0] rdata_held;
  longint      last_reg_edge = -NEVER;
  bit          phase_previous = 1'b0;
  bit          unexpected_b_reported = 1'b0;
  bit          unexpected_r_reported = 1'b0;
  logic [40:0] csr_outputs_previous;
  event        master_step;               // a sample of the register port
  event        irq_change;
  event        tick;                      // end of the work at each falling edge

  // REGISTER RESET AT THE PORT
  // The reg_clk edges that see the synchronized register reset are numbered
  // from 1 (E1). Requests handed over up to E1 are answered by E2, and what is
  // not accepted by E3 is withdrawn there.
  int          coming_edge_number = 0;    // of the reg_clk edge the master samples for
  int          last_reg_edge_number = 0;
  int          edges_after_release = 0;
  longint      reset_e1_cycle = -NEVER;
  longint      reset_e3_cycle = -NEVER;
  longint      release_edge [2] = '{-NEVER, -NEVER};  // first two reg_clk edges after the release
  bit          reset_window = 1'b0;       // from E1 until E3
  bit          irq_model_held = 1'b0;
  int          writes_answered_end = 0;   // tickets below these were handed over by E1
  int          reads_answered_end = 0;
  longint      read_stall_edge = -NEVER;  // last edge at which a read response was held back
  longint      oldest_read_at_e1 = NEVER;

  // SOURCES AND SINK
  logic [127:0] dma_beats [$];
  bit           dma_flags [$];            // TLAST as driven
  int           dma_position = 0;
  int           dma_stop_at = NO_STOP;    // the source waits before this beat
  bit           dma_fire = 1'b0;
  bit           dma_enable = 1'b0;
  bit           dma_reload = 1'b0;
  int           dma_gap_percent = 0;
  longint       dma_last_accept = -NEVER;

  logic [127:0] search_beats [$];
  bit           search_flags [$];
  int           search_position = 0;
  int           search_stop_at = NO_STOP;
  bit           search_fire = 1'b0;
  bit           search_enable = 1'b0;
  bit           search_reload = 1'b0;
  int           search_gap_percent = 0;

  logic [76:0]  result_beats [$];         // {tuser, tlast, tkeep, tdata}
  logic [76:0]  list_results [$];         // every result beat of the list, for a restart
  int           result_position = 0;
  int           result_stop_at = NO_STOP; // the sink holds res_tready low at this beat
  int           ready_percent = 100;
  int           stall_per_million = 0;    // chance of a long stall in a cycle
  int           stall_max = 0;
  int           stall_left = 0;
  bit           result_waiting = 1'b0;
  logic [76:0]  result_held;
  int           first_beats_checked = 0;

  // INTERRUPT MODEL FUNCTIONS
  function automatic void irq_event(int b, longint when);
    event_cycle[b] = when;
    event_cut[b] = 1'b0;
  endfunction

  function automatic bit clip_possible(int b, longint t);
    foreach (span_bit[i])
      if (span_bit[i] == b && span_from[i] <= t && span_by[i] >= epoch_possible
          && (span_by[i] >= clear_cycle[b] || t <= clear_cycle[b]))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit bit_possible(int b, longint t);
    longint e = event_cycle[b];
    if (b >= KERNEL_CLIP)
      return clip_possible(b, t);
    if (e < epoch_possible || e > t)
      return 1'b0;
    return (e + EVENT_LATENCY >= clear_cycle[b]) || (t <= clear_cycle[b]);
  endfunction

  function automatic bit bit_certain(int b, longint t);
    longint e = event_cycle[b];
    if (b >= KERNEL_CLIP)
      return t > clip_certain_at[b];
    if (e < epoch_certain || e <= clear_cycle[b] || t <= e + EVENT_LATENCY)
      return 1'b0;
    return !event_cut[b];
  endfunction

  // A clip from cycle `from` on is surely taken if it comes after the last
  // clear and after the start of the register-reset window.
  function automatic void clip_sure(int b, longint from, longint by);
    longint after = (clear_cycle[b] > epoch_certain - 1) ? clear_cycle[b] : epoch_certain - 1;
    if (from > after && by < clip_certain_at[b])
      clip_certain_at[b] = by;
  endfunction

  function automatic int open_span(int b, longint from);
    span_bit.push_back(b);
    span_from.push_back(from);
    span_by.push_back(NEVER);
    return span_bit.size() - 1;
  endfunction

  function automatic void clear_clip_progress();
    for (int i = 0; i < MAX_TARGETS; i++) begin
      kernel_span[i] = -1;
      kernel_latest_end[i] = -NEVER;
      result_span[i] = -1;
      clip_beats_left[i] = target_clip_beats[i];
      weights_done_cycle[i] = NEVER;
      result_offered[i] = 1'b0;
    end
  endfunction

  // Every kernel byte of a target is written before its first result beat is offered.
  function automatic void kernel_clips_closed(int target, longint when);
    if (kernel_span[target] < 0)
      return;
    span_by[kernel_span[target]] = when;
    clip_sure(KERNEL_CLIP, kernel_latest_end[target], when);
  endfunction

  function automatic void reset_irq_model(longint when);
    for (int b = 0; b < 7; b++)
      clear_cycle[b] = when;
    for (int b = 0; b < 5; b++)
      event_cycle[b] = -NEVER;
    clip_certain_at[KERNEL_CLIP] = NEVER;
    clip_certain_at[RESULT_CLIP] = NEVER;
    enable_before = enable_now;
    enable_now = '0;
    enable_cycle = when;
    epoch_possible = NEVER;
    epoch_certain = NEVER;
  endfunction

  function automatic void check_irq();
    bit may = 1'b0;
    bit must = 1'b0;
    for (int b = 0; b < 7; b++) begin
      bit enable_may = enable_now[b] || (cycle <= enable_cycle + IRQ_LAG && enable_before[b]);
      bit enable_must = enable_now[b] && cycle > enable_cycle + IRQ_LAG;
      if (enable_may && (bit_possible(b, cycle)
                         || (cycle <= clear_cycle[b] + IRQ_LAG && bit_possible(b, clear_cycle[b]))))
        may = 1'b1;
      if (enable_must && bit_certain(b, cycle - IRQ_LAG))
        must = 1'b1;
    end
    if (irq && !may)
      fail("irq is high with no enabled IRQ_STATUS bit that can be set");
    if (!irq && must)
      fail("irq is low although an enabled IRQ_STATUS bit must be set");
  endfunction

  // REGISTER MODEL FUNCTIONS
  function automatic void reset_registers();
    register_value[0]  = 32'h5250_4E01;
    register_value[1]  = 32'h0000_0CD0;
    register_value[2]  = 32'h0;
    register_value[3]  = 32'h0;
    register_value[4]  = 32'h0;
    register_value[5]  = 32'h0;
    register_value[6]  = 32'h5;
    register_value[7]  = 32'h1;
    register_value[8]  = 32'h7654_3210;
    register_value[9]  = 32'h0000_BA98;
    register_value[10] = 32'h0000_8000;
    register_value[11] = 32'h0000_8000;
    register_value[12] = 32'h0000_8000;
    register_value[13] = 32'h0;
  endfunction

  function automatic logic [31:0] merge_bytes(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
    logic [31:0] merged = old;
    for (int i = 0; i < 4; i++)
      if (strb[i])
        merged[8 * i +: 8] = data[8 * i +: 8];
    return merged;
  endfunction

  function automatic bit listed(logic [11:0] addr);
    return addr[11:2] <= 10'd13;
  endfunction

  function automatic bit is_start(int ticket);
    int slot = ticket % 256;
    return write_addr[slot][11:2] == ADDR_CTRL[11:2] && write_strb[slot][0] && write_data[slot][0];
  endfunction

  // Expected value of a register read at cycle t, as {care, value}: the bits in
  // care must equal value.
  function automatic logic [63:0] register_snapshot(logic [11:0] addr, longint t);
    logic [31:0] value = '0;
    logic [31:0] care = '1;
    int index = int'(addr[11:2]);
    if (index > 13)
      return {care, value};
    case (index)
      1: begin
        value = 32'h0000_0CD0 | 32'(kg_channels);
        if (kg_channels == 0)
          care = ~32'h3;
      end
      3: begin
        bit busy_one = list_running && t > list_start_cycle + 2;
        bit busy_zero = !list_running && t > list_stop_cycle + EVENT_LATENCY
                     && t > list_start_cycle + EVENT_LATENCY;
        int oldest = targets_completed;
        care = 32'hFF00_FC0F;
        if (busy_one)
          value[0] = 1'b1;
        else if (busy_zero)
          care[9:4] = '1;
        else
          care[0] = 1'b0;
        if (t > last_done_cycle + EVENT_LATENCY && t > list_start_cycle + EVENT_LATENCY
            && t > core_assert_cycle + EVENT_LATENCY) begin
          care[23:16] = '1;
          value[23:16] = 8'(targets_completed);
        end
        if (busy_one && t > last_done_cycle + EVENT_LATENCY && oldest < list_count) begin
          care[7:4] = '1;
          value[7:4] = 4'(oldest);
          if (template_count[oldest] < TEMPLATE_BEATS && t > list_start_cycle + EVENT_LATENCY) begin
            care[9:8] = '1;
            value[9:8] = 2'd0;
          end else if (t > weight_first_cycle[oldest] + EVENT_LATENCY
                       && weight_count[oldest] < dma_target_beats - TEMPLATE_BEATS) begin
            care[9:8] = '1;
            value[9:8] = 2'd1;
          end else if (t > result_first_cycle[oldest] + EVENT_LATENCY) begin
            care[9:8] = '1;
            value[9:8] = 2'd2;
          end
        end
      end
      4: begin
        care = 32'hFFFF_FF80;
        for (int b = 0; b < 7; b++) begin
          if (bit_certain(b, t)) begin
            care[b] = 1'b1;
            value[b] = 1'b1;
          end else if (!bit_possible(b, t)) begin
            care[b] = 1'b1;
          end
        end
      end
      13: begin
        if (!bist_ran) begin
          value = '0;
        end else if (bist_done_seen && t > bist_done_cycle + EVENT_LATENCY) begin
          value = {15'd0, 1'b1, 2'b00, bist_expect_mask};
        end else begin
          care = ~{18'd0, bist_expect_mask};
          if (bist_done_seen)
            care[16] = 1'b0;
        end
      end
      default:
        value = register_value[index];
    endcase
    return {care, value};
  endfunction

  // A START write: cancelled by a core reset, refused while a list runs, or taken.
  function automatic void start_effect(int ticket, longint when);
    int slot = ticket % 256;
    longint held = (write_aw_cycle[slot] > write_w_cycle[slot]) ? write_aw_cycle[slot] : write_w_cycle[slot];
    if (core_rst || core_assert_cycle >= held - 2) begin
      return;
    end
    if (list_running) begin
      irq_event(START_ERR, when);
      return;
    end
    list_running = 1'b1;
    list_start_cycle = when;
    last_done_cycle = -NEVER;
    if (register_value[6] != list_anchors_value || register_value[7] != list_count_value
        || register_value[8] != list_slot0 || register_value[9] != list_slot1
        || register_value[10] != list_kg_scale || register_value[11] != list_cls_scale
        || register_value[12] != list_box_scale)
      fail("bench: the registers at START differ from the list on the sources");
  endfunction

  // A START whose handshake lies at most three edges after the first low sample
  // of reg_rst_n (E1 is then the handshake edge at the latest), or at most
  // START_CUT edges before it, meets the register reset before the take.
  function automatic void start_answered(int ticket, longint when);
    int slot = ticket % 256;
    longint held = (write_aw_cycle[slot] > write_w_cycle[slot]) ? write_aw_cycle[slot] : write_w_cycle[slot];
    if (reg_fall_cycle < held - 3 || reg_fall_cycle > held + START_CUT)
      start_effect(ticket, when);
    else if (list_running && reg_fall_cycle > held)
      irq_event(START_ERR, when);
    else if (!list_running)
      stream_open = 1'b0;
  endfunction

  // Effect of a write, at the reg_clk edge at which its response rises.
  function automatic void register_write(int ticket, longint when);
    int slot = ticket % 256;
    logic [31:0] data = write_data[slot];
    logic [3:0] strb = write_strb[slot];
    int index = int'(write_addr[slot][11:2]);
    case (index)
      2:
        if (strb[0] && data[0])
          start_answered(ticket, when);
      4:
        for (int b = 0; b < 7; b++)
          if (strb[0] && data[b]) begin
            clear_cycle[b] = when;
            if (b >= KERNEL_CLIP)
              clip_certain_at[b] = NEVER;
          end
      5: begin
        enable_before = enable_now;
        if (strb[0])
          enable_now = data[6:0];
        enable_cycle = when;
        register_value[5] = {25'd0, enable_now};
      end
      6:
        if (strb[0])
          register_value[6] = (data[2:0] == 3'd0) ? 32'd1 : (data[2:0] > 3'd5) ? 32'd5 : {29'd0, data[2:0]};
      7:
        if (strb[0])
          register_value[7] = (data[3:0] == 4'd0) ? 32'd1 : (data[3:0] > 4'd12) ? 32'd12 : {28'd0, data[3:0]};
      8:
        register_value[8] = merge_bytes(register_value[8], data, strb);
      9:
        register_value[9] = merge_bytes(register_value[9], data, strb) & 32'h0000_FFFF;
      10, 11, 12:
        register_value[index] = merge_bytes(register_value[index], data, strb) & 32'h000F_FFFF;
      default: ;
    endcase
  endfunction

  function automatic void clear_progress();
    targets_completed = 0;
    for (int i = 0; i < MAX_TARGETS; i++) begin
      template_count[i] = 0;
      weight_count[i] = 0;
      result_count[i] = 0;
      weight_first_cycle[i] = NEVER;
      result_first_cycle[i] = NEVER;
    end
  endfunction

  // MASTER STEP
  // E1 of a register reset. Complete requests stay open to be answered, a write
  // with only its address or only its data handed over is dropped, and unless
  // the master holds its requests across the reset, it drops every request not
  // yet handed over.
  function automatic void reset_begin(longint coming);
    int complete = (aw_next < w_next) ? aw_next : w_next;
    int started = (aw_next > w_next) ? aw_next : w_next;
    reset_e1_cycle = coming;
    reset_e3_cycle = NEVER;
    reset_window = 1'b1;
    master_in_reset = 1'b1;
    writes_answered_end = complete;
    reads_answered_end = ar_next;
    oldest_read_at_e1 = (r_next < ar_next) ? read_ar_cycle[r_next % 256] : NEVER;

    // Half-written writes
    for (int t = complete; t < started; t++) begin
      write_dropped[t % 256] = 1'b1;
      if (is_start(t) && !list_running)
        stream_open = 1'b0;
    end
    if (aw_next < started) begin
      aw_on = 1'b0;
      aw_wait = 0;
    end
    if (w_next < started) begin
      w_on = 1'b0;
      w_wait = 0;
    end
    aw_next = started;
    w_next = started;

    if (!hold_through_reset) begin
      for (int t = started; t < writes_issued; t++)
        write_dropped[t % 256] = 1'b1;
      for (int t = ar_next; t < reads_issued; t++)
        read_dropped[t % 256] = 1'b1;
      aw_next = writes_issued;
      w_next = writes_issued;
      ar_next = reads_issued;
      aw_on = 1'b0;
      w_on = 1'b0;
      ar_on = 1'b0;
      aw_wait = 0;
      w_wait = 0;
      ar_wait = 0;
    end
  endfunction

  // E3 of a register reset, after the responses accepted at it. Every request
  // handed over by E1 must have been answered by E2, unless an earlier read
  // response was held back, and what the master has not accepted is withdrawn.
  function automatic void reset_close(longint coming);
    for (int t = b_next; t < writes_answered_end; t++) begin
      int slot = t % 256;
      if (write_rise_cycle[slot] == NEVER)
        fail($sformatf("write to 0x%03h handed over at cycle %0d, E1 at %0d, never answered", write_addr[slot],
                       (write_aw_cycle[slot] > write_w_cycle[slot]) ? write_aw_cycle[slot] : write_w_cycle[slot],
                       reset_e1_cycle));
      write_dropped[slot] = 1'b1;
    end
    for (int t = r_next; t < reads_answered_end; t++) begin
      int slot = t % 256;
      if (!(t == r_next && r_risen) && read_stall_edge < oldest_read_at_e1)
        fail($sformatf("read of 0x%03h handed over at cycle %0d, E1 at %0d, never answered", read_addr[slot],
                       read_ar_cycle[slot], reset_e1_cycle));
      read_dropped[slot] = 1'b1;
    end
    if (b_next < writes_answered_end)
      b_next = writes_answered_end;
    while (b_next < aw_next && b_next < w_next && write_dropped[b_next % 256])
      b_next++;
    if (r_next < reads_answered_end)
      r_next = reads_answered_end;
    while (r_next < ar_next && read_dropped[r_next % 256])
      r_next++;
    b_risen = 1'b0;
    r_risen = 1'b0;
    reset_window = 1'b0;
    reset_e3_cycle = coming;
    reset_registers();
    reset_irq_model(coming);
    irq_model_held = 1'b1;
  endfunction

  function automatic void complete_read(int ticket);
    int slot = ticket % 256;
    logic [63:0] at_ar = read_expect_ar[slot];
    logic [63:0] at_rise = read_expect_rise[slot];
    logic [31:0] care = at_ar[63:32] & at_rise[63:32] & ~(at_ar[31:0] ^ at_rise[31:0]);
    logic [1:0] resp = listed(read_addr[slot]) ? OKAY : SLVERR;
    read_data[slot] = csr_rdata;
    if (trace)
      $display("cycle %0d: read 0x%03h = 0x%08h (%0d), accepted %0d, risen %0d", cycle, read_addr[slot],
               csr_rdata, csr_rresp, read_ar_cycle[slot], read_rise_cycle[slot]);
    if (csr_rresp !== resp)
      fail($sformatf("read of 0x%03h answered %0d, expected %0d", read_addr[slot], csr_rresp, resp));
    if (((csr_rdata ^ at_rise[31:0]) & care) != 0)
      fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h in bits 0x%08h",
                     read_addr[slot], csr_rdata, at_rise[31:0], care));
  endfunction

  function automatic void step_master();
    longint coming = cycle + 1;
    int b_before = b_next;
    if (staged) begin
      csr_awvalid = staged_awvalid;
      csr_awaddr = staged_awaddr;
      csr_wvalid = staged_wvalid;
      csr_wdata = staged_wdata;
      csr_wstrb = staged_wstrb;
      csr_arvalid = staged_arvalid;
      csr_araddr = staged_araddr;
      csr_bready = staged_bready;
      csr_rready = staged_rready;
      staged = 1'b0;
    end
    if (!reg_clk_phase)
      return;
    -> master_step;

    // RESPONSES
    // The wait flags are cleared at E3, where the register reset withdraws them.
    if (b_waiting && (!csr_bvalid || csr_bresp !== bresp_held))
      fail("write response withdrawn or changed before it was accepted");
    if (r_waiting && (!csr_rvalid || {csr_rresp, csr_rdata} !== rdata_held))
      fail("read response withdrawn or changed before it was accepted");

    if (csr_rvalid) begin
      if (r_next >= (reset_window ? reads_answered_end : ar_next)) begin
        if (!unexpected_r_reported)
          fail("read response with no read outstanding");
        unexpected_r_reported = 1'b1;
      end else begin
        int slot = r_next % 256;
        if (!r_risen) begin
          r_risen = 1'b1;
          read_rise_cycle[slot] = last_reg_edge;
          read_expect_rise[slot] = register_snapshot(read_addr[slot], last_reg_edge);
        end
        if (csr_rready) begin
          complete_read(r_next);
          r_next++;
          r_risen = 1'b0;
        end else begin
          read_stall_edge = coming;
        end
      end
    end else begin
      unexpected_r_reported = 1'b0;
    end

    if (csr_bvalid) begin
      if (b_next >= aw_next || b_next >= w_next || (reset_window && b_next >= writes_answered_end)) begin
        if (!unexpected_b_reported)
          fail("write response with no complete write outstanding");
        unexpected_b_reported = 1'b1;
      end else begin
        int slot = b_next % 256;
        if (!b_risen) begin
          longint held = write_aw_cycle[slot];
          if (write_w_cycle[slot] > held)
            held = write_w_cycle[slot];
          b_risen = 1'b1;
          write_rise_cycle[slot] = last_reg_edge;
          if (last_reg_edge <= held)
            fail($sformatf("write response to 0x%03h rose before its address and data were held",
                           write_addr[slot]));
          else if (!is_start(b_next) && last_reg_edge > held + 2)
            fail($sformatf("write to 0x%03h answered %0d cycles after its address and data were held",
                           write_addr[slot], last_reg_edge - held));
          register_write(b_next, last_reg_edge);
          if (trace)
            $display("cycle %0d: write 0x%03h = 0x%08h strobes %b, held %0d, answered %0d", cycle,
                     write_addr[slot], write_data[slot], write_strb[slot], held, last_reg_edge);
        end
        if (csr_bready) begin
          logic [1:0] resp = listed(write_addr[slot]) ? OKAY : SLVERR;
          if (csr_bresp !== resp)
            fail($sformatf("write to 0x%03h answered %0d, expected %0d", write_addr[slot], csr_bresp, resp));
          b_next++;
          b_risen = 1'b0;
        end
      end
    end else begin
      unexpected_b_reported = 1'b0;
    end

    // REQUESTS
    if (last_reg_edge_number > 0 && ((csr_awvalid && csr_awready) || (csr_wvalid && csr_wready)
                                     || (csr_arvalid && csr_arready)))
      fail($sformatf("request handed over at cycle %0d, after E1 of the register reset at %0d", coming,
                     reset_e1_cycle));
    if (csr_awvalid && csr_awready) begin
      if (b_before < aw_next)
        fail("write address accepted before the response of the last write was accepted");
      write_aw_cycle[aw_next % 256] = coming;
      aw_next++;
      aw_on = 1'b0;
    end
    if (csr_wvalid && csr_wready) begin
      if (csr_bvalid)
        fail("write data accepted while a write response is open");
      if (is_start(w_next) && !core_rst && !reg_rst)
        stream_open = 1'b1;
      write_w_cycle[w_next % 256] = coming;
      w_next++;
      w_on = 1'b0;
    end

    // A START held while no list runs can be taken before its response rises,
    // so the progress of the new list is counted from here.
    if (b_next < aw_next && b_next < w_next && !b_risen && is_start(b_next) && !list_running
        && (write_aw_cycle[b_next % 256] == coming || write_w_cycle[b_next % 256] == coming)) begin
      clear_progress();
      first_template_cycle = NEVER;
    end
    if (csr_arvalid && csr_arready) begin
      read_ar_cycle[ar_next % 256] = coming;
      read_expect_ar[ar_next % 256] = register_snapshot(read_addr[ar_next % 256], coming);
      ar_next++;
      ar_on = 1'b0;
    end

    // REGISTER RESET
    if (reg_rst) begin
      coming_edge_number++;
      edges_after_release = 0;
      if (coming_edge_number == 1)
        reset_begin(coming);
      else if (coming_edge_number == 3)
        reset_close(coming);
    end else begin
      if (reset_window) begin
        fail("bench: the register reset ended before E3");
        reset_close(coming);
      end
      if (coming_edge_number > 0) begin
        release_edge[0] = coming;
        edges_after_release = 1;
      end else if (edges_after_release == 1) begin
        release_edge[1] = coming;
        edges_after_release = 2;
      end
      coming_edge_number = 0;
      master_in_reset = 1'b0;
    end

    // NEXT VALUES
    if (hold_through_reset || !master_in_reset) begin
      if (!aw_on && aw_next < writes_issued) begin
        if (aw_wait >= write_aw_delay[aw_next % 256]) begin
          aw_on = 1'b1;
          aw_wait = 0;
        end else begin
          aw_wait++;
        end
      end
      if (!w_on && w_next < writes_issued) begin
        if (w_wait >= write_w_delay[w_next % 256]) begin
          w_on = 1'b1;
          w_wait = 0;
        end else begin
          w_wait++;
        end
      end
      if (!ar_on && ar_next < reads_issued) begin
        if (ar_wait >= read_delay[ar_next % 256]) begin
          ar_on = 1'b1;
          ar_wait = 0;
        end else begin
          ar_wait++;
        end
      end
    end
    staged_awvalid = aw_on;
    staged_awaddr = write_addr[aw_next % 256];
    staged_wvalid = w_on;
    staged_wdata = write_data[w_next % 256];
    staged_wstrb = write_strb[w_next % 256];
    staged_arvalid = ar_on;
    staged_araddr = read_addr[ar_next % 256];
    staged_bready = chance(bready_percent);
    staged_rready = chance(rready_percent);
    staged = 1'b1;

    b_waiting = csr_bvalid && !csr_bready && b_risen;
    r_waiting = csr_rvalid && !csr_rready && r_risen;
    bresp_held = csr_bresp;
    rdata_held = {csr_rresp, csr_rdata};
  endfunction

  // DMA SOURCE
  function automatic void dma_accepted(int position, longint when);
    int target = position / dma_target_beats;
    int offset = position % dma_target_beats;
    bit last = offset == TEMPLATE_BEATS - 1 || offset == dma_target_beats - 1;
    if (dma_flags[position] != last)
      irq_event(DMA_LAST_ERR, when);
    if (offset < TEMPLATE_BEATS) begin
      template_count[target]++;
    end else begin
      if (weight_count[target] == 0)
        weight_first_cycle[target] = when;
      weight_count[target]++;
    end
    if (position == 0)
      first_template_cycle = when;
    dma_last_accept = when;

    // Clip spans
    if (dma_group_clip[position]) begin
      if (kernel_span[target] < 0)
        kernel_span[target] = open_span(KERNEL_CLIP, when);
      kernel_latest_end[target] = when;
    end
    if (offset == dma_target_beats - 1) begin
      weights_done_cycle[target] = when;
      if (target_result_clips[target] > 0)
        result_span[target] = open_span(RESULT_CLIP, when + RESULT_CYCLES * target_first_clip_walk[target]);
    end
  endfunction

  function automatic void step_dma();
    if (dma_fire) begin
      if (dma_position >= dma_beats.size())
        fail("DMA beat accepted beyond the packets of the list");
      else
        dma_accepted(dma_position, cycle);
      dma_position++;
    end
    if (dma_reload) begin
      dma_position = 0;
      dma_tvalid = 1'b0;
      dma_reload = 1'b0;
    end else if (!dma_tvalid || dma_fire) begin
      if (!dma_enable || dma_position >= dma_stop_at || chance(dma_gap_percent)) begin
        dma_tvalid = 1'b0;
      end else if (dma_position < dma_beats.size()) begin
        dma_tvalid = 1'b1;
        dma_tdata = dma_beats[dma_position];
        dma_tlast = dma_flags[dma_position];
      end else begin
        dma_tvalid = 1'b1;
        dma_tdata = {random_word(), random_word(), random_word(), random_word()};
        dma_tlast = 1'b0;
      end
    end
    dma_fire = dma_tvalid && dma_tready;
  endfunction

  // SEARCH SOURCE
  function automatic void step_search();
    if (search_fire) begin
      if (search_position >= search_beats.size())
        fail("search beat accepted beyond the packets of the list");
      else
        if (search_flags[search_position] != (search_position % SEARCH_BEATS == SEARCH_BEATS - 1))
          irq_event(SRCH_LAST_ERR, cycle);
      search_position++;
    end
    if (search_reload) begin
      search_position = 0;
      srch_tvalid = 1'b0;
      search_reload = 1'b0;
    end else if (!srch_tvalid || search_fire) begin
      if (!search_enable || search_position >= search_stop_at || chance(search_gap_percent)) begin
        srch_tvalid = 1'b0;
      end else if (search_position < search_beats.size()) begin
        srch_tvalid = 1'b1;
        srch_tdata = search_beats[search_position];
        srch_tlast = search_flags[search_position];
      end else begin
        srch_tvalid = 1'b1;
        srch_tdata = {random_word(), random_word(), random_word(), random_word()};
        srch_tlast = 1'b0;
      end
    end
    search_fire = srch_tvalid && srch_tready;
  endfunction

  // RESULT SINK
  function automatic void result_accepted(logic [76:0] beat, longint when);
    logic [76:0] expected;
    int target;
    int offset;
    if (result_beats.size() == 0)
      return;
    expected = result_beats.pop_front();
    target = result_position / result_target_beats;
    offset = result_position % result_target_beats;
    if (beat !== expected) begin
      int line = offset / 5;
      fail($sformatf("target %0d result beat %0d (y %0d, k %0d, part %0d): %020h, expected %020h",
                     target, offset, line / list_kernels, line % list_kernels, offset % 5, beat, expected));
    end else if (offset < 5) begin
      first_beats_checked++;
    end
    if (offset == 0) begin
      result_first_cycle[target] = when;
      if (target == 0)
        first_result_ns = $realtime;
    end
    if (result_clip_beat[result_position] && weights_done_cycle[target] != NEVER) begin
      clip_sure(RESULT_CLIP, weights_done_cycle[target] + RESULT_CYCLES * result_clip_walk[result_position],
                when + EVENT_LATENCY);
      clip_beats_left[target]--;
      if (clip_beats_left[target] == 0 && result_span[target] >= 0)
        span_by[result_span[target]] = when + EVENT_LATENCY;
    end
    result_count[target]++;
    result_position++;
    last_result_cycle = when;
    last_result_ns = $realtime;
    if (expected[72]) begin
      targets_completed++;
      last_done_cycle = when;
      irq_event(TARGET_DONE, when);
      if (targets_completed == list_count) begin
        irq_event(LIST_DONE, when);
        list_running = 1'b0;
        list_stop_cycle = when;
      end
    end
  endfunction

  function automatic void step_results();
    logic [76:0] beat = {res_tuser, res_tlast, res_tkeep, res_tdata};
    if (result_waiting && !core_rst && (!res_tvalid || beat !== result_held))
      fail("result beat withdrawn or changed before it was accepted");
    if (res_tvalid && result_beats.size() == 0)
      fail($sformatf("res_tvalid is high with no result beat expected: %020h, last beat accepted at cycle %0d",
                     beat, last_result_cycle));
    if (res_tvalid && result_beats.size() != 0 && result_position % result_target_beats == 0
        && !result_offered[result_position / result_target_beats]) begin
      result_offered[result_position / result_target_beats] = 1'b1;
      kernel_clips_closed(result_position / result_target_beats, cycle);
    end
    if (result_position >= result_stop_at) begin
      res_tready = 1'b0;
    end else if (stall_left > 0) begin
      res_tready = 1'b0;
      stall_left--;
    end else if (stall_per_million > 0 && int'(random_word() % 1000000) < stall_per_million) begin
      res_tready = 1'b0;
      stall_left = random_range(1, stall_max);
    end else begin
      res_tready = chance(ready_percent);
    end
    if (res_tvalid && res_tready)
      result_accepted(beat, cycle + 1);
    result_waiting = res_tvalid && !res_tready;
    result_held = beat;
  endfunction

  // PORT CHECKS
  function automatic void check_ports();
    bit both = core_rst && reg_rst;
    logic [40:0] csr_outputs = {csr_bvalid, csr_bresp, csr_rvalid, csr_rresp, csr_rdata, irq, csr_awready,
                                csr_wready, csr_arready};

    if ($isunknown({dma_tready, srch_tready, res_tvalid, csr_awready, csr_wready, csr_arready, csr_bvalid,
                    csr_rvalid, reg_clk_phase, irq, mbist_done, mbist_fail}))
      fail("a control output is unknown");

    // Streams
    if (core_rst && (dma_tready || srch_tready || res_tvalid))
      fail("a stream handshake output is high while the core reset is asserted");
    if (!stream_open && (dma_tready || srch_tready))
      fail("a stream ready is high with no start accepted since the last core reset");
    if (mbist_mode_seen && cycle > mbist_mode_cycle + 2 && (dma_tready || srch_tready))
      fail("a stream ready is high in bist mode");

    // Register port
    if (last_reg_edge_number >= 1 && (csr_awready || csr_wready || csr_arready))
      fail($sformatf("a register port ready is high after edge E%0d of the register reset", last_reg_edge_number));
    if (last_reg_edge_number >= 3 && (csr_bvalid || csr_rvalid || irq))
      fail($sformatf("csr_bvalid, csr_rvalid or irq is high after edge E%0d of the register reset",
                     last_reg_edge_number));
    if (csr_outputs !== csr_outputs_previous && !phase_previous)
      fail("a register port output changed at a clk edge that is not a reg_clk edge");
    csr_outputs_previous = csr_outputs;

    // Register clock phase
    if (both_previous) begin
      if (!reg_clk_phase)
        fail("reg_clk_phase low in a cycle after both resets were asserted");
    end else if (reg_clk_phase == phase_previous) begin
      fail("reg_clk_phase did not alternate");
    end

    // BIST
    if (core_rst && cycle > core_assert_cycle && (mbist_done || mbist_fail))
      fail("mbist_done or mbist_fail high during the core reset");
    if (!bist_ran && (mbist_done || mbist_fail))
      fail("mbist_done or mbist_fail high with no BIST run since the core reset");
    if (mbist_mode_seen && !core_rst && mbist_fail && bist_expect_mask == 0)
      fail("mbist_fail high with no fault injected");
    if (bist_done_seen && !core_rst && !mbist_done)
      fail("mbist_done fell without a core reset");
    if (bist_done_seen && !core_rst && mbist_fail != (bist_expect_mask != 0))
      fail("mbist_fail does not match the injected fault after mbist_done");

    // The interrupt model is at its reset values from E3, and irq is checked
    // against it again from the first reg_clk edge after the release.
    if (!reg_rst && last_reg_edge_number == 0)
      irq_model_held = 1'b0;
    if (!irq_model_held && !irq_write_open())
      check_irq();
  endfunction

  // A write to CTRL, IRQ_STATUS or IRQ_ENABLE whose address and data are held
  // may move irq at the edge where its response rises, which the master sees
  // only at its next sample, so the irq check waits for that sample.
  function automatic bit irq_write_open();
    int slot = b_next % 256;
    if (b_next >= aw_next || b_next >= w_next || b_risen)
      return 1'b0;
    return write_addr[slot][11:2] == ADDR_CTRL[11:2] || write_addr[slot][11:2] == ADDR_IRQ_STATUS[11:2]
        || write_addr[slot][11:2] == ADDR_IRQ_ENABLE[11:2];
  endfunction

  // THE CYCLE
  function automatic void take_requests();
    if (core_reset_request >= 0) begin
      core_reset_at = cycle + core_reset_request;
      core_reset_request = -1;
    end
    if (reg_reset_request >= 0) begin
      reg_reset_at = cycle + reg_reset_request;
      reg_reset_request = -1;
    end
    if (dma_release_request >= 0) begin
      dma_release_at = cycle + dma_release_request;
      dma_release_request = -1;
    end
    if (cycle == dma_release_at)
      dma_stop_at++;
    if (result_release_request) begin
      result_stop_at = NO_STOP;
      result_release_request = 1'b0;
    end
    if (cycle == core_reset_at)
      core_hold = core_reset_length;
    if (cycle == reg_reset_at)
      reg_hold = reg_reset_length;
    if (reg_rst_n && reg_hold > 0)
      reg_fall_cycle = cycle + 1;
    if (!core_rst_n && core_hold == 0)
      core_pin_release_cycle = cycle;
    core_rst_n = (core_hold == 0);
    reg_rst_n = (reg_hold == 0);
    if (core_hold > 0)
      core_hold--;
    if (reg_hold > 0)
      reg_hold--;
    mbist_mode = mbist_request;
  endfunction

  function automatic void track_resets();
    bit both = core_rst && reg_rst;
    if (phase_previous) begin
      last_reg_edge = cycle;
      last_reg_edge_number = coming_edge_number;
    end
    both_reset_cycles = both ? both_reset_cycles + 1 : 0;
    if (core_rst && !core_rst_seen) begin
      core_assert_cycle = cycle;
      for (int b = 0; b < 5; b++)
        if (event_cycle[b] + EVENT_LATENCY >= cycle)
          event_cut[b] = 1'b1;
      for (int b = KERNEL_CLIP; b <= RESULT_CLIP; b++)
        if (clip_certain_at[b] >= cycle)
          clip_certain_at[b] = NEVER;
      foreach (span_by[i])
        if (span_by[i] > cycle + CLIP_DROP)
          span_by[i] = cycle + CLIP_DROP;
      clear_clip_progress();
      stream_open = 1'b0;
      list_running = 1'b0;
      list_stop_cycle = cycle;
      targets_completed = 0;
      result_beats.delete();
      result_waiting = 1'b0;
      bist_done_seen = 1'b0;
      bist_done_cycle = NEVER;
      bist_ran = 1'b0;
    end
    if (!core_rst && core_rst_seen)
      core_release_cycle = cycle;

    // The sequencer drops a done event or clip that it has not handed over
    // once it sees the register reset, so none of them is certain any more.
    if (reg_rst && !reg_rst_seen) begin
      for (int b = 0; b < 5; b++)
        if (event_cycle[b] + EVENT_LATENCY >= cycle)
          event_cut[b] = 1'b1;
      for (int b = KERNEL_CLIP; b <= RESULT_CLIP; b++)
        if (clip_certain_at[b] >= cycle)
          clip_certain_at[b] = NEVER;
    end
    if (!reg_rst && reg_rst_seen) begin
      reg_release_cycle = cycle;
      epoch_possible = cycle - 2;
      epoch_certain = cycle + 2;
    end
    core_rst_seen = core_rst;
    reg_rst_seen = reg_rst;
    if (mbist_mode && !mbist_mode_seen)
      mbist_mode_cycle = cycle;
    mbist_mode_seen = mbist_mode;
    if (mbist_mode)
      bist_ran = 1'b1;
    // Checks start once both resets have been held for five cycles. By then every
    // clk flop has seen its reset and, at the full reg_clk rate from E1 at F + 3
    // at the latest, the register logic has taken it at E3, even from a random
    // or all-ones start. The edges of the register reset count on from E3.
    if (!armed && both_reset_cycles >= 5) begin
      armed = 1'b1;
      reset_registers();
      reset_irq_model(cycle);
      epoch_possible = -NEVER;
      epoch_certain = -NEVER;
      coming_edge_number = 3;
      last_reg_edge_number = 3;
      irq_model_held = 1'b1;
      csr_outputs_previous = {csr_bvalid, csr_bresp, csr_rvalid, csr_rresp, csr_rdata, irq, csr_awready,
                              csr_wready, csr_arready};
      phase_previous = reg_clk_phase;
      both_previous = 1'b1;
    end
    if (armed && mbist_done && !bist_done_seen && !core_rst) begin
      bist_done_seen = 1'b1;
      bist_done_cycle = cycle;
    end
  endfunction

  always @(negedge clk) begin
    take_requests();
    track_resets();
    if (armed) begin
      step_dma();
      step_search();
      step_results();
      step_master();
      check_ports();
      if (irq != irq_seen)
        -> irq_change;
      irq_seen = irq;
    end
    both_previous = core_rst && reg_rst;
    phase_previous = reg_clk_phase;
    -> tick;
  end

  // REGISTER ACCESS
  function automatic int write_post(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                                    int aw_delay = 0, int w_delay = 0);
    int ticket = writes_issued;
    int slot = ticket % 256;
    write_addr[slot] = addr;
    write_data[slot] = data;
    write_strb[slot] = strb;
    write_aw_delay[slot] = aw_delay;
    write_w_delay[slot] = w_delay;
    write_aw_cycle[slot] = NEVER;
    write_w_cycle[slot] = NEVER;
    write_rise_cycle[slot] = NEVER;
    write_dropped[slot] = 1'b0;
    writes_issued++;
    return ticket;
  endfunction

  function automatic int read_post(logic [11:0] addr, int delay = 0);
    int ticket = reads_issued;
    int slot = ticket % 256;
    read_addr[slot] = addr;
    read_delay[slot] = delay;
    read_rise_cycle[slot] = NEVER;
    read_dropped[slot] = 1'b0;
    reads_issued++;
    return ticket;
  endfunction

  task automatic write_wait(int ticket);
    while (b_next <= ticket)
      @(master_step);
  endtask

  task automatic read_wait(int ticket);
    while (r_next <= ticket)
      @(master_step);
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                           int aw_delay = 0, int w_delay = 0);
    write_wait(write_post(addr, data, strb, aw_delay, w_delay));
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data, output bit dropped);
    int ticket = read_post(addr);
    read_wait(ticket);
    data = read_data[ticket % 256];
    dropped = read_dropped[ticket % 256];
  endtask

  task automatic check_register(logic [11:0] addr);
    logic [31:0] value;
    bit dropped;
    read_reg(addr, value, dropped);
    if (dropped)
      fail($sformatf("read of 0x%03h dropped with no register reset", addr));
  endtask

  task automatic check_all_registers();
    for (int a = 0; a <= 13; a++)
      check_register(12'(4 * a));
  endtask

  task automatic read_value(logic [11:0] addr, output logic [31:0] value);
    bit dropped;
    read_reg(addr, value, dropped);
    if (dropped)
      fail($sformatf("read of 0x%03h dropped with no register reset", addr));
  endtask

  // WAITING
  task automatic wait_cycles(int count);
    if (count > 2) begin
      #(real'(count - 1) * clock_ns - clock_ns / 4.0);
      @(posedge clk);
    end else begin
      repeat (count) @(posedge clk);
    end
  endtask

  // A stream takes at most one beat a cycle, so while more than three beats
  // are missing the wait can skip cycles without passing the one in which the
  // last beat arrives. Closer than that it returns after every cycle's checks.
  task automatic wait_beats(int missing);
    if (missing > 3)
      wait_cycles((missing > 256) ? 256 : missing - 1);
    else
      @(tick);
  endtask

  // Waits until the list has ended and every result beat has arrived.
  task automatic wait_for_list(int limit, string what);
    longint deadline = cycle + limit;
    while ((list_running || result_beats.size() != 0) && cycle < deadline)
      wait_cycles(256);
    if (list_running || result_beats.size() != 0)
      fail($sformatf("%s: list not finished in %0d cycles, %0d result beats missing", what, limit,
                     result_beats.size()));
  endtask

  task automatic check_irq_matches();
    logic [31:0] status;
    logic [31:0] enable;
    wait_cycles(EVENT_LATENCY + IRQ_LAG);
    read_value(ADDR_IRQ_STATUS, status);
    read_value(ADDR_IRQ_ENABLE, enable);
    wait_cycles(IRQ_LAG);
    if (irq_seen != |(status[6:0] & enable[6:0]))
      fail("irq does not equal IRQ_STATUS AND IRQ_ENABLE");
  endtask

  // Ends the list under test. With +done_reset=D the last result beat is held
  // and released with a core reset whose pin falls D cycles later, so that the
  // reset meets the done hand-over of the last target. The interrupt handler is
  // stopped first, so it counts every target but the last. A start afterwards
  // must still be taken.
  int done_reset = -2;
  bit list_cut = 1'b0;
  bit traffic_on = 1'b0;                  // background register accesses of the back-pressure test
  bit traffic_busy = 1'b0;

  task automatic end_list(int limit, string what);
    longint deadline = cycle + limit;
    int final_beat = result_target_beats * list_count - 1;
    bit handler = isr_enable;
    int checked;
    list_cut = 1'b0;
    if (done_reset < -1) begin
      wait_for_list(limit, what);
      return;
    end
    result_stop_at = final_beat;
    while (!(result_position == final_beat && result_waiting) && cycle < deadline)
      wait_cycles((result_position + 4 < final_beat) ? 256 : 1);
    if (!(result_position == final_beat && result_waiting)) begin
      fail($sformatf("%s: last result beat not offered in %0d cycles", what, limit));
      return;
    end
    isr_enable = 1'b0;
    traffic_on = 1'b0;
    core_reset_length = 8;
    core_reset_request = done_reset + 1;
    result_release_request = 1'b1;
    while (!core_rst)
      @(tick);
    while (core_rst)
      @(tick);
    list_cut = 1'b1;
    while (traffic_busy)
      @(tick);
    $display("done hand-over of the last target: core reset %0d cycles after its last result beat", done_reset);
    check_irq_matches();
    check_register(ADDR_STATUS);
    write_reg(ADDR_IRQ_STATUS, 32'h1F);
    write_config();
    checked = first_beats_checked;
    reload_list();
    start_list();
    deadline = cycle + 400;
    while (template_count[0] == 0 && cycle < deadline)
      wait_cycles(8);
    if (template_count[0] == 0)
      fail("no template beat taken after a start that followed the reset");
    core_reset(8);
    reload_list();
    first_beats_checked = checked;
    isr_enable = handler;
  endtask

  // INTERRUPT SERVICE
  bit isr_enable = 1'b0;
  int isr_target_done = 0;
  int isr_list_done = 0;
  int isr_errors_seen = 0;
  bit isr_busy = 1'b0;

  initial begin
    logic [31:0] status;
    logic [31:0] progress;
    logic [1:0] clips;
    bit dropped;
    forever begin
      while (!(isr_enable && irq_seen))
        @(irq_change);
      isr_busy = 1'b1;
      read_reg(ADDR_IRQ_STATUS, status, dropped);
      if (!dropped) begin
        isr_list_done += int'(status[LIST_DONE]);
        isr_target_done += int'(status[TARGET_DONE]);
        isr_errors_seen += int'(status[DMA_LAST_ERR]) + int'(status[SRCH_LAST_ERR]) + int'(status[START_ERR]);
        if (status[LIST_DONE] && !status[TARGET_DONE])
          fail("LIST_DONE set without TARGET_DONE");
        if (status[TARGET_DONE])
          read_reg(ADDR_STATUS, progress, dropped);
        clips = status[RESULT_CLIP:KERNEL_CLIP] & enable_now[RESULT_CLIP:KERNEL_CLIP];
        if (status[4:0] != 0 || clips != 0)
          write_reg(ADDR_IRQ_STATUS, {25'd0, clips, status[4:0]});
      end
      wait_cycles(IRQ_LAG + 4);
      isr_busy = 1'b0;
    end
  end

  // LISTS
  function automatic void list_begin(int count, logic [31:0] anchors_value, logic [31:0] count_value,
                                     logic [31:0] slot0, logic [31:0] slot1, logic [31:0] kg_scale,
                                     logic [31:0] cls_scale, logic [31:0] box_scale);
    logic [2:0] anchors_field = anchors_value[2:0];
    int anchors = (anchors_field == 0) ? 1 : (anchors_field > 5) ? 5 : int'(anchors_field);
    list_count = count;
    list_kernels = 6 * anchors;
    list_anchors_value = anchors;
    list_count_value = (count_value[3:0] == 0) ? 1 : (count_value[3:0] > 12) ? 12 : {28'd0, count_value[3:0]};
    list_slot0 = slot0;
    list_slot1 = slot1 & 32'h0000_FFFF;
    list_kg_scale = kg_scale & 32'h000F_FFFF;
    list_cls_scale = cls_scale & 32'h000F_FFFF;
    list_box_scale = box_scale & 32'h000F_FFFF;
    dma_target_beats = TEMPLATE_BEATS + 2304 * list_kernels;
    result_target_beats = 95 * list_kernels;
    dma_beats.delete();
    dma_flags.delete();
    search_beats.delete();
    search_flags.delete();
    result_beats.delete();
    list_results.delete();
    dma_group_clip.delete();
    result_clip_beat.delete();
    result_clip_walk.delete();
    for (int i = 0; i < MAX_TARGETS; i++) begin
      target_kernel_clips[i] = 0;
      target_result_clips[i] = 0;
      target_clip_beats[i] = 0;
    end
    clear_clip_progress();
    result_position = 0;
    first_beats_checked = 0;
    if (int'(list_count_value) != count)
      fail("bench: LIST_COUNT does not match the number of targets");
  endfunction

  function automatic void list_add_target(int index, int unsigned seed_template, int unsigned seed_weights,
                                          int unsigned seed_search);
    logic [63:0] slots = {list_slot1, list_slot0};
    logic [3:0] slot = slots[4 * index +: 4];
    int weight_beats = 2304 * list_kernels;
    fill_template(seed_template);
    fill_weights(seed_weights, list_kernels);
    fill_search(seed_search);
    generate_kernels(list_kernels, list_kg_scale);
    correlate(list_kernels, list_cls_scale, list_box_scale);
    target_kernel_clips[index] = kernel_clip_count;
    target_result_clips[index] = result_clip_count;
    for (int b = 0; b < TEMPLATE_BEATS; b++) begin
      logic [127:0] beat;
      for (int i = 0; i < 16; i++)
        beat[8 * i +: 8] = template_data[16 * b + i][7:0];
      dma_beats.push_back(beat);
      dma_flags.push_back(b == TEMPLATE_BEATS - 1);
      dma_group_clip.push_back(1'b0);
    end

    // Last weight beat of each group of N channels, in stream order
    for (int b = 0; b < weight_beats; b++) begin
      bit clipped = 1'b0;
      if ((b + 1) % (36 * kg_channels) == 0) begin
        int group = 64 * list_kernels / kg_channels - 1 - b / (36 * kg_channels);
        for (int n = 0; n < kg_channels; n++)
          clipped |= channel_clipped[group * kg_channels + n];
      end
      dma_group_clip.push_back(clipped);
    end

    // Weight packet in stream order
    begin
      int unsigned step_offset [9] = '{0, 1, 2, 5, 4, 3, 6, 7, 8};
      logic [127:0] beat = '0;
      int p = 64 * list_kernels / kg_channels - 1;
      int c = 0;
      int step = 0;
      int n = 0;
      for (int b = 0; b < 16 * weight_beats; b++) begin
        int unsigned index = FILTER_BYTES * (p * kg_channels + n) + 9 * c + step_offset[step];
        beat[8 * b[3:0] +: 8] = weight_data[index][7:0];
        if (b[3:0] == 4'hF) begin
          dma_beats.push_back(beat);
          dma_flags.push_back(b == 16 * weight_beats - 1);
        end
        n++;
        if (n == kg_channels) begin
          n = 0;
          step++;
          if (step == 9) begin
            step = 0;
            c++;
            if (c == CHANNELS) begin
              c = 0;
              p--;
            end
          end
        end
      end
    end

    for (int b = 0; b < SEARCH_BEATS; b++) begin
      logic [127:0] beat;
      for (int i = 0; i < 16; i++)
        beat[8 * i +: 8] = search_data[16 * b + i][7:0];
      search_beats.push_back(beat);
      search_flags.push_back(b == SEARCH_BEATS - 1);
    end
    for (int b = 0; b < result_target_beats; b++) begin
      int line = b / 5;
      int y = line / list_kernels;
      int k = line % list_kernels;
      int walk = -1;
      result_beats.push_back({slot, result_beat(b, list_kernels)});
      list_results.push_back({slot, result_beat(b, list_kernels)});
      for (int e = 3; e >= 0; e--) begin
        int x = 4 * (b % 5) + e;
        if (x < OUTPUT_SIZE && result_clipped[OUTPUTS * k + OUTPUT_SIZE * y + x])
          walk = OUTPUT_SIZE * line + x;
      end
      result_clip_beat.push_back(walk >= 0);
      result_clip_walk.push_back(walk);
      if (walk >= 0) begin
        if (target_clip_beats[index] == 0) begin
          target_first_clip_walk[index] = walk;
          target_first_clip_beat[index] = b;
        end
        target_clip_beats[index]++;
      end
    end
    clip_beats_left[index] = target_clip_beats[index];
  endfunction

  function automatic int unsigned nonzero_seed();
    int unsigned seed = random_word();
    return (seed == 0) ? 32'h1 : seed;
  endfunction

  task automatic hold_sources();
    dma_enable = 1'b0;
    search_enable = 1'b0;
    wait_cycles(2);
  endtask

  task automatic release_sources();
    dma_stop_at = NO_STOP;
    search_stop_at = NO_STOP;
    result_stop_at = NO_STOP;
    dma_reload = 1'b1;
    search_reload = 1'b1;
    wait_cycles(2);
    dma_enable = 1'b1;
    search_enable = 1'b1;
  endtask

  task automatic write_config();
    write_reg(ADDR_ANCHORS, list_anchors_value);
    write_reg(ADDR_LIST_COUNT, list_count_value);
    write_reg(ADDR_LIST_SLOT0, list_slot0);
    write_reg(ADDR_LIST_SLOT1, list_slot1);
    write_reg(ADDR_KG_SCALE, list_kg_scale);
    write_reg(ADDR_CLS_SCALE, list_cls_scale);
    write_reg(ADDR_BOX_SCALE, list_box_scale);
  endtask

  // A list of targets from the bench's generator, on the sources and in the registers.
  task automatic load_list(int count, int anchors, logic [31:0] slot0, logic [31:0] slot1,
                           logic [31:0] kg_scale, logic [31:0] cls_scale, logic [31:0] box_scale,
                           bit configure = 1'b1);
    hold_sources();
    list_begin(count, anchors, count, slot0, slot1, kg_scale, cls_scale, box_scale);
    for (int i = 0; i < count; i++)
      list_add_target(i, nonzero_seed(), nonzero_seed(), nonzero_seed());
    if (configure)
      write_config();
    release_sources();
  endtask

  // Puts the same list on the sources again, for a restart after a core reset.
  task automatic reload_list();
    hold_sources();
    result_beats = list_results;
    result_position = 0;
    first_beats_checked = 0;
    clear_clip_progress();
    release_sources();
  endtask

  task automatic start_list();
    write_wait(write_post(ADDR_CTRL, 32'h1));
    if (!list_running)
      fail("START was not taken");
  endtask

  // BRING-UP AND RESETS
  task automatic power_up(int length);
    logic [31:0] value;
    core_reset_length = length;
    reg_reset_length = length;
    core_reset_request = 0;
    reg_reset_request = 0;
    while (!armed)
      @(tick);
    while (core_rst || reg_rst)
      @(tick);
    wait_cycles(4);
    read_value(ADDR_CONFIG, value);
    kg_channels = int'(value[1:0]);
    if (kg_channels < 1 || kg_channels > 3) begin
      fail($sformatf("CONFIG reports N = %0d", kg_channels));
      kg_channels = 2;
    end
    check_register(ADDR_CONFIG);
  endtask

  task automatic core_reset(int length, int delay = 0);
    core_reset_length = length;
    core_reset_request = delay;
    while (!core_rst)
      @(tick);
    while (core_rst)
      @(tick);
  endtask

  task automatic reg_reset(int length, int delay = 0);
    reg_reset_length = length;
    reg_reset_request = delay;
    while (!reg_rst)
      @(tick);
    while (reg_rst)
      @(tick);
  endtask

  task automatic finish_run();
    wait_cycles(EVENT_LATENCY + IRQ_LAG + 8);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  task automatic expect_count(string what, int got, int expected);
    if (got != expected)
      fail($sformatf("%s: %0d, expected %0d", what, got, expected));
  endtask

  // TEST: SUSTAINED WORKLOAD
  // One full-size target with the streams never held back. The time from the
  // first template beat to the last result beat is the throughput figure, and
  // the result beats bound the correlation window for power.
  task automatic test_workload();
    longint target_cycles;
    power_up(10);
    write_reg(ADDR_IRQ_ENABLE, 32'h1F);
    isr_enable = 1'b1;
    load_list(1, 5, 32'h7654_321A, 32'h0000_BA98, 32'h0005_0258, 32'h0000_9C40, 32'h0001_2EE0);
    start_list();
    while (list_running) begin
      wait_cycles(100000);
      check_register(ADDR_STATUS);
    end
    wait_for_list(1700000, "workload");
    wait_cycles(EVENT_LATENCY + IRQ_LAG + 40);
    check_register(ADDR_STATUS);
    check_register(ADDR_IRQ_STATUS);
    expect_count("targets done seen by the interrupt handler", isr_target_done, 1);
    expect_count("lists done seen by the interrupt handler", isr_list_done, 1);
    expect_count("first result beats checked", first_beats_checked, 5);
    target_cycles = last_result_cycle - first_template_cycle;
    $display("FIGURE target_cycles %0d", target_cycles);
    $display("FIGURE corr_start_ns %0.1f", first_result_ns);
    $display("FIGURE corr_end_ns %0.1f", last_result_ns);
    if (target_cycles > TARGET_BOUND)
      fail($sformatf("target took %0d cycles, above the bound of %0d", target_cycles, TARGET_BOUND));
  endtask

  // TEST: A FULL LIST WITH THE INTERRUPT
  int irq_delay_min = NO_STOP;
  int irq_delay_max = 0;

  // Waits until every result beat of a target has been accepted, reading STATUS
  // on the way.
  task automatic wait_target(int index, int limit, output bit done);
    longint deadline = cycle + limit;
    int polls = 0;
    while (result_count[index] + 8 < result_target_beats && cycle < deadline) begin
      wait_cycles(256);
      polls++;
      if (polls % 64 == 0)
        check_register(ADDR_STATUS);
    end
    while (result_count[index] < result_target_beats && cycle < deadline)
      @(tick);
    done = result_count[index] == result_target_beats;
    if (!done)
      fail($sformatf("target %0d: %0d of %0d result beats in %0d cycles", index, result_count[index],
                     result_target_beats, limit));
  endtask

  task automatic wait_irq(bit level, longint deadline, string what);
    while (irq_seen != level && cycle < deadline)
      @(tick);
    if (irq_seen != level)
      fail($sformatf("%s: irq still %0d at cycle %0d", what, !level, deadline));
  endtask

  task automatic check_progress(int index, bit last, longint done_at);
    logic [31:0] progress;
    while (cycle <= done_at + EVENT_LATENCY)
      @(tick);
    read_value(ADDR_STATUS, progress);
    if (progress[23:16] != 8'(index + 1) || progress[0] != !last || (!last && progress[7:4] != 4'(index + 1)))
      fail($sformatf("STATUS 0x%08h after target %0d, expected TARGETS_DONE %0d, BUSY %0d and index %0d",
                     progress, index, index + 1, !last, last ? 0 : index + 1));
  endtask

  task automatic expect_irq_status(logic [4:0] expected, string what);
    logic [31:0] status;
    read_value(ADDR_IRQ_STATUS, status);
    if (status[4:0] != expected)
      fail($sformatf("%s: IRQ_STATUS 0x%02h, expected 0x%02h", what, status[4:0], expected));
  endtask

  task automatic clear_irq(logic [4:0] bits, bit stays, string what);
    write_reg(ADDR_IRQ_STATUS, {27'd0, bits});
    wait_cycles(IRQ_LAG + 2);
    if (irq_seen != stays)
      fail($sformatf("%s: irq %0d after IRQ_STATUS was written with 0x%02h", what, irq_seen, bits));
  endtask

  // Serves the done interrupt of a target as a handler would. For the last
  // target LIST_DONE is cleared alone first, so irq must stay high on TARGET_DONE.
  task automatic serve_target(int index, bit last);
    longint done_at = last_done_cycle;
    string what = $sformatf("target %0d done", index);
    wait_irq(1'b1, done_at + EVENT_LATENCY + IRQ_LAG + 1, what);
    if (irq_seen) begin
      int delay = int'(cycle - done_at);
      if (delay < irq_delay_min)
        irq_delay_min = delay;
      if (delay > irq_delay_max)
        irq_delay_max = delay;
    end
    expect_irq_status(last ? 5'b00011 : 5'b00010, what);
    check_progress(index, last, done_at);
    if (last) begin
      clear_irq(5'b00001, 1'b1, what);
      expect_irq_status(5'b00010, what);
    end
    clear_irq(5'b00010, 1'b0, what);
    expect_irq_status(5'b00000, what);
    write_reg(ADDR_IRQ_STATUS, 32'h60);
  endtask

  task automatic test_list();
    logic [63:0] slots;
    bit done;
    power_up(10);
    write_reg(ADDR_IRQ_ENABLE, 32'h1F);

    // Twelve targets, a different slot in every field
    load_list(MAX_TARGETS, 1, 32'hF16B_0E49, 32'h0000_27C3, 32'h0005_0258, 32'h0000_2EE0, 32'h0001_5DC0);
    write_reg(ADDR_LIST_SLOT1, 32'hA5A5_27C3);
    check_register(ADDR_LIST_SLOT1);
    slots = {list_slot1, list_slot0};
    start_list();

    // START and edits while the first target runs
    while (template_count[0] < TEMPLATE_BEATS)
      @(tick);
    begin
      int ticket = write_post(ADDR_CTRL, 32'h1);
      write_wait(ticket);
      wait_irq(1'b1, write_rise_cycle[ticket % 256] + EVENT_LATENCY + IRQ_LAG + 1, "START while busy");
    end
    expect_irq_status(5'b10000, "START while busy");
    clear_irq(5'b10000, 1'b0, "START while busy");
    write_reg(ADDR_ANCHORS, 32'h3);
    write_reg(ADDR_LIST_COUNT, 32'h1);
    write_reg(ADDR_LIST_SLOT0, 32'h0000_0093);
    write_reg(ADDR_LIST_SLOT1, 32'h0000_1234);
    write_reg(ADDR_KG_SCALE, 32'h0004_04B0);
    write_reg(ADDR_CLS_SCALE, 32'h0001_7530);
    write_reg(ADDR_BOX_SCALE, 32'h0000_1F40);
    for (int a = 6; a <= 12; a++)
      check_register(12'(4 * a));

    // Done interrupt of every target
    // TARGET_DONE is masked for targets 4 and 5, so their events merge into one
    // sticky bit that raises irq only when the enable returns.
    for (int i = 0; i < MAX_TARGETS; i++) begin
      if (i == 4)
        write_reg(ADDR_IRQ_ENABLE, 32'h1D);
      wait_target(i, 320000, done);
      if (!done)
        break;
      if (i == 4 || i == 5) begin
        longint done_at = last_done_cycle;
        wait_cycles(EVENT_LATENCY + IRQ_LAG + 8);
        if (irq_seen)
          fail($sformatf("irq high for target %0d with TARGET_DONE masked", i));
        expect_irq_status(5'b00010, "masked TARGET_DONE");
        if (i == 4) begin
          write_reg(ADDR_IRQ_STATUS, 32'h1D);
          expect_irq_status(5'b00010, "W1C of the other bits");
        end else begin
          check_progress(i, 1'b0, done_at);
          write_reg(ADDR_IRQ_ENABLE, 32'h1F);
          wait_irq(1'b1, cycle + IRQ_LAG + 2, "TARGET_DONE enabled while set");
          clear_irq(5'b00010, 1'b0, "TARGET_DONE enabled while set");
        end
      end else begin
        serve_target(i, i == MAX_TARGETS - 1);
      end
      $display("target %0d slot %0d: %0d result beats, last at cycle %0d", i, slots[4 * i +: 4], result_count[i],
               last_done_cycle);
    end
    wait_for_list(1000, "list of twelve targets");
    for (int i = 0; i < MAX_TARGETS; i++)
      expect_count($sformatf("result beats of target %0d", i), result_count[i], result_target_beats);
    expect_count("first result beats checked", first_beats_checked, 5 * MAX_TARGETS);
    check_register(ADDR_STATUS);
    $display("list of %0d targets: %0d cycles from START, irq %0d to %0d cycles after each last result beat",
             MAX_TARGETS, last_result_cycle - list_start_cycle, irq_delay_min, irq_delay_max);

    // Start right after the list, with the settings written while it ran
    load_list(1, 1, 32'h0000_0093, 32'h0000_1234, 32'h0004_04B0, 32'h0001_7530, 32'h0000_1F40, 1'b0);
    write_reg(ADDR_ANCHORS, 32'h1);
    start_list();
    while (template_count[0] == 0)
      @(tick);
    core_reset(8);
    wait_cycles(EVENT_LATENCY + 8);
    check_register(ADDR_STATUS);
    check_register(ADDR_IRQ_STATUS);
  endtask

  // TEST: BACK-PRESSURE ON EVERY STREAM AND ON B AND R
  task automatic register_traffic();
    logic [11:0] addresses [10] = '{ADDR_ID, ADDR_CONFIG, ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE,
                                    ADDR_LIST_SLOT1, ADDR_KG_SCALE, ADDR_BOX_SCALE, ADDR_MBIST_STATUS, 12'h044};
    while (traffic_on) begin
      int choice = random_range(0, 9);
      if (choice < 3) begin
        check_register(addresses[random_range(0, 9)]);
      end else if (choice < 6) begin
        int first = read_post(addresses[random_range(0, 9)]);
        void'(read_post(addresses[random_range(0, 9)]));
        read_wait(read_post(addresses[random_range(0, 9)]));
        if (read_dropped[first % 256])
          fail("read dropped with no register reset");
      end else if (choice < 9) begin
        int ticket = write_post(choice == 6 ? ADDR_LIST_SLOT1 : ADDR_CLS_SCALE, random_word(),
                                4'(random_range(0, 15)), random_range(0, 3), random_range(0, 3));
        int read_ticket = read_post(choice == 6 ? ADDR_LIST_SLOT1 : ADDR_CLS_SCALE, random_range(0, 3));
        write_wait(ticket);
        read_wait(read_ticket);
      end else begin
        write_reg(12'h03C, random_word());
      end
      wait_cycles(random_range(0, 40));
    end
    traffic_busy = 1'b0;
  endtask

  // The clip bits are enabled too, so that irq shows each clip bit set by its
  // bound while the streams are held back.
  task automatic test_backpressure();
    power_up(10);
    write_reg(ADDR_IRQ_ENABLE, 32'h7F);
    isr_enable = 1'b1;
    dma_gap_percent = 40;
    search_gap_percent = 40;
    ready_percent = 60;
    stall_per_million = 80;
    stall_max = 8000;
    bready_percent = 50;
    rready_percent = 50;
    load_list(2, 1, 32'h0000_0049, 32'h0000_0000, 32'h0005_0258, 32'h0000_2EE0, 32'h0001_5DC0);
    start_list();
    traffic_on = 1'b1;
    traffic_busy = 1'b1;
    fork
      register_traffic();
    join_none
    end_list(850000, "back-pressure list");
    traffic_on = 1'b0;
    wait_cycles(EVENT_LATENCY + IRQ_LAG + 200);
    expect_count("targets done seen by the interrupt handler", isr_target_done, 2 - list_cut);
    expect_count("lists done seen by the interrupt handler", isr_list_done, 1 - list_cut);
    expect_count("first result beats checked", first_beats_checked, 10);
  endtask

  // TEST: REGISTERS
  task automatic test_registers();
    logic [11:0] unlisted [5] = '{12'h038, 12'h03C, 12'h100, 12'h7FC, 12'hFFC};
    int pairs_equal = 0;
    int below = -1000;
    int above = 1000;
    bit seen_set = 1'b0;
    bit seen_clear = 1'b0;
    logic [31:0] value;
    power_up(10);

    // Reset values and decoding
    check_all_registers();
    foreach (unlisted[i])
      check_register(unlisted[i]);
    check_register(12'h001);
    check_register(12'h01B);
    check_register(12'h026);

    // Access types
    for (int a = 0; a <= 13; a++) begin
      if (a == 2)
        continue;
      write_reg(12'(4 * a), 32'hFFFF_FFFF);
      check_register(12'(4 * a));
    end
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
    write_reg(ADDR_CTRL, 32'hFFFF_FFFE);
    check_register(ADDR_CTRL);
    check_register(ADDR_STATUS);
    for (int a = 0; a <= 13; a++) begin
      if (a == 2)
        continue;
      write_reg(12'(4 * a), 32'h0);
      check_register(12'(4 * a));
    end

    // Clamps
    foreach (unlisted[i])
      write_reg(unlisted[i], 32'hFFFF_FFFF);
    for (int v = 0; v <= 9; v++) begin
      write_reg(ADDR_ANCHORS, v);
      check_register(ADDR_ANCHORS);
    end
    for (int v = 0; v <= 17; v++) begin
      write_reg(ADDR_LIST_COUNT, v);
      check_register(ADDR_LIST_COUNT);
    end
    write_reg(ADDR_ANCHORS, 32'h0000_0103);
    check_register(ADDR_ANCHORS);

    // Byte strobes
    write_reg(ADDR_LIST_SLOT0, 32'h7654_3210);
    write_reg(ADDR_LIST_SLOT0, 32'hAABB_CCDD, 4'b0101);
    check_register(ADDR_LIST_SLOT0);
    write_reg(ADDR_LIST_SLOT0, 32'h1122_3344, 4'b1010);
    check_register(ADDR_LIST_SLOT0);
    write_reg(ADDR_LIST_SLOT0, 32'h0, 4'b0000);
    check_register(ADDR_LIST_SLOT0);
    write_reg(ADDR_KG_SCALE, 32'h00FF_FFFF, 4'b0100);
    check_register(ADDR_KG_SCALE);
    write_reg(ADDR_CLS_SCALE, 32'h0000_1234, 4'b0011);
    check_register(ADDR_CLS_SCALE);
    write_reg(ADDR_ANCHORS, 32'h0000_0000, 4'b1110);
    check_register(ADDR_ANCHORS);
    write_reg(ADDR_LIST_COUNT, 32'h0000_0000, 4'b0000);
    check_register(ADDR_LIST_COUNT);
    write_reg(ADDR_LIST_SLOT1, 32'hFFFF_FFFF, 4'b1100);
    check_register(ADDR_LIST_SLOT1);
    write_reg(ADDR_IRQ_ENABLE, 32'h0000_001F, 4'b1110);
    check_register(ADDR_IRQ_ENABLE);
    check_all_registers();

    // Address and data in either order
    for (int k = 0; k < 7; k++) begin
      int aw_delay = (k < 4) ? 0 : k - 3;
      int w_delay = (k < 4) ? k : 0;
      write_reg(ADDR_LIST_SLOT1, 32'(16'h1000 * k + 16'h0101), 4'hF, aw_delay, w_delay);
      check_register(ADDR_LIST_SLOT1);
    end

    // Address held off by an open response
    bready_percent = 0;
    begin
      int first = write_post(ADDR_KG_SCALE, 32'h0003_0100);
      int second = write_post(ADDR_BOX_SCALE, 32'h0002_0200);
      wait_cycles(40);
      if (aw_next > second)
        fail("second write address accepted while the first response was held");
      bready_percent = 100;
      write_wait(second);
    end
    check_register(ADDR_KG_SCALE);
    check_register(ADDR_BOX_SCALE);

    // Read and write meeting on one register
    for (int k = 0; k < 16; k++) begin
      int write_ticket = write_post(ADDR_ANCHORS, 32'(1 + k % 5), 4'hF, 0, k % 4);
      int read_ticket = read_post(ADDR_ANCHORS, k / 4);
      write_wait(write_ticket);
      read_wait(read_ticket);
      if (read_rise_cycle[read_ticket % 256] == write_rise_cycle[write_ticket % 256])
        pairs_equal++;
    end
    if (pairs_equal == 0)
      fail("no read and write of one register completed in the same cycle");

    // START while a list runs
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
    load_list(1, 1, 32'h0000_0007, 32'h0000_0000, 32'h0005_0258, 32'h0000_2EE0, 32'h0001_5DC0);
    dma_stop_at = 8;
    start_list();
    write_reg(ADDR_CTRL, 32'h1);
    write_reg(ADDR_ANCHORS, 32'h4);
    write_reg(ADDR_KG_SCALE, 32'h0000_1111);
    check_register(ADDR_ANCHORS);
    check_register(ADDR_KG_SCALE);
    wait_cycles(EVENT_LATENCY + 4);
    check_register(ADDR_IRQ_STATUS);
    check_register(ADDR_STATUS);

    // Enable and W1C
    write_reg(ADDR_IRQ_ENABLE, 32'h10);
    wait_cycles(IRQ_LAG + 4);
    write_reg(ADDR_IRQ_ENABLE, 32'h0F);
    wait_cycles(IRQ_LAG + 4);
    write_reg(ADDR_IRQ_ENABLE, 32'h1F);
    write_reg(ADDR_IRQ_STATUS, 32'h0);
    check_register(ADDR_IRQ_STATUS);
    write_reg(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 4'b1110);
    check_register(ADDR_IRQ_STATUS);
    write_reg(ADDR_IRQ_STATUS, 32'h0000_000F);
    check_register(ADDR_IRQ_STATUS);
    write_reg(ADDR_IRQ_STATUS, 32'h0000_0010);
    wait_cycles(IRQ_LAG + 4);
    check_register(ADDR_IRQ_STATUS);

    // W1C against the hardware setting DMA_LAST_ERR, swept over the cycles
    // around the set. A clear before or in the cycle of the set leaves the bit
    // set, and a later clear removes it.
    write_reg(ADDR_IRQ_ENABLE, 32'h04);
    while (dma_position != 8)
      @(tick);
    for (int d = -16; d <= 8; d++) begin
      int position = dma_stop_at;
      int ticket;
      longint accepted;
      dma_flags[position] = 1'b1;
      if (d < 0) begin
        dma_release_request = 0;
        wait_cycles(-d);
        ticket = write_post(ADDR_IRQ_STATUS, 32'h04);
      end else begin
        ticket = write_post(ADDR_IRQ_STATUS, 32'h04);
        dma_release_request = d;
      end
      write_wait(ticket);
      while (dma_position <= position)
        @(tick);
      accepted = dma_last_accept;
      wait_cycles(EVENT_LATENCY + 8);
      read_value(ADDR_IRQ_STATUS, value);
      if (value[DMA_LAST_ERR]) begin
        seen_set = 1'b1;
        if (write_rise_cycle[ticket % 256] - accepted > below)
          below = int'(write_rise_cycle[ticket % 256] - accepted);
        write_reg(ADDR_IRQ_STATUS, 32'h04);
      end else begin
        seen_clear = 1'b1;
        if (write_rise_cycle[ticket % 256] - accepted < above)
          above = int'(write_rise_cycle[ticket % 256] - accepted);
      end
      wait_cycles(IRQ_LAG + 4);
    end
    if (!seen_set || !seen_clear)
      fail("the W1C sweep did not reach the cycle in which DMA_LAST_ERR is set");
    if (below >= above)
      fail($sformatf("a W1C %0d cycles after the event kept DMA_LAST_ERR, one %0d cycles after cleared it",
                     below, above));
    $display("W1C sweep: clears up to %0d cycles after the beat keep the bit, from %0d cycles remove it",
             below, above);

    // Abandon the list
    dma_stop_at = NO_STOP;
    core_reset(10);
    wait_cycles(EVENT_LATENCY + 8);
    check_register(ADDR_STATUS);
    check_all_registers();
    test_kernel_clip();
  endtask

  // KERNEL_CLIP AGAINST W1C, ENABLE AND THE RESETS
  // The target clips one kernel byte, in the group that is written first, so
  // the bit is set once and at the same cycle after every core reset and start.
  // It has two anchors, so that the byte lies in kernel 11, on output channel
  // 766, whose number has bit 9 set.
  longint clip_set_after = 0;             // from the START handshake to the set
  longint read_lag = 0;                   // from a change of IRQ_STATUS to the first read response that shows it
  longint write_lead = 0;                 // from posting a write to its response

  task automatic wait_until(longint when);
    while (cycle < when)
      @(tick);
  endtask

  task automatic restart_clip_target(output longint held);
    int ticket;
    int slot;
    core_reset(8);
    write_reg(ADDR_IRQ_STATUS, 32'h20);
    reload_list();
    ticket = write_post(ADDR_CTRL, 32'h1);
    slot = ticket % 256;
    write_wait(ticket);
    held = (write_aw_cycle[slot] > write_w_cycle[slot]) ? write_aw_cycle[slot] : write_w_cycle[slot];
    if (!list_running)
      fail("START was not taken");
  endtask

  // Reads IRQ_STATUS once a reg_clk cycle until KERNEL_CLIP reads `wanted`,
  // and gives the response edge of that read.
  task automatic poll_kernel_clip(bit wanted, longint deadline, output longint first);
    int pending [$];
    longint previous = -NEVER;
    first = NEVER;
    for (int k = 0; k < 6; k++)
      pending.push_back(read_post(ADDR_IRQ_STATUS));
    while (pending.size() > 0) begin
      int ticket = pending.pop_front();
      read_wait(ticket);
      if (first == NEVER) begin
        if (read_data[ticket % 256][KERNEL_CLIP] == wanted) begin
          first = read_rise_cycle[ticket % 256];
        end else begin
          previous = read_rise_cycle[ticket % 256];
          if (cycle < deadline)
            pending.push_back(read_post(ADDR_IRQ_STATUS));
        end
      end
    end
    if (first == NEVER)
      fail($sformatf("KERNEL_CLIP did not read %0d by cycle %0d", wanted, deadline));
    else if (first != previous + 2)
      fail("bench: IRQ_STATUS reads were not one a reg_clk cycle");
  endtask

  task automatic expect_kernel_clip(bit expected, string what);
    logic [31:0] status;
    read_value(ADDR_IRQ_STATUS, status);
    if (status[KERNEL_CLIP] != expected)
      fail($sformatf("%s: KERNEL_CLIP reads %0d, expected %0d", what, status[KERNEL_CLIP], expected));
  endtask

  task automatic test_kernel_clip();
    longint held;
    longint first;
    int ticket;
    bit [2:0] swept = '0;
    hold_sources();
    list_begin(1, 2, 1, 32'h0000_000C, 32'h0, 32'h0008_1062, 32'h0000_2EE0, 32'h0001_5DC0);
    list_add_target(0, 32'hF1DC_1699, 32'hBD22_73C3, 32'h0BAD_5EED);
    write_config();
    release_sources();
    foreach (dma_group_clip[b])
      if (dma_group_clip[b] != (b == TEMPLATE_BEATS + 36 * kg_channels - 1))
        fail($sformatf("bench: the clip target's kernel groups clip at beat %0d", b));
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
    write_reg(ADDR_IRQ_STATUS, 32'h7F);

    // Set cycle
    // The read lag comes from a W1C, whose cycle the bench knows, read the same way.
    restart_clip_target(held);
    poll_kernel_clip(1'b1, held + 4000, first);
    if (first == NEVER)
      return;
    wait_cycles(5);
    begin
      longint posted = cycle;
      longint cleared;
      ticket = write_post(ADDR_IRQ_STATUS, 32'h20);
      poll_kernel_clip(1'b0, cycle + 200, cleared);
      write_wait(ticket);
      write_lead = write_rise_cycle[ticket % 256] - posted;
      read_lag = cleared - write_rise_cycle[ticket % 256];
    end
    clip_set_after = first - read_lag - held;
    $display("KERNEL_CLIP set %0d cycles after the START handshake, reads show it %0d cycles later",
             clip_set_after, read_lag);

    // W1C around the set
    // A clear before or in the cycle of the set leaves the bit set, a later one
    // removes it, and no other clip follows.
    for (int d = -4; d <= 4; d += 2) begin
      longint rise;
      restart_clip_target(held);
      wait_until(held + clip_set_after + d - write_lead);
      ticket = write_post(ADDR_IRQ_STATUS, 32'h20);
      write_wait(ticket);
      rise = write_rise_cycle[ticket % 256] - held - clip_set_after;
      wait_until(held + clip_set_after + EVENT_LATENCY);
      expect_kernel_clip(rise <= 0, $sformatf("W1C %0d cycles from the set", rise));
      if (rise >= -2 && rise <= 2)
        swept[(rise + 2) / 2] = 1'b1;

      // Enables, and a core reset with the bit set and enabled
      if (rise == 0) begin
        write_reg(ADDR_IRQ_ENABLE, 32'h5F);
        wait_cycles(IRQ_LAG + 2);
        if (irq_seen)
          fail("irq high with KERNEL_CLIP set and not enabled");
        write_reg(ADDR_IRQ_ENABLE, 32'h20);
        wait_irq(1'b1, cycle + IRQ_LAG + 2, "KERNEL_CLIP set and enabled");
        core_reset(8);
        if (!irq_seen)
          fail("irq low after a core reset with KERNEL_CLIP set and enabled");
        expect_kernel_clip(1'b1, "after a core reset");
        write_reg(ADDR_IRQ_STATUS, 32'h20);
        wait_cycles(IRQ_LAG + 2);
        if (irq_seen)
          fail("irq high after KERNEL_CLIP was cleared");
        write_reg(ADDR_IRQ_ENABLE, 32'h0);
      end
    end
    if (swept != 3'b111)
      fail("bench: the W1C sweep missed a cycle next to the KERNEL_CLIP set");

    // Register reset ending just after the set, and one ending early enough
    // that the clip comes from the second clk edge after the release
    for (int k = 0; k < 2; k++) begin
      longint release_at;
      restart_clip_target(held);
      release_at = held + clip_set_after + ((k == 0) ? 2 : -EVENT_LATENCY - 2);
      wait_until(release_at - 10);
      reg_reset_length = 8;
      reg_reset_request = 0;
      while (!reg_rst)
        @(tick);
      while (reg_rst)
        @(tick);
      if (reg_fall_cycle + 8 != release_at)
        fail($sformatf("bench: register reset released at %0d, planned %0d", reg_fall_cycle + 8, release_at));
      wait_until(held + clip_set_after + EVENT_LATENCY + 8);
      expect_kernel_clip(k == 1, $sformatf("register reset released %0d cycles from the set",
                                           release_at - held - clip_set_after));
      write_config();
    end
    core_reset(8);
    write_reg(ADDR_IRQ_STATUS, 32'h7F);
    check_all_registers();
  endtask

  // TEST: CORE RESET ALONE IN MID-TRAFFIC
  task automatic test_reset_core();
    int length = random_range(8, 40);
    power_up(10);
    write_reg(ADDR_IRQ_ENABLE, 32'h1F);
    isr_enable = 1'b1;
    ready_percent = 70;
    load_list(2, 1, 32'h0000_00A3, 32'h0000_0000, 32'h0005_0258, 32'h0000_2EE0, 32'h0001_5DC0);
    start_list();
    begin
      int threshold = random_range(20, 300);
      while (result_count[0] < threshold)
        wait_beats(threshold - result_count[0]);
    end

    // Clip bits enabled
    isr_enable = 1'b0;
    write_reg(ADDR_IRQ_ENABLE, 32'h7F);
    if (target_kernel_clips[0] > 0)
      wait_irq(1'b1, cycle + IRQ_LAG + 2, "KERNEL_CLIP set and enabled");

    // Reset in mid-traffic
    begin
      int write_ticket = write_post(ADDR_LIST_SLOT1, 32'h0000_5A5A);
      int read_ticket = read_post(ADDR_STATUS);
      core_reset(length, random_range(0, 3));
      write_wait(write_ticket);
      read_wait(read_ticket);
      if (write_dropped[write_ticket % 256] || read_dropped[read_ticket % 256])
        fail("register access dropped by a core reset");
    end
    if (target_kernel_clips[0] > 0 && !irq_seen)
      fail("irq low after a core reset with KERNEL_CLIP set and enabled");
    check_register(ADDR_STATUS);
    check_register(ADDR_LIST_SLOT1);
    check_register(ADDR_IRQ_STATUS);
    write_reg(ADDR_IRQ_STATUS, 32'h60);
    write_reg(ADDR_IRQ_ENABLE, 32'h1F);
    isr_enable = 1'b1;

    // Stale beats stay at the sources
    wait_cycles(200);
    check_register(ADDR_STATUS);

    // Start in the first cycle after a reset
    hold_sources();
    core_reset_length = random_range(400, 420);
    core_reset_request = 0;
    while (!core_rst)
      @(tick);
    list_begin(1, 1, 1, 32'h0000_0006, 32'h0000_0000, 32'h0004_04B0, 32'h0001_7530, 32'h0000_1F40);
    list_add_target(0, nonzero_seed(), nonzero_seed(), nonzero_seed());
    write_config();
    check_all_registers();
    while (core_rst)
      @(tick);
    begin
      int ticket = write_post(ADDR_CTRL, 32'h1);
      dma_stop_at = NO_STOP;
      search_stop_at = NO_STOP;
      dma_reload = 1'b1;
      search_reload = 1'b1;
      dma_enable = 1'b1;
      search_enable = 1'b1;
      write_wait(ticket);
      if (write_w_cycle[ticket % 256] > core_release_cycle + 6)
        fail($sformatf("START after the core reset accepted at cycle %0d, release at %0d",
                       write_w_cycle[ticket % 256], core_release_cycle));
      if (!list_running)
        fail("START in the first cycle after a core reset was not taken");
    end
    end_list(400000, "list after a core reset");
    wait_cycles(EVENT_LATENCY + IRQ_LAG + 40);
    expect_count("targets done seen by the interrupt handler", isr_target_done, 1 - list_cut);
    expect_count("lists done seen by the interrupt handler", isr_list_done, 1 - list_cut);
    expect_count("first result beats checked", first_beats_checked, 5);
    check_register(ADDR_STATUS);
  endtask

  // TEST: REGISTER RESET ALONE IN MID-TRAFFIC
  task automatic test_reset_reg();
    power_up(10);
    write_reg(ADDR_IRQ_ENABLE, 32'h1F);
    isr_enable = 1'b1;
    load_list(1, 1, 32'h0000_000B, 32'h0000_0000, 32'h0005_0258, 32'h0000_2EE0, 32'h0001_5DC0);
    start_list();
    while (weight_count[0] <= 2000)
      wait_beats(2001 - weight_count[0]);

    // Reset with accesses open
    // The first write and the read are answered and held back by the master.
    // bready rises after E1, so the write response is accepted at E3, and the
    // read response, held back to E3, is withdrawn there. The second write
    // waits for the first and is not handed over by E1.
    isr_enable = 1'b0;
    bready_percent = 0;
    rready_percent = 0;
    begin
      int first = write_post(ADDR_LIST_SLOT0, 32'h0000_1111);
      int read_ticket = read_post(ADDR_STATUS);
      int second = write_post(ADDR_LIST_SLOT1, 32'h0000_2222, 4'hF, 0, 6);
      wait_cycles(24);
      reg_reset_length = random_range(8, 30);
      reg_reset_request = random_range(0, 3);
      while (!master_in_reset)
        @(tick);
      bready_percent = 100;
      while (reset_e3_cycle == NEVER)
        @(tick);
      rready_percent = 100;
      begin
        int first_access = read_post(ADDR_ID);
        int first_write = write_post(ADDR_IRQ_ENABLE, 32'h1F);
        write_wait(second);
        read_wait(read_ticket);
        if (write_dropped[first % 256])
          fail("write response open at the register reset not accepted at E3");
        if (!read_dropped[read_ticket % 256])
          fail("read response held back to E3 of the register reset was not withdrawn");
        if (!write_dropped[second % 256])
          fail("write not handed over by E1 of the register reset was answered");
        read_wait(first_access);
        write_wait(first_write);
        if (read_ar_cycle[first_access % 256] != release_edge[1])
          fail($sformatf("read after the register reset handed over at cycle %0d, expected %0d",
                         read_ar_cycle[first_access % 256], release_edge[1]));
      end
    end
    check_all_registers();
    isr_enable = 1'b1;

    // Reset while results move
    while (result_count[0] < 100)
      wait_beats(100 - result_count[0]);
    check_register(ADDR_IRQ_STATUS);
    reg_reset(random_range(8, 16), 0);
    write_reg(ADDR_IRQ_ENABLE, 32'h1F);
    check_all_registers();
    end_list(300000, "list across register resets");
    wait_cycles(EVENT_LATENCY + IRQ_LAG + 40);
    expect_count("targets done seen by the interrupt handler", isr_target_done, 1 - list_cut);
    expect_count("lists done seen by the interrupt handler", isr_list_done, 1 - list_cut);
    expect_count("first result beats checked", first_beats_checked, 5);
    check_register(ADDR_STATUS);
  endtask

  // TEST: RESETS AT MINIMUM LENGTH
  // Checks the ports after a register reset met a START. A start that the
  // sequencer took runs its list, and a lost one leaves the block idle.
  task automatic check_start_outcome(int offset, bit taken, output bit busy);
    logic [31:0] status;
    wait_cycles(EVENT_LATENCY);
    read_value(ADDR_STATUS, status);
    busy = status[0];
    if (status[0] != taken)
      fail($sformatf("register reset at offset %0d from the START handshake: BUSY reads %0d, expected %0d",
                     offset, status[0], taken));
    if (taken) begin
      longint deadline = cycle + 400;
      while (template_count[0] == 0 && cycle < deadline)
        wait_cycles(8);
      if (template_count[0] == 0)
        fail($sformatf("register reset at offset %0d from the START handshake: no template beat taken", offset));
    end else begin
      int position = dma_position;
      wait_cycles(200);
      if (dma_position != position || result_position != 0)
        fail($sformatf("register reset at offset %0d from the START handshake: stream beats moved", offset));
    end
  endtask

  // Requests held across a register reset. The master keeps a read of ID, or a
  // write of LIST_SLOT0, valid through the reset and accepts every response at
  // once. Kind 0 is the read, kind 1 the write with AW and W raised together,
  // and kinds 2 and 3 a write whose W or AW comes three reg_clk cycles later.
  // The pin is first sampled low at F = posted + 9 + alignment, so E1 is F + 2
  // for alignment 0 and F + 3 for alignment 1.
  bit hold_seen [2][2][2][2];             // read or write, both resets, alignment, held through
  int hold_count [2] = '{0, 0};

  task automatic hold_case(int kind, bit both, int alignment, int step);
    int ticket;
    int slot;
    longint posted;
    longint offered;
    longint handed;
    bit held;
    logic [31:0] value;
    string request = "read";
    string reset_kind = "register reset";
    string what;
    if (kind == 1)
      request = "write";
    else if (kind == 2)
      request = "write with W late";
    else if (kind == 3)
      request = "write with AW late";
    if (both)
      reset_kind = "register and core reset";
    do
      @(tick);
    while (!reg_clk_phase);
    posted = cycle;
    offered = posted + 5 + 2 * step;
    if (kind == 0)
      ticket = read_post(ADDR_ID, step);
    else
      ticket = write_post(ADDR_LIST_SLOT0, 32'h1234_5678, 4'hF, (kind == 3) ? step + 3 : step,
                          (kind == 2) ? step + 3 : step);
    slot = ticket % 256;
    reg_reset_length = 8;
    reg_reset_request = 7 + alignment;
    if (both) begin
      core_reset_length = 8;
      core_reset_request = 7 + alignment;
    end
    while (!reg_rst)
      @(tick);
    while (reg_rst || core_rst)
      @(tick);
    if (kind == 0)
      read_wait(ticket);
    else
      write_wait(ticket);
    what = $sformatf("%s first offered at offset %0d from the %s, E1 at offset %0d", request,
                     offered - reg_fall_cycle, reset_kind, reset_e1_cycle - reg_fall_cycle);
    if (reg_fall_cycle != posted + 9 + alignment || reset_e1_cycle != reg_fall_cycle + 2 + alignment)
      fail($sformatf("bench: %s, planned F at %0d and E1 at offset %0d", what, posted + 9 + alignment, 2 + alignment));

    // Handshake
    if (kind == 0)
      handed = read_ar_cycle[slot];
    else if (kind == 1)
      handed = (write_aw_cycle[slot] > write_w_cycle[slot]) ? write_aw_cycle[slot] : write_w_cycle[slot];
    else
      handed = (write_aw_cycle[slot] < write_w_cycle[slot]) ? write_aw_cycle[slot] : write_w_cycle[slot];
    held = offered > reset_e1_cycle;
    if (!held && handed != offered)
      fail($sformatf("%s: handed over at offset %0d", what, handed - reg_fall_cycle));
    if (held && handed != release_edge[1])
      fail($sformatf("%s: handed over at cycle %0d, second reg_clk edge after the release at %0d", what, handed,
                     release_edge[1]));

    // Answer
    if (kind == 0) begin
      if (read_dropped[slot])
        fail($sformatf("%s: never answered", what));
      else if (read_data[slot] !== 32'h5250_4E01)
        fail($sformatf("%s: returned 0x%08h", what, read_data[slot]));
    end else if (kind == 1) begin
      if (write_dropped[slot])
        fail($sformatf("%s: never answered", what));
      read_value(ADDR_LIST_SLOT0, value);
      if (value !== (held ? 32'h1234_5678 : 32'h7654_3210))
        fail($sformatf("%s: LIST_SLOT0 reads 0x%08h after the reset", what, value));
    end else begin
      if (!write_dropped[slot] || held)
        fail($sformatf("%s: answered", what));
      read_value(ADDR_LIST_SLOT0, value);
      if (value !== 32'h7654_3210)
        fail($sformatf("%s: LIST_SLOT0 reads 0x%08h after the reset", what, value));
      write_reg(ADDR_LIST_SLOT1, 32'h0000_C3A5);
      check_register(ADDR_LIST_SLOT1);
      check_register(ADDR_LIST_SLOT0);
    end
    hold_seen[kind > 0][both][alignment][held] = 1'b1;
    if (held)
      hold_count[1]++;
    else
      hold_count[0]++;
    if (trace)
      $display("%s: handed over at offset %0d", what, handed - reg_fall_cycle);
  endtask

  task automatic hold_requests();
    hold_through_reset = 1'b1;
    for (int both = 0; both < 2; both++)
      for (int alignment = 0; alignment < 2; alignment++) begin
        for (int kind = 0; kind < 2; kind++)
          for (int step = 0; step <= 6; step++)
            hold_case(kind, both, alignment, step);
        hold_case(2, both, alignment, 2);
        hold_case(3, both, alignment, 2);
      end
    hold_through_reset = 1'b0;
    $display("requests held across a register reset: %0d handed over by E1, %0d held through", hold_count[0],
             hold_count[1]);
    foreach (hold_seen[kind, both, alignment, held])
      if (!hold_seen[kind][both][alignment][held])
        fail($sformatf("bench: no %s %s through the %s reset with E1 at F + %0d", (kind == 0) ? "read" : "write",
                       held ? "held" : "handed over", both ? "both" : "register", 2 + alignment));
  endtask

  task automatic test_reset_min();
    int last_lost = -NO_STOP;
    int first_kept = NO_STOP;
    power_up(8);
    check_all_registers();

    // Each reset alone and both
    core_reset(8);
    check_register(ADDR_STATUS);
    reg_reset(8);
    check_register(ADDR_ID);
    check_all_registers();
    core_reset_length = 8;
    reg_reset_length = 8;
    core_reset_request = 0;
    reg_reset_request = 0;
    while (!reg_rst)
      @(tick);
    while (reg_rst)
      @(tick);
    check_register(ADDR_ID);
    core_reset_length = 8;
    reg_reset_length = 8;
    core_reset_request = 0;
    reg_reset_request = 3;
    while (!reg_rst)
      @(tick);
    while (reg_rst)
      @(tick);
    check_register(ADDR_ID);
    check_all_registers();

    // Requests held across the reset
    hold_requests();
    check_all_registers();

    // Core reset in each cycle of a start hand-over
    write_reg(ADDR_IRQ_ENABLE, 32'h1F);
    load_list(1, 1, 32'h0000_0002, 32'h0000_0000, 32'h0005_0258, 32'h0000_2EE0, 32'h0001_5DC0);
    for (int d = 0; d <= 12; d++) begin
      int ticket = write_post(ADDR_CTRL, 32'h1);
      core_reset(8, d);
      write_wait(ticket);
      wait_cycles(EVENT_LATENCY);
      check_register(ADDR_STATUS);
      check_register(ADDR_IRQ_STATUS);
      reload_list();
      start_list();
      while (template_count[0] == 0)
        @(tick);
      core_reset(8);
      reload_list();
    end

    // Register reset at each clk offset from a START handshake
    // The write waits two reg_clk cycles before it is offered, so the reset pin
    // can also fall before the handshake. The offset runs from the handshake edge
    // to the first edge that samples reg_rst_n low. The write is handed over when
    // its edge is E1 or earlier, and its response rises at the edge that the
    // offset gives, with the master accepting it at the next reg_clk edge.
    for (int offset = -6; offset <= 8; offset++) begin
      bit handed;
      bit taken;
      bit busy;
      int ticket;
      int slot;
      int answer;
      longint planned;
      longint held;
      do
        @(tick);
      while (reg_clk_phase);
      ticket = write_post(ADDR_CTRL, 32'h1, 4'hF, 2, 2);
      slot = ticket % 256;
      planned = cycle + 8;
      reg_reset(8, offset + 6);
      write_wait(ticket);
      held = (write_aw_cycle[slot] > write_w_cycle[slot]) ? write_aw_cycle[slot] : write_w_cycle[slot];
      if (reg_fall_cycle - planned != longint'(offset))
        fail($sformatf("bench: register reset at offset %0d from the START handshake, planned %0d",
                       reg_fall_cycle - planned, offset));
      handed = planned <= reset_e1_cycle;
      taken = handed && offset > START_CUT;
      answer = (offset <= 0) ? 2 : (offset <= START_CUT) ? 4 : START_TAKE + 2;
      if (handed && held != planned)
        fail($sformatf("register reset at offset %0d from the START handshake: write handed over at %0d, E1 at %0d",
                       offset, held - planned, reset_e1_cycle - planned));
      else if (!handed && held != NEVER)
        fail($sformatf("register reset at offset %0d from the START handshake: write handed over after E1 at %0d",
                       offset, reset_e1_cycle - planned));
      else if (handed && write_rise_cycle[slot] == NEVER)
        fail($sformatf("register reset at offset %0d from the START handshake: no response", offset));
      else if (handed && write_rise_cycle[slot] != held + answer)
        fail($sformatf("register reset at offset %0d from the START handshake: response at %0d, expected %0d",
                       offset, write_rise_cycle[slot] - held, answer));
      else if (handed && write_dropped[slot])
        fail($sformatf("register reset at offset %0d from the START handshake: response withdrawn", offset));
      if (handed)
        $display("register reset at offset %0d from the START handshake: E1 at %0d, response at %0d", offset,
                 reset_e1_cycle - planned, write_rise_cycle[slot] - planned);
      else
        $display("register reset at offset %0d from the START handshake: E1 at %0d, not handed over", offset,
                 reset_e1_cycle - planned);
      check_start_outcome(offset, taken, busy);
      if (busy && offset < first_kept)
        first_kept = offset;
      if (!busy)
        last_lost = offset;

      // The first start kept runs its list to the end.
      if (offset == START_CUT + 1) begin
        write_reg(ADDR_IRQ_ENABLE, 32'h03);
        wait_for_list(400000, "list kept across a register reset");
        expect_count("first result beats checked", first_beats_checked, 5);
        check_irq_matches();
        check_register(ADDR_IRQ_STATUS);
        check_register(ADDR_STATUS);
        if (!irq_seen)
          fail("irq low at the end of a list kept across a register reset");
      end else if (taken || busy) begin
        core_reset(8);
      end
      write_reg(ADDR_IRQ_ENABLE, 32'h1F);
      check_all_registers();
      write_config();
      reload_list();
    end
    $display("START against a register reset: lost up to offset %0d, kept from offset %0d", last_lost,
             first_kept);

    // Core reset in each cycle of an error hand-over
    for (int d = -1; d <= 8; d++) begin
      int position = 3;
      dma_flags[position] = 1'b1;
      dma_stop_at = position;
      start_list();
      while (dma_position != position)
        @(tick);
      dma_release_request = 0;
      core_reset_length = 8;
      core_reset_request = d + 1;
      while (!core_rst)
        @(tick);
      while (core_rst)
        @(tick);
      check_irq_matches();
      write_reg(ADDR_IRQ_STATUS, 32'h1F);
      dma_flags[position] = 1'b0;
      reload_list();
    end

    // Resets in done hand-overs
    hold_sources();
    list_begin(3, 1, 3, 32'h0000_0A53, 32'h0000_0000, 32'h0005_0258, 32'h0000_2EE0, 32'h0001_5DC0);
    for (int i = 0; i < 3; i++)
      list_add_target(i, nonzero_seed(), nonzero_seed(), nonzero_seed());
    write_config();
    release_sources();
    start_list();
    for (int i = 0; i < 3; i++) begin
      int d = (i == 2 && done_reset >= -1) ? done_reset : random_range(-1, 6);
      result_stop_at = result_target_beats * (i + 1) - 1;
      while (!(result_position == result_stop_at && result_waiting))
        wait_beats(result_stop_at - result_position);
      if (i < 2) begin
        reg_reset_length = 8;
        reg_reset_request = d + 1;
      end else begin
        core_reset_length = 8;
        core_reset_request = d + 1;
      end
      result_release_request = 1'b1;
      if (i < 2) begin
        while (!reg_rst)
          @(tick);
        while (reg_rst)
          @(tick);
        check_register(ADDR_IRQ_STATUS);
        write_reg(ADDR_IRQ_ENABLE, 32'h1F);
        check_register(ADDR_STATUS);
      end else begin
        while (!core_rst)
          @(tick);
        while (core_rst)
          @(tick);
        check_irq_matches();
        check_register(ADDR_STATUS);
      end
      $display("done hand-over of target %0d: %s reset %0d cycles after the last beat", i,
               (i < 2) ? "register" : "core", d);
    end

    // Final start
    load_list(1, 1, 32'h0000_0004, 32'h0000_0000, 32'h0005_0258, 32'h0000_2EE0, 32'h0001_5DC0);
    start_list();
    while (weight_count[0] <= 100)
      @(tick);
    core_reset(8);
    check_register(ADDR_STATUS);
  endtask

  // TEST: TLAST EARLY AND LATE
  task automatic test_tlast();
    int weight_end;
    power_up(10);
    write_reg(ADDR_IRQ_ENABLE, 32'h0C);
    load_list(1, 1, 32'h0000_0005, 32'h0000_0000, 32'h0005_0258, 32'h0000_2EE0, 32'h0001_5DC0);
    weight_end = dma_target_beats - 1;
    dma_flags[20] = 1'b1;
    dma_flags[TEMPLATE_BEATS - 1] = 1'b0;
    dma_flags[TEMPLATE_BEATS] = 1'b1;
    dma_flags[weight_end] = 1'b0;
    search_flags[7] = 1'b1;
    search_flags[SEARCH_BEATS - 1] = 1'b0;
    dma_stop_at = 21;
    search_stop_at = 8;
    start_list();

    // Early TLAST on both streams
    while (dma_position != 21 || search_position != 8)
      @(tick);
    wait_cycles(EVENT_LATENCY + 8);
    check_register(ADDR_IRQ_STATUS);
    write_reg(ADDR_IRQ_STATUS, 32'h0C);
    check_register(ADDR_IRQ_STATUS);

    // Late TLAST on the template
    dma_stop_at = TEMPLATE_BEATS + 1;
    while (dma_position != TEMPLATE_BEATS + 1)
      @(tick);
    wait_cycles(EVENT_LATENCY + 8);
    check_register(ADDR_IRQ_STATUS);
    write_reg(ADDR_IRQ_STATUS, 32'h04);
    check_register(ADDR_IRQ_STATUS);

    // Single weight beats into an empty FIFO, on even and odd clk edges
    for (int i = 0; i < 4; i++) begin
      wait_cycles(24);
      while (cycle % 2 != longint'(i % 2))
        @(tick);
      dma_stop_at++;
      while (dma_position != TEMPLATE_BEATS + 2 + i)
        @(tick);
    end

    // Missing TLAST at the packet ends
    dma_stop_at = NO_STOP;
    search_stop_at = NO_STOP;
    while (dma_position <= weight_end || search_position < SEARCH_BEATS) begin
      int dma_missing = weight_end + 1 - dma_position;
      int search_missing = SEARCH_BEATS - search_position;
      wait_beats((dma_missing > search_missing) ? dma_missing : search_missing);
    end
    wait_cycles(EVENT_LATENCY + 8);
    check_register(ADDR_IRQ_STATUS);
    write_reg(ADDR_IRQ_STATUS, 32'h0C);
    check_register(ADDR_IRQ_STATUS);
    write_reg(ADDR_IRQ_ENABLE, 32'h03);
    end_list(300000, "list with TLAST errors");
    wait_cycles(EVENT_LATENCY + 8);
    check_register(ADDR_IRQ_STATUS);
    check_register(ADDR_STATUS);
    expect_count("first result beats checked", first_beats_checked, 5);
  endtask

  // TEST: MEMORY BIST
  // A run that starts at a core reset release ends with mbist_done rising at
  // the 5,131st clk edge after the pin rises.
  task automatic wait_bist(string what, bit from_reset);
    longint deadline = cycle + BIST_CYCLES;
    while (!bist_done_seen && cycle < deadline)
      wait_cycles(64);
    if (!bist_done_seen)
      fail($sformatf("%s: mbist_done not high within %0d cycles", what, BIST_CYCLES));
    else if (from_reset && bist_done_cycle != core_pin_release_cycle + 5131)
      fail($sformatf("%s: mbist_done rose at clk edge %0d after the core reset pin was released", what,
                     bist_done_cycle - core_pin_release_cycle));
    wait_cycles(EVENT_LATENCY + 4);
    check_register(ADDR_MBIST_STATUS);
  endtask

  task automatic test_bist();
    logic [31:0] mask = 0;
    void'($value$plusargs("mbist_expect=%h", mask));
    bist_expect_mask = mask[13:0];
    mbist_request = 1'b1;
    power_up(10);
    wait_bist("first run", 1'b1);
    check_all_registers();

    // Start in bist mode
    load_list(1, 1, 32'h0000_0001, 32'h0000_0000, 32'h0005_0258, 32'h0000_2EE0, 32'h0001_5DC0);
    start_list();
    wait_cycles(500);
    if (dma_position != 0 || search_position != 0)
      fail("stream beats taken in bist mode");

    // Second run after a core reset
    core_reset(8);
    wait_bist("after a core reset", 1'b1);

    // Mode dropped during a run, then raised again
    core_reset(8);
    wait_cycles(2000);
    mbist_request = 1'b0;
    wait_cycles(6000);
    if (bist_done_seen)
      fail("mbist_done rose after mbist_mode fell during the run");
    mbist_request = 1'b1;
    wait_bist("after mbist_mode rose again", 1'b0);

    // Functional mode again
    core_reset_length = 12;
    core_reset_request = 0;
    while (!core_rst)
      @(tick);
    wait_cycles(4);
    mbist_request = 1'b0;
    while (core_rst)
      @(tick);
    wait_cycles(EVENT_LATENCY);
    check_register(ADDR_MBIST_STATUS);
    reload_list();
    start_list();
    while (template_count[0] < TEMPLATE_BEATS)
      @(tick);
    core_reset(8);
  endtask

  // TEST: COMMITTED CASES
  logic [31:0] case_words [16384];

  task automatic read_case(string path, output int targets);
    int header;
    for (int i = 0; i < 16384; i++)
      case_words[i] = 32'h0;
    $readmemh(path, case_words);
    header = int'(case_words[0]);
    targets = int'(case_words[1]);
    if (header != 10 + 3 * targets || targets < 1 || targets > MAX_TARGETS) begin
      fail($sformatf("%s: header of %0d words for %0d targets", path, header, targets));
      targets = 0;
    end
  endtask

  task automatic write_case_registers();
    write_reg(ADDR_ANCHORS, case_words[2]);
    write_reg(ADDR_LIST_COUNT, case_words[3]);
    write_reg(ADDR_LIST_SLOT0, case_words[4]);
    write_reg(ADDR_LIST_SLOT1, case_words[5]);
    write_reg(ADDR_KG_SCALE, case_words[6]);
    write_reg(ADDR_CLS_SCALE, case_words[7]);
    write_reg(ADDR_BOX_SCALE, case_words[8]);
  endtask

  task automatic load_case(string path, int targets);
    int header = 10 + 3 * targets;
    int beats = int'(case_words[header - 1]);
    int mismatches = 0;
    hold_sources();
    list_begin(targets, case_words[2], case_words[3], case_words[4], case_words[5], case_words[6],
               case_words[7], case_words[8]);
    for (int i = 0; i < targets; i++)
      list_add_target(i, case_words[9 + 3 * i], case_words[10 + 3 * i], case_words[11 + 3 * i]);
    if (beats != result_beats.size())
      fail($sformatf("%s: %0d beats in the file, %0d from the bench model", path, beats, result_beats.size()));
    for (int i = 0; i < targets; i++)
      if (case_words[header + 3 * beats + 2 * i] != 32'(target_kernel_clips[i])
          || case_words[header + 3 * beats + 2 * i + 1] != 32'(target_result_clips[i]))
        fail($sformatf("%s: target %0d clips %0d kernel bytes and %0d results in the file, %0d and %0d in the bench model",
                       path, i, case_words[header + 3 * beats + 2 * i], case_words[header + 3 * beats + 2 * i + 1],
                       target_kernel_clips[i], target_result_clips[i]));
    for (int b = 0; b < beats && b < result_beats.size(); b++) begin
      logic [31:0] side = case_words[header + 3 * b + 2];
      logic [76:0] expected = {side[11:8], side[12], side[7:0], case_words[header + 3 * b],
                               case_words[header + 3 * b + 1]};
      if (expected !== result_beats[b]) begin
        if (mismatches < 4)
          fail($sformatf("%s: beat %0d of the file differs from the bench model", path, b));
        mismatches++;
      end
      result_beats[b] = expected;
    end
    release_sources();
  endtask

  // Clip bits after each target of a case. Where the targets of a case clip
  // differently, each bit must follow its own target's clips and reach irq
  // through its own enable only.
  task automatic serve_clips(int index, int limit, bit apart);
    logic [1:0] clips = {target_result_clips[index] > 0, target_kernel_clips[index] > 0};
    string what = $sformatf("clip bits after target %0d", index);
    longint deadline = cycle + limit;
    logic [31:0] status;
    bit done;

    // Reads at the bounds: KERNEL_CLIP when the first result beat is offered,
    // RESULT_CLIP just after the first clipped beat was accepted
    if (apart) begin
      while (weight_count[index] < dma_target_beats - TEMPLATE_BEATS && cycle < deadline)
        wait_cycles(256);
      while (!result_offered[index] && cycle < deadline)
        @(tick);
      check_register(ADDR_IRQ_STATUS);
      if (target_clip_beats[index] > 0) begin
        int position = index * result_target_beats + target_first_clip_beat[index];
        while (result_position <= position && cycle < deadline)
          wait_beats(position + 1 - result_position);
        wait_until(last_result_cycle + EVENT_LATENCY + 1);
        check_register(ADDR_IRQ_STATUS);
      end
    end
    wait_target(index, limit, done);
    if (!done)
      return;
    wait_cycles(EVENT_LATENCY + IRQ_LAG + 40);
    deadline = cycle + 400;
    while ((irq_seen || isr_busy) && cycle < deadline)
      @(tick);
    if (!apart) begin
      check_register(ADDR_IRQ_STATUS);
      write_reg(ADDR_IRQ_STATUS, 32'h60);
      check_register(ADDR_IRQ_STATUS);
      return;
    end
    isr_enable = 1'b0;
    read_value(ADDR_IRQ_STATUS, status);
    if (status[RESULT_CLIP:KERNEL_CLIP] != clips)
      fail($sformatf("%s: RESULT_CLIP and KERNEL_CLIP read %b, expected %b", what, status[RESULT_CLIP:KERNEL_CLIP],
                     clips));
    write_reg(ADDR_IRQ_ENABLE, {25'd0, ~clips, 5'h1F});
    wait_cycles(IRQ_LAG + 2);
    if (irq_seen)
      fail($sformatf("%s: irq high with only the clear clip bits enabled", what));
    if (clips != 0) begin
      write_reg(ADDR_IRQ_ENABLE, {25'd0, clips, 5'h1F});
      wait_irq(1'b1, cycle + IRQ_LAG + 2, what);
      write_reg(ADDR_IRQ_STATUS, {25'd0, clips, 5'h0});
      wait_cycles(IRQ_LAG + 2);
      if (irq_seen)
        fail($sformatf("%s: irq high after the clip bits were cleared", what));
      read_value(ADDR_IRQ_STATUS, status);
      if (status[RESULT_CLIP:KERNEL_CLIP] != 2'b00)
        fail($sformatf("%s: clip bits read %b after W1C", what, status[RESULT_CLIP:KERNEL_CLIP]));
    end
    write_reg(ADDR_IRQ_ENABLE, 32'h1F);
    isr_enable = 1'b1;
  endtask

  // Each case after the first has its registers written while the case before
  // it runs, so its results also show that such writes take effect at the next
  // start.
  task automatic test_cases();
    string paths = "";
    string path = "";
    string list [$];
    int targets = 0;
    power_up(10);
    write_reg(ADDR_IRQ_ENABLE, 32'h1F);
    isr_enable = 1'b1;
    if (!$value$plusargs("cases=%s", paths))
      fail("no +cases= list given");
    for (int i = 0; i <= paths.len(); i++) begin
      if (i == paths.len() || paths[i] == ",") begin
        if (path.len() > 0)
          list.push_back(path);
        path = "";
      end else begin
        path = {path, paths.substr(i, i)};
      end
    end
    if (list.size() > 0)
      read_case(list[0], targets);
    if (targets > 0)
      write_case_registers();

    foreach (list[i]) begin
      int limit;
      bit apart = 1'b0;
      if (targets == 0)
        break;
      load_case(list[i], targets);
      for (int t = 0; t < targets; t++)
        apart |= target_kernel_clips[t] == 0 || target_result_clips[t] == 0;
      start_list();
      limit = targets * list_kernels * 50000 + 100000;

      // Next case's registers while this one runs
      if (i + 1 < list.size()) begin
        while (template_count[0] < TEMPLATE_BEATS)
          @(tick);
        read_case(list[i + 1], targets);
        if (targets > 0) begin
          write_case_registers();
          for (int a = 6; a <= 12; a++)
            check_register(12'(4 * a));
        end
      end

      for (int t = 0; t < list_count - int'(i == list.size() - 1); t++)
        serve_clips(t, limit, apart);
      if (i == list.size() - 1)
        end_list(limit, list[i]);
      else
        wait_for_list(limit, list[i]);
      wait_cycles(EVENT_LATENCY + IRQ_LAG + 40);
      $display("case %s: %0d targets, %0d result beats compared", list[i], list_count, result_position);
    end
    expect_count("lists done seen by the interrupt handler", isr_list_done, list.size() - list_cut);
  endtask

  // RUN
  initial begin
    int unsigned seed = 1;
    longint watchdog = 400000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("done_reset=%d", done_reset));
    trace = $test$plusargs("trace");
    random_state = xorshift(seed * 32'h2545_F491 + 32'h1);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    for (int b = 0; b < 7; b++)
      clear_cycle[b] = -NEVER;
    for (int b = 0; b < 5; b++) begin
      event_cycle[b] = -NEVER;
      event_cut[b] = 1'b0;
    end
    clip_certain_at[KERNEL_CLIP] = NEVER;
    clip_certain_at[RESULT_CLIP] = NEVER;
    for (int i = 0; i < MAX_TARGETS; i++) begin
      target_kernel_clips[i] = 0;
      target_result_clips[i] = 0;
      target_clip_beats[i] = 0;
      target_first_clip_walk[i] = 0;
      target_first_clip_beat[i] = 0;
    end
    clear_clip_progress();
    clear_progress();
    reset_registers();
    case (test_name)
      "workload":     watchdog = 1700000;
      "list":         watchdog = 3600000;
      "backpressure": watchdog = 900000;
      "registers":    watchdog = 60000;
      "reset_core":   watchdog = 600000;
      "reset_reg":    watchdog = 400000;
      "reset_min":    watchdog = 1500000;
      "tlast":        watchdog = 400000;
      "bist":         watchdog = 80000;
      "cases":        watchdog = 2600000;
      default: ;
    endcase
    void'($value$plusargs("watchdog=%d", watchdog));
    $display("test %s, seed %0d, period %0.4f ns", test_name, seed, period_ns);
    fork
      begin
        #(real'(watchdog) * period_ns);
        fail($sformatf({"watchdog: test %s still running after %0d cycles (writes %0d/%0d/%0d/%0d, ",
                        "reads %0d/%0d/%0d, dma %0d, search %0d, results %0d left)"},
                       test_name, watchdog, writes_issued, aw_next, w_next, b_next, reads_issued, ar_next, r_next,
                       dma_position, search_position, result_beats.size()));
        $display("BENCH FAIL: %0d errors", errors);
        $finish;
      end
    join_none
    case (test_name)
      "workload":     test_workload();
      "list":         test_list();
      "backpressure": test_backpressure();
      "registers":    test_registers();
      "reset_core":   test_reset_core();
      "reset_reg":    test_reset_reg();
      "reset_min":    test_reset_min();
      "tlast":        test_tlast();
      "bist":         test_bist();
      "cases":        test_cases();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
