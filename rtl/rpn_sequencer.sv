// Target-list sequencer that overlaps template loads, kernel generation and correlation.
module rpn_sequencer (
  input  logic         clk,
  input  logic         rst,
  input  logic         reg_rst,

  // REGISTER FILE
  input  logic         start_req,
  output logic         start_ack,
  input  logic [2:0]   cfg_anchors,
  input  logic [3:0]   cfg_count,
  input  logic [47:0]  cfg_slots,
  input  logic [19:0]  cfg_kg_scale,
  input  logic [19:0]  cfg_cls_scale,
  input  logic [19:0]  cfg_box_scale,
  output logic         done_req,
  output logic [1:0]   done_kind,          // bit 0 target done, bit 1 list done
  input  logic         done_ack,
  output logic [1:0]   err_req,            // bit 0 DMA_LAST_ERR, bit 1 SRCH_LAST_ERR
  input  logic         err_ack,
  output logic [1:0]   clip_req,           // bit 0 KERNEL_CLIP, bit 1 RESULT_CLIP
  input  logic         clip_ack,
  output logic         busy,
  output logic [3:0]   target_index,
  output logic [1:0]   phase,
  output logic [7:0]   targets_done,

  // KERNEL GENERATION
  output logic         tmpl_load_start,
  input  logic         tmpl_load_done,
  output logic         kg_start,
  input  logic         kg_done,
  input  logic         kernel_clip,
  input  logic         dma_last_err,
  output logic [4:0]   kernel_count,
  output logic [15:0]  kg_mult,
  output logic [3:0]   kg_shift,

  // CORRELATION
  output logic         srch_load_start,
  input  logic         search_free,
  output logic         corr_start,
  input  logic         kernels_free,
  input  logic         target_done,
  input  logic         srch_last_err,
  input  logic         result_clip,
  output logic [15:0]  cls_mult,
  output logic [3:0]   cls_shift,
  output logic [15:0]  box_mult,
  output logic [3:0]   box_shift,
  output logic [3:0]   target_slot
);

  localparam logic [1:0] DmaIdle     = 2'd0;
  localparam logic [1:0] DmaTemplate = 2'd1;    // template packet loading
  localparam logic [1:0] DmaWait     = 2'd2;    // template loaded, kernel store still in use
  localparam logic [1:0] DmaKernels  = 2'd3;    // weight packet and kernel generation

  // START
  // start_req comes from reg_clk at the centre of the die and enables every copy
  // register below, so it is registered here before use.
  logic start_req_q;
  logic take;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_req_q <= 1'b0;
    end else begin
      start_req_q <= start_req;
    end
  end

  assign take = start_req_q & ~start_ack & ~busy & ~reg_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_ack <= 1'b0;
    end else begin
      start_ack <= take | (start_ack & start_req_q);
    end
  end

  // CONFIGURATION COPY
  logic [3:0]  last_index;               // LIST_COUNT - 1
  logic [47:0] slots;

  always_ff @(posedge clk) begin
    if (rst) begin
      kernel_count <= 5'd30;
      last_index <= 4'd0;
    end else if (take) begin
      kernel_count <= {cfg_anchors, 2'b00} + {1'b0, cfg_anchors, 1'b0};
      last_index <= cfg_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      slots <= cfg_slots;
      kg_mult <= cfg_kg_scale[15:0];
      kg_shift <= cfg_kg_scale[19:16];
      cls_mult <= cfg_cls_scale[15:0];
      cls_shift <= cfg_cls_scale[19:16];
      box_mult <= cfg_box_scale[15:0];
      box_shift <= cfg_box_scale[19:16];
    end
  end

  // TEMPLATE AND KERNEL GENERATION
  // Template i+1 follows the end of kernel generation i. Kernel generation waits for
  // its template and for correlation of the previous target to free the kernel store.
  logic [1:0] dma_state;
  logic [1:0] dma_state_next;
  logic       store_free;
  logic       kg_finish;
  logic       more_targets;
  logic [3:0] corr_count;                // correlations started

  assign kg_finish = (dma_state == DmaKernels) & kg_done;
  assign more_targets = corr_count != last_index;

  always_comb begin
    dma_state_next = dma_state;
    case (dma_state)
      DmaIdle: begin
        if (take) begin
          dma_state_next = DmaTemplate;
        end
      end
      DmaTemplate: begin
        if (tmpl_load_done) begin
          dma_state_next = DmaWait;
        end
      end
      DmaWait: begin
        if (store_free) begin
          dma_state_next = DmaKernels;
        end
      end
      DmaKernels: begin
        if (kg_done) begin
          if (more_targets) begin
            dma_state_next = DmaTemplate;
          end else begin
            dma_state_next = DmaIdle;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dma_state <= DmaIdle;
      store_free <= 1'b0;
      tmpl_load_start <= 1'b0;
      kg_start <= 1'b0;
    end else begin
      dma_state <= dma_state_next;
      store_free <= take | kernels_free | (store_free & ~(dma_state == DmaWait));
      tmpl_load_start <= take | (kg_finish & more_targets);
      kg_start <= (dma_state == DmaWait) & store_free;
    end
  end

  // CORRELATION
  // corr_start follows kg_done by exactly one cycle, because the last kernel word
  // written must reach the correlation operands within 8 cycles of its write.
  logic [3:0] slot_of_next;

  always_comb begin
    case (corr_count)
      4'd0:    slot_of_next = slots[3:0];
      4'd1:    slot_of_next = slots[7:4];
      4'd2:    slot_of_next = slots[11:8];
      4'd3:    slot_of_next = slots[15:12];
      4'd4:    slot_of_next = slots[19:16];
      4'd5:    slot_of_next = slots[23:20];
      4'd6:    slot_of_next = slots[27:24];
      4'd7:    slot_of_next = slots[31:28];
      4'd8:    slot_of_next = slots[35:32];
      4'd9:    slot_of_next = slots[39:36];
      4'd10:   slot_of_next = slots[43:40];
      default: slot_of_next = slots[47:44];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_start <= 1'b0;
      target_slot <= 4'd0;
    end else begin
      corr_start <= kg_finish;
      if (kg_finish) begin
        target_slot <= slot_of_next;
      end
    end
  end

  // SEARCH PACKETS
  // Packet i is accepted from the end of the line-buffer reads of target i-1.
  logic [3:0] search_count;              // search packets started, less one

  always_ff @(posedge clk) begin
    if (rst) begin
      search_count <= 4'd0;
      srch_load_start <= 1'b0;
    end else if (take) begin
      search_count <= 4'd0;
      srch_load_start <= 1'b1;
    end else begin
      srch_load_start <= busy & search_free & (search_count != last_index);
      if (busy && search_free && search_count != last_index) begin
        search_count <= search_count + 4'd1;
      end
    end
  end

  // TARGET COMPLETION
  logic       target_event;
  logic       list_event;
  logic [3:0] done_count;
  logic [3:0] done_count_next;
  logic [3:0] corr_count_next;
  logic [1:0] corr_ahead;                // correlations started, less targets done
  logic [1:0] corr_ahead_next;
  logic       busy_next;
  logic       kernels_next;              // DMA side in kernel generation next cycle

  assign target_event = busy & target_done;
  assign list_event = target_event & (done_count == last_index);

  always_comb begin
    done_count_next = done_count;
    corr_count_next = corr_count;
    corr_ahead_next = corr_ahead + {1'b0, kg_finish} - {1'b0, target_event};
    busy_next = busy;
    if (take) begin
      done_count_next = 4'd0;
      corr_count_next = 4'd0;
      corr_ahead_next = 2'd0;
      busy_next = 1'b1;
    end else begin
      if (target_event) begin
        done_count_next = done_count + 4'd1;
      end
      if (kg_finish) begin
        corr_count_next = corr_count + 4'd1;
      end
      if (list_event) begin
        busy_next = 1'b0;
      end
    end
    if (rst) begin
      done_count_next = 4'd0;
      corr_count_next = 4'd0;
      corr_ahead_next = 2'd0;
      busy_next = 1'b0;
    end
  end

  assign kernels_next = ~rst & (dma_state_next == DmaKernels);

  // The oldest target not yet done is the one reported. It is in correlation once its
  // correlation has started, and in kernel generation while the DMA side works on it.
  always_ff @(posedge clk) begin
    done_count <= done_count_next;
    corr_count <= corr_count_next;
    corr_ahead <= corr_ahead_next;
    busy <= busy_next;
    target_index <= busy_next ? done_count_next : 4'd0;
    if (!busy_next) begin
      phase <= 2'd0;
    end else if (corr_ahead_next != 2'd0) begin
      phase <= 2'd2;
    end else if (kernels_next) begin
      phase <= 2'd1;
    end else begin
      phase <= 2'd0;
    end
  end

  assign targets_done = {4'd0, done_count};

  // DONE EVENTS
  // Events wait here until the register file takes them. A register reset drops
  // them, because the register file has returned to its reset values anyway.
  logic pend_target;
  logic pend_list;
  logic done_raise;

  assign done_raise = (pend_target | pend_list) & ~done_req & ~done_ack;

  always_ff @(posedge clk) begin
    if (rst || reg_rst) begin
      pend_target <= 1'b0;
      pend_list <= 1'b0;
      done_req <= 1'b0;
      done_kind <= 2'd0;
    end else begin
      pend_target <= (pend_target & ~done_raise) | target_event;
      pend_list <= (pend_list & ~done_raise) | list_event;
      done_req <= done_raise | (done_req & ~done_ack);
      if (done_raise) begin
        done_kind <= {pend_list, pend_target};
      end
    end
  end

  // ERROR EVENTS
  logic [1:0] pend_err;
  logic       err_raise;

  assign err_raise = (|pend_err) & ~(|err_req) & ~err_ack;

  always_ff @(posedge clk) begin
    if (rst || reg_rst) begin
      pend_err <= 2'd0;
      err_req <= 2'd0;
    end else begin
      pend_err <= (pend_err & ~{2{err_raise}}) | {srch_last_err, dma_last_err};
      if (err_raise) begin
        err_req <= pend_err;
      end else if (err_ack) begin
        err_req <= 2'd0;
      end
    end
  end

  // CLIP EVENTS
  logic [1:0] pend_clip;
  logic       clip_raise;

  assign clip_raise = (|pend_clip) & ~(|clip_req) & ~clip_ack;

  always_ff @(posedge clk) begin
    if (rst || reg_rst) begin
      pend_clip <= 2'd0;
      clip_req <= 2'd0;
    end else begin
      pend_clip <= (pend_clip & ~{2{clip_raise}}) | {result_clip, kernel_clip};
      if (clip_raise) begin
        clip_req <= pend_clip;
      end else if (clip_ack) begin
        clip_req <= 2'd0;
      end
    end
  end

endmodule
