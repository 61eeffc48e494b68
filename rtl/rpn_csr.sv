// AXI4-Lite register file with the interrupt and the start and done hand-over, on reg_clk.
module rpn_csr #(
  parameter int KG_CHANNELS = 2
) (
  input  logic         reg_clk,
  input  logic         reg_rst,
  input  logic         core_rst,

  // REGISTER PORT
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  csr_awaddr,       // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  output logic [1:0]   csr_bresp,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  csr_araddr,       // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         csr_arvalid,
  output logic         csr_arready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic         irq,

  // SEQUENCER
  output logic         start_req,
  input  logic         start_ack,
  input  logic         done_req,
  input  logic [1:0]   done_kind,          // bit 0 target done, bit 1 list done
  output logic         done_ack,
  input  logic [1:0]   err_req,            // bit 0 DMA_LAST_ERR, bit 1 SRCH_LAST_ERR
  output logic         err_ack,
  input  logic [1:0]   clip_req,           // bit 0 KERNEL_CLIP, bit 1 RESULT_CLIP
  output logic         clip_ack,
  input  logic         busy,
  input  logic [3:0]   target_index,
  input  logic [1:0]   phase,
  input  logic [7:0]   targets_done,
  output logic [2:0]   cfg_anchors,
  output logic [3:0]   cfg_count,
  output logic [47:0]  cfg_slots,
  output logic [19:0]  cfg_kg_scale,
  output logic [19:0]  cfg_cls_scale,
  output logic [19:0]  cfg_box_scale,

  // MEMORY BIST
  input  logic [16:0]  mbist_status       // [16] done, [13:0] fail bit of each macro
);

  // REGISTER MAP
  localparam logic [9:0] WordId          = 10'd0;
  localparam logic [9:0] WordConfig      = 10'd1;
  localparam logic [9:0] WordCtrl        = 10'd2;
  localparam logic [9:0] WordStatus      = 10'd3;
  localparam logic [9:0] WordIrqStatus   = 10'd4;
  localparam logic [9:0] WordIrqEnable   = 10'd5;
  localparam logic [9:0] WordAnchors     = 10'd6;
  localparam logic [9:0] WordListCount   = 10'd7;
  localparam logic [9:0] WordListSlot0   = 10'd8;
  localparam logic [9:0] WordListSlot1   = 10'd9;
  localparam logic [9:0] WordKgScale     = 10'd10;
  localparam logic [9:0] WordClsScale    = 10'd11;
  localparam logic [9:0] WordBoxScale    = 10'd12;
  localparam logic [9:0] WordMbistStatus = 10'd13;

  localparam logic [31:0] IdValue     = 32'h5250_4E01;
  localparam logic [31:0] ConfigValue = {19'd0, 5'd12, 4'd13, 2'd0, 2'(KG_CHANNELS)};
  localparam logic [19:0] ScaleReset  = 20'h0_8000;

  localparam logic [1:0] RespOkay   = 2'b00;
  localparam logic [1:0] RespSlverr = 2'b10;

  // REGISTER RESET STAGES
  // The readys fall at the first reg_clk edge that sees reg_rst, and the rest of the
  // register logic takes the reset two reg_clk edges later. A request handed over up to
  // that first edge is therefore still answered, if its response is accepted at once,
  // and no request is handed over at an edge at which the register logic is in reset.
  // The pin's release reaches both at the same edge.
  logic [1:0] rst_seen_q;
  logic       logic_rst;

  always_ff @(posedge reg_clk) begin
    rst_seen_q <= {rst_seen_q[0] & reg_rst, reg_rst};
  end

  assign logic_rst = reg_rst & rst_seen_q[1];

  // WRITE ADDRESS AND DATA
  logic        aw_full;
  logic [9:0]  aw_word;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        awready_q;
  logic        wready_q;
  logic        aw_take;
  logic        w_take;
  logic        write_fire;             // both halves held, the write is done at this edge
  logic        aw_full_next;
  logic        w_full_next;

  assign aw_take = csr_awvalid & awready_q;
  assign w_take = csr_wvalid & wready_q;
  assign write_fire = aw_full & w_full;
  assign aw_full_next = (aw_full & ~write_fire) | aw_take;
  assign w_full_next = (w_full & ~write_fire) | w_take;

  always_ff @(posedge reg_clk) begin
    if (aw_take) begin
      aw_word <= csr_awaddr[11:2];
    end
    if (w_take) begin
      w_data <= csr_wdata;
      w_strb <= csr_wstrb;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (logic_rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
    end
  end

  // WRITE DECODE
  logic        write_known;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_anchors;
  logic        write_count;
  logic        write_slot0;
  logic        write_slot1;
  logic        write_kg_scale;
  logic        write_cls_scale;
  logic        write_box_scale;
  logic        start_write;

  assign write_known = aw_word <= WordMbistStatus;
  assign write_irq_status = write_fire & (aw_word == WordIrqStatus);
  assign write_irq_enable = write_fire & (aw_word == WordIrqEnable) & w_strb[0];
  assign write_anchors = write_fire & (aw_word == WordAnchors) & w_strb[0];
  assign write_count = write_fire & (aw_word == WordListCount) & w_strb[0];
  assign write_slot0 = write_fire & (aw_word == WordListSlot0);
  assign write_slot1 = write_fire & (aw_word == WordListSlot1);
  assign write_kg_scale = write_fire & (aw_word == WordKgScale);
  assign write_cls_scale = write_fire & (aw_word == WordClsScale);
  assign write_box_scale = write_fire & (aw_word == WordBoxScale);
  assign start_write = write_fire & (aw_word == WordCtrl) & w_strb[0] & w_data[0];

  // START HAND-OVER
  // The response to a START write is held back until the sequencer has taken the start
  // or a core reset has cancelled it. A STATUS read issued after that response therefore
  // shows BUSY, and a configuration write issued after it only affects the next start.
  logic start_idle;
  logic start_begin;
  logic start_error;
  logic start_resolved;
  logic start_req_next;

  assign start_idle = ~busy & ~start_ack;
  // A START that takes effect while either reset is seen is answered and dropped, and a
  // start still being handed over when either reset is seen is answered at that edge.
  assign start_begin = start_write & start_idle & ~core_rst & ~reg_rst;
  assign start_error = start_write & ~start_idle & ~core_rst & ~reg_rst;
  assign start_resolved = start_req & (start_ack | core_rst | reg_rst);

  always_comb begin
    start_req_next = start_req;
    if (reg_rst || core_rst) begin
      start_req_next = 1'b0;
    end else if (start_begin) begin
      start_req_next = 1'b1;
    end else if (start_ack) begin
      start_req_next = 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    start_req <= start_req_next;
  end

  // WRITE RESPONSE
  logic       bvalid_q;
  logic [1:0] bresp_q;
  logic       b_set;
  logic       bvalid_next;

  assign b_set = (write_fire & ~start_begin) | start_resolved;
  assign bvalid_next = b_set | (bvalid_q & ~csr_bready);

  always_ff @(posedge reg_clk) begin
    if (logic_rst) begin
      bvalid_q <= 1'b0;
      bresp_q <= RespOkay;
    end else begin
      bvalid_q <= bvalid_next;
      if (b_set) begin
        bresp_q <= (write_fire & ~write_known) ? RespSlverr : RespOkay;
      end
    end
  end

  // Only one write is open at a time, so both readys stay low until its response has been taken.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
    end else begin
      awready_q <= ~aw_full_next & ~bvalid_next & ~start_req_next;
      wready_q <= ~w_full_next & ~bvalid_next & ~start_req_next;
    end
  end

  assign csr_awready = awready_q;
  assign csr_wready = wready_q;
  assign csr_bvalid = bvalid_q;
  assign csr_bresp = bresp_q;

  // READ ADDRESS AND SKID BUFFER
  logic       ar_full;
  logic [9:0] ar_word;
  logic       skid_full;
  logic [9:0] skid_word;
  logic       arready_q;
  logic       rvalid_q;
  logic       ar_take;
  logic       r_load;
  logic       ar_free;                 // the address register can load in this cycle
  logic       skid_full_next;

  assign ar_take = csr_arvalid & arready_q;
  assign r_load = ar_full & (~rvalid_q | csr_rready);
  assign ar_free = ~ar_full | r_load;
  assign skid_full_next = skid_full ? ~ar_free : (ar_take & ~ar_free);

  always_ff @(posedge reg_clk) begin
    if (skid_full) begin
      if (ar_free) begin
        ar_word <= skid_word;
      end
    end else if (ar_take) begin
      if (ar_free) begin
        ar_word <= csr_araddr[11:2];
      end else begin
        skid_word <= csr_araddr[11:2];
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (logic_rst) begin
      ar_full <= 1'b0;
      skid_full <= 1'b0;
    end else begin
      ar_full <= skid_full | ar_take | (ar_full & ~r_load);
      skid_full <= skid_full_next;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      arready_q <= 1'b0;
    end else begin
      arready_q <= ~skid_full_next;
    end
  end

  assign csr_arready = arready_q;

  // REGISTERS
  logic [6:0]  irq_status;
  logic [6:0]  irq_enable;
  logic [2:0]  anchors;
  logic [3:0]  list_count;
  logic [31:0] list_slot0;
  logic [15:0] list_slot1;
  logic [19:0] kg_scale;
  logic [19:0] cls_scale;
  logic [19:0] box_scale;
  logic [31:0] w_mask;                   // byte strobes widened to bits

  assign w_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};

  always_ff @(posedge reg_clk) begin
    if (logic_rst) begin
      anchors <= 3'd5;
      list_count <= 4'd1;
      list_slot0 <= 32'h7654_3210;
      list_slot1 <= 16'hBA98;
      kg_scale <= ScaleReset;
      cls_scale <= ScaleReset;
      box_scale <= ScaleReset;
    end else begin
      if (write_anchors) begin
        if (w_data[2:0] == 3'd0) begin
          anchors <= 3'd1;
        end else if (w_data[2:0] > 3'd5) begin
          anchors <= 3'd5;
        end else begin
          anchors <= w_data[2:0];
        end
      end
      if (write_count) begin
        if (w_data[3:0] == 4'd0) begin
          list_count <= 4'd1;
        end else if (w_data[3:0] > 4'd12) begin
          list_count <= 4'd12;
        end else begin
          list_count <= w_data[3:0];
        end
      end
      if (write_slot0) begin
        list_slot0 <= (list_slot0 & ~w_mask) | (w_data & w_mask);
      end
      if (write_slot1) begin
        list_slot1 <= (list_slot1 & ~w_mask[15:0]) | (w_data[15:0] & w_mask[15:0]);
      end
      if (write_kg_scale) begin
        kg_scale <= (kg_scale & ~w_mask[19:0]) | (w_data[19:0] & w_mask[19:0]);
      end
      if (write_cls_scale) begin
        cls_scale <= (cls_scale & ~w_mask[19:0]) | (w_data[19:0] & w_mask[19:0]);
      end
      if (write_box_scale) begin
        box_scale <= (box_scale & ~w_mask[19:0]) | (w_data[19:0] & w_mask[19:0]);
      end
    end
  end

  assign cfg_anchors = anchors;
  assign cfg_count = list_count;
  assign cfg_slots = {list_slot1, list_slot0};
  assign cfg_kg_scale = kg_scale;
  assign cfg_cls_scale = cls_scale;
  assign cfg_box_scale = box_scale;

  // DONE AND ERROR EVENTS
  // An event is not taken while the core reset is seen, because the sequencer has
  // already dropped its request and this side still sees the old level.
  logic done_take;
  logic err_take;

  assign done_take = done_req & ~done_ack & ~core_rst;
  assign err_take = (|err_req) & ~err_ack & ~core_rst;

  always_ff @(posedge reg_clk) begin
    if (logic_rst) begin
      done_ack <= 1'b0;
      err_ack <= 1'b0;
    end else begin
      done_ack <= done_take | (done_ack & done_req);
      err_ack <= err_take | (err_ack & (|err_req));
    end
  end

  // CLIP EVENTS
  logic clip_take;

  assign clip_take = (|clip_req) & ~clip_ack & ~core_rst;

  always_ff @(posedge reg_clk) begin
    if (logic_rst) begin
      clip_ack <= 1'b0;
    end else begin
      clip_ack <= clip_take | (clip_ack & (|clip_req));
    end
  end

  // INTERRUPT
  // A 1 written to IRQ_STATUS in the cycle in which the hardware sets the bit leaves it set.
  logic [6:0] irq_set;
  logic [6:0] irq_clear;
  logic [6:0] irq_status_next;
  logic [6:0] irq_enable_next;

  assign irq_set[0] = done_take & done_kind[1];
  assign irq_set[1] = done_take & done_kind[0];
  assign irq_set[2] = err_take & err_req[0];
  assign irq_set[3] = err_take & err_req[1];
  assign irq_set[4] = start_error;
  assign irq_set[5] = clip_take & clip_req[0];
  assign irq_set[6] = clip_take & clip_req[1];
  assign irq_clear = (write_irq_status & w_strb[0]) ? w_data[6:0] : 7'd0;

  always_comb begin
    irq_status_next = (irq_status & ~irq_clear) | irq_set;
    irq_enable_next = write_irq_enable ? w_data[6:0] : irq_enable;
    if (logic_rst) begin
      irq_status_next = 7'd0;
      irq_enable_next = 7'd0;
    end
  end

  always_ff @(posedge reg_clk) begin
    irq_status <= irq_status_next;
    irq_enable <= irq_enable_next;
    irq <= |(irq_status_next & irq_enable_next);
  end

  // READ DATA
  logic [31:0] read_value;
  logic        read_known;

  always_comb begin
    read_known = 1'b1;
    case (ar_word)
      WordId:          read_value = IdValue;
      WordConfig:      read_value = ConfigValue;
      WordCtrl:        read_value = 32'd0;
      WordStatus:      read_value = {8'd0, targets_done, 6'd0, phase, target_index, 3'd0, busy};
      WordIrqStatus:   read_value = {25'd0, irq_status};
      WordIrqEnable:   read_value = {25'd0, irq_enable};
      WordAnchors:     read_value = {29'd0, anchors};
      WordListCount:   read_value = {28'd0, list_count};
      WordListSlot0:   read_value = list_slot0;
      WordListSlot1:   read_value = {16'd0, list_slot1};
      WordKgScale:     read_value = {12'd0, kg_scale};
      WordClsScale:    read_value = {12'd0, cls_scale};
      WordBoxScale:    read_value = {12'd0, box_scale};
      WordMbistStatus: read_value = {15'd0, mbist_status};
      default: begin
        read_value = 32'd0;
        read_known = 1'b0;
      end
    endcase
  end

  // READ RESPONSE
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;

  always_ff @(posedge reg_clk) begin
    if (logic_rst) begin
      rvalid_q <= 1'b0;
      rresp_q <= RespOkay;
    end else if (r_load) begin
      rvalid_q <= 1'b1;
      rresp_q <= read_known ? RespOkay : RespSlverr;
    end else if (csr_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (r_load) begin
      rdata_q <= read_value;
    end
  end

  assign csr_rvalid = rvalid_q;
  assign csr_rresp = rresp_q;
  assign csr_rdata = rdata_q;

endmodule
