diff --git a/rtl/rpn_csr.sv b/rtl/rpn_csr.sv
index d345117..1bc605a 100644
--- a/rtl/rpn_csr.sv
+++ b/rtl/rpn_csr.sv
@@ -38,6 +38,8 @@ module rpn_csr #(
   output logic         done_ack,
   input  logic [1:0]   err_req,            // bit 0 DMA_LAST_ERR, bit 1 SRCH_LAST_ERR
   output logic         err_ack,
+  input  logic [1:0]   clip_req,           // bit 0 KERNEL_CLIP, bit 1 RESULT_CLIP
+  output logic         clip_ack,
   input  logic         busy,
   input  logic [3:0]   target_index,
   input  logic [1:0]   phase,
@@ -254,8 +256,8 @@ module rpn_csr #(
   assign csr_arready = arready_q;
 
   // REGISTERS
-  logic [4:0]  irq_status;
-  logic [4:0]  irq_enable;
+  logic [6:0]  irq_status;
+  logic [6:0]  irq_enable;
   logic [2:0]  anchors;
   logic [3:0]  list_count;
   logic [31:0] list_slot0;
@@ -339,26 +341,41 @@ module rpn_csr #(
     end
   end
 
+  // CLIP EVENTS
+  logic clip_take;
+
+  assign clip_take = (|clip_req) & ~clip_ack & ~core_rst;
+
+  always_ff @(posedge reg_clk) begin
+    if (reg_rst) begin
+      clip_ack <= 1'b0;
+    end else begin
+      clip_ack <= clip_take | (clip_ack & (|clip_req));
+    end
+  end
+
   // INTERRUPT
   // A 1 written to IRQ_STATUS in the cycle in which the hardware sets the bit leaves it set.
-  logic [4:0] irq_set;
-  logic [4:0] irq_clear;
-  logic [4:0] irq_status_next;
-  logic [4:0] irq_enable_next;
+  logic [6:0] irq_set;
+  logic [6:0] irq_clear;
+  logic [6:0] irq_status_next;
+  logic [6:0] irq_enable_next;
 
   assign irq_set[0] = done_take & done_kind[1];
   assign irq_set[1] = done_take & done_kind[0];
   assign irq_set[2] = err_take & err_req[0];
   assign irq_set[3] = err_take & err_req[1];
   assign irq_set[4] = start_error;
-  assign irq_clear = (write_irq_status & w_strb[0]) ? w_data[4:0] : 5'd0;
+  assign irq_set[5] = clip_take & clip_req[0];
+  assign irq_set[6] = clip_take & clip_req[1];
+  assign irq_clear = (write_irq_status & w_strb[0]) ? w_data[6:0] : 7'd0;
 
   always_comb begin
     irq_status_next = (irq_status & ~irq_clear) | irq_set;
-    irq_enable_next = write_irq_enable ? w_data[4:0] : irq_enable;
+    irq_enable_next = write_irq_enable ? w_data[6:0] : irq_enable;
     if (reg_rst) begin
-      irq_status_next = 5'd0;
-      irq_enable_next = 5'd0;
+      irq_status_next = 7'd0;
+      irq_enable_next = 7'd0;
     end
   end
 
@@ -379,8 +396,8 @@ module rpn_csr #(
       WordConfig:      read_value = ConfigValue;
       WordCtrl:        read_value = 32'd0;
       WordStatus:      read_value = {8'd0, targets_done, 6'd0, phase, target_index, 3'd0, busy};
-      WordIrqStatus:   read_value = {27'd0, irq_status};
-      WordIrqEnable:   read_value = {27'd0, irq_enable};
+      WordIrqStatus:   read_value = {25'd0, irq_status};
+      WordIrqEnable:   read_value = {25'd0, irq_enable};
       WordAnchors:     read_value = {29'd0, anchors};
       WordListCount:   read_value = {28'd0, list_count};
       WordListSlot0:   read_value = list_slot0;
diff --git a/rtl/rpn_kg_requant.sv b/rtl/rpn_kg_requant.sv
index a7b4a79..333ac68 100644
--- a/rtl/rpn_kg_requant.sv
+++ b/rtl/rpn_kg_requant.sv
@@ -10,6 +10,7 @@ module rpn_kg_requant #(
   input  logic [15:0]   kg_mult,
   input  logic [3:0]    kg_shift,
   output logic          kg_done,
+  output logic          kernel_clip,
 
   // HOLDING REGISTERS
   input  logic          hold_valid,
@@ -253,6 +254,35 @@ module rpn_kg_requant #(
 
   assign ks_wr_data = wr_data_q;
 
+  // CLIP FLAG
+  // A clip is flagged in the cycle in which its word is written, like a result at its
+  // hand-over, so that a register reset ending just before the write cannot drop it.
+  // word_clip_q gathers the lanes from the clamp's own input, and in a straddling group
+  // only the lanes that the pass writes.
+  logic         clamped;
+  logic [N-1:0] lane_clip;
+  logic         word_clip_q;
+
+  assign clamped = (shifted_q > 33'sd254) | (shifted_q < -33'sd257);
+
+  always_comb begin
+    for (int n = 0; n < N; n++) begin
+      lane_clip[n] = clamped & (step_q == 4'(6 + n)) & (channel[n][10:4] == part_q);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    word_clip_q <= (|lane_clip) | (word_clip_q & (step_q != 4'd6));
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      kernel_clip <= 1'b0;
+    end else begin
+      kernel_clip <= word_clip_q & (step_q == 4'(MERGE_STEP));
+    end
+  end
+
 `ifndef SYNTHESIS
   // Checks start with the first reset, so a random start state is not judged.
   logic checks_armed = 1'b0;
diff --git a/rtl/rpn_out_requant.sv b/rtl/rpn_out_requant.sv
index 3a68f61..1fed247 100644
--- a/rtl/rpn_out_requant.sv
+++ b/rtl/rpn_out_requant.sv
@@ -20,7 +20,10 @@ module rpn_out_requant (
   output logic        rq_valid,
   output logic [15:0] rq_value,
   output logic        rq_line_end,
-  output logic        rq_target_end
+  output logic        rq_target_end,
+
+  // SEQUENCER
+  output logic        result_clip
 );
 
   // A new sum comes at most once every 64 cycles, one for each 64 correlation
@@ -117,6 +120,15 @@ module rpn_out_requant (
     end
   end
 
+  // CLIP FLAG
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      result_clip <= 1'b0;
+    end else begin
+      result_clip <= round_done & (above | below);
+    end
+  end
+
 `ifndef SYNTHESIS
   // Checks start with the first reset, so a random start state is not judged.
   logic checks_armed = 1'b0;
diff --git a/rtl/rpn_sequencer.sv b/rtl/rpn_sequencer.sv
index 148592e..bd29d35 100644
--- a/rtl/rpn_sequencer.sv
+++ b/rtl/rpn_sequencer.sv
@@ -18,6 +18,8 @@ module rpn_sequencer (
   input  logic         done_ack,
   output logic [1:0]   err_req,            // bit 0 DMA_LAST_ERR, bit 1 SRCH_LAST_ERR
   input  logic         err_ack,
+  output logic [1:0]   clip_req,           // bit 0 KERNEL_CLIP, bit 1 RESULT_CLIP
+  input  logic         clip_ack,
   output logic         busy,
   output logic [3:0]   target_index,
   output logic [1:0]   phase,
@@ -28,6 +30,7 @@ module rpn_sequencer (
   input  logic         tmpl_load_done,
   output logic         kg_start,
   input  logic         kg_done,
+  input  logic         kernel_clip,
   input  logic         dma_last_err,
   output logic [4:0]   kernel_count,
   output logic [15:0]  kg_mult,
@@ -40,6 +43,7 @@ module rpn_sequencer (
   input  logic         kernels_free,
   input  logic         target_done,
   input  logic         srch_last_err,
+  input  logic         result_clip,
   output logic [15:0]  cls_mult,
   output logic [3:0]   cls_shift,
   output logic [15:0]  box_mult,
@@ -323,4 +327,24 @@ module rpn_sequencer (
     end
   end
 
+  // CLIP EVENTS
+  logic [1:0] pend_clip;
+  logic       clip_raise;
+
+  assign clip_raise = (|pend_clip) & ~(|clip_req) & ~clip_ack;
+
+  always_ff @(posedge clk) begin
+    if (rst || reg_rst) begin
+      pend_clip <= 2'd0;
+      clip_req <= 2'd0;
+    end else begin
+      pend_clip <= (pend_clip & ~{2{clip_raise}}) | {result_clip, kernel_clip};
+      if (clip_raise) begin
+        clip_req <= pend_clip;
+      end else if (clip_ack) begin
+        clip_req <= 2'd0;
+      end
+    end
+  end
+
 endmodule
diff --git a/rtl/uakari_rpn.sv b/rtl/uakari_rpn.sv
index 15fc3a7..4e3ab48 100644
--- a/rtl/uakari_rpn.sv
+++ b/rtl/uakari_rpn.sv
@@ -132,6 +132,8 @@ module uakari_rpn #(
   logic        done_ack;
   logic [1:0]  err_req;
   logic        err_ack;
+  logic [1:0]  clip_req;
+  logic        clip_ack;
   logic        busy;
   logic [3:0]  target_index;
   logic [1:0]  phase;
@@ -175,6 +177,8 @@ module uakari_rpn #(
     .done_ack      (done_ack),
     .err_req       (err_req),
     .err_ack       (err_ack),
+    .clip_req      (clip_req),
+    .clip_ack      (clip_ack),
     .busy          (busy),
     .target_index  (target_index),
     .phase         (phase),
@@ -193,6 +197,7 @@ module uakari_rpn #(
   logic        kg_start;
   logic        kg_done;
   logic        dma_last_err;
+  logic        kernel_clip;
   logic [4:0]  kernel_count;
   logic [15:0] kg_mult;
   logic [3:0]  kg_shift;
@@ -202,6 +207,7 @@ module uakari_rpn #(
   logic        kernels_free;
   logic        target_done;
   logic        srch_last_err;
+  logic        result_clip;
   logic [15:0] cls_mult;
   logic [3:0]  cls_shift;
   logic [15:0] box_mult;
@@ -225,6 +231,8 @@ module uakari_rpn #(
     .done_ack        (done_ack),
     .err_req         (err_req),
     .err_ack         (err_ack),
+    .clip_req        (clip_req),
+    .clip_ack        (clip_ack),
     .busy            (busy),
     .target_index    (target_index),
     .phase           (phase),
@@ -234,6 +242,7 @@ module uakari_rpn #(
     .kg_start        (kg_start),
     .kg_done         (kg_done),
     .dma_last_err    (dma_last_err),
+    .kernel_clip     (kernel_clip),
     .kernel_count    (kernel_count),
     .kg_mult         (kg_mult),
     .kg_shift        (kg_shift),
@@ -243,6 +252,7 @@ module uakari_rpn #(
     .kernels_free    (kernels_free),
     .target_done     (target_done),
     .srch_last_err   (srch_last_err),
+    .result_clip     (result_clip),
     .cls_mult        (cls_mult),
     .cls_shift       (cls_shift),
     .box_mult        (box_mult),
@@ -381,6 +391,7 @@ module uakari_rpn #(
     .kg_mult      (kg_mult),
     .kg_shift     (kg_shift),
     .kg_done      (kg_done),
+    .kernel_clip  (kernel_clip),
     .hold_valid   (hold_valid),
     .hold_base    (hold_base),
     .hold_tap     (hold_tap),
@@ -523,7 +534,8 @@ module uakari_rpn #(
     .rq_valid        (rq_valid),
     .rq_value        (rq_value),
     .rq_line_end     (rq_line_end),
-    .rq_target_end   (rq_target_end)
+    .rq_target_end   (rq_target_end),
+    .result_clip     (result_clip)
   );
 
   rpn_result_out u_result_out (
