======================
Uakari-RPN unit ports
======================

These are the signals between units. Each unit runs on the clock the top
gives it and takes ``rst``, the synchronized core reset (active high, used
synchronously), unless a reg_clk unit takes ``reg_rst``. Pulses are one clk
cycle wide. Counts and indices are unsigned.

Sequencer and kernel generation
===============================

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - tmpl_load_start
     - rpn_sequencer
     - rpn_dma_in
     - pulse: accept the next 144-beat template packet into the template store
   * - tmpl_load_done
     - rpn_dma_in
     - rpn_sequencer
     - pulse: the last template word has been written
   * - kg_start
     - rpn_sequencer
     - rpn_dma_in, rpn_kg_array, rpn_kg_requant
     - pulse: accept the weight packet and run kernel generation
   * - kernel_count[4:0]
     - rpn_sequencer
     - every datapath unit
     - K = 6A, held from the start for the whole list
   * - kg_mult[15:0], kg_shift[3:0]
     - rpn_sequencer
     - rpn_kg_requant
     - held from the start
   * - kg_done
     - rpn_kg_requant
     - rpn_sequencer, top assertion
     - pulse in the cycle that issues the kernel-store write of word 0 of the final group
   * - kg_active
     - rpn_kg_array
     - rpn_clock_ctrl
     - array clock enable, high from kg_start to the last accumulate
   * - dma_last_err
     - rpn_dma_in
     - rpn_sequencer
     - pulse: a TLAST that does not match its beat position

Weight FIFO to array: ``wt_valid``, ``wt_ready``, ``wt_data[8N-1:0]`` (byte n
for output channel n of the group). The FIFO holds three beats and an unpack
register, and ``kg_start`` flushes it. The array stalls when ``wt_valid`` is
low.

Template write: ``tmpl_we``, ``tmpl_addr[5:0]``, ``tmpl_wdata0[143:0]``,
``tmpl_wdata1[143:0]`` (rows 0 to 2 and 3 to 5 of one channel).
``tmpl_load_done`` pulses in the cycle after the write of channel 63.

.. list-table:: Inside kernel generation
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - win_restart, win_step, win_tap[3:0]
     - rpn_kg_array
     - rpn_template_store
     - load the next channel into the window, move one tap step, current step
   * - win_data[127:0]
     - rpn_template_store
     - rpn_kg_array
     - window cell (y, x) in byte 4y+x
   * - hold_valid, hold_base[10:0]
     - rpn_kg_array
     - rpn_kg_requant
     - holding registers loaded, first output channel of their group
   * - hold_tap[3:0], hold_lane[1:0], hold_data[31:0]
     - rpn_kg_requant, rpn_kg_array
     - 
     - requantizer selects one holding register (tap, lane n) and reads its sum
   * - ks_old_rd_en
     - rpn_kg_requant
     - rpn_kernel_store
     - read the old word at ``ks_wr_word``, returned on ``ks_rd_data`` three cycles later

rpn_kg_array takes the ungated group clock (``clk``) for its loop control and
``kg_clk[3:0]`` for the MACs. A weight accepted in cycle t reaches the holding
register at the end of cycle t+6. ``kg_active`` rises in the cycle after
``kg_start`` and falls in the cycle after the final holding copy. The
requantizer updates one lane at a time, N+9 cycles for each
read-modify-write, and a group that straddles two channel groups writes the
upper channel group first. ``kg_start`` aborts an update in progress.

Kernel store read port
======================

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ks_rd_en, ks_rd_word[10:0]
     - rpn_corr_array
     - rpn_kernel_store
     - read word ``64k + 4t + g``
   * - ks_rd_data[127:0]
     - rpn_kernel_store
     - rpn_corr_array
     - valid exactly 3 cycles after ks_rd_en (``KS_READ_LATENCY``), channel ``16g+i`` in byte ``i``

Writes come only from rpn_kg_requant (``ks_wr_en``, ``ks_wr_word[10:0]``,
``ks_wr_data[127:0]``, and a read of the old word on the same port with the
same latency). Reads come only during correlation, so the two never meet.

Sequencer and correlation
=========================

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - srch_load_start
     - rpn_sequencer
     - rpn_search_in
     - pulse: accept the next 1,936-beat search packet
   * - corr_start
     - rpn_sequencer
     - rpn_corr_array
     - pulse: start correlation of the current target
   * - cls_mult, cls_shift, box_mult, box_shift
     - rpn_sequencer
     - rpn_out_requant
     - held from the start
   * - target_slot[3:0]
     - rpn_sequencer
     - rpn_result_out
     - slot of the target being correlated
   * - kernels_free
     - rpn_corr_array
     - rpn_sequencer
     - pulse: the last kernel word of the target has been read
   * - search_free
     - rpn_line_buffer
     - rpn_sequencer
     - pulse: the last line-buffer read of the target has been issued
   * - target_done
     - rpn_result_out
     - rpn_sequencer
     - pulse: the beat with res_tlast has been accepted
   * - corr_active
     - rpn_corr_array
     - rpn_clock_ctrl
     - array clock enable
   * - kernel_op_first
     - rpn_corr_array
     - top assertion
     - pulse in the cycle the kernel operand register first holds word 0 of a target
   * - srch_last_err
     - rpn_search_in
     - rpn_sequencer
     - pulse: a TLAST that does not match its beat position

Inside correlation
------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - lb_wr_en, lb_wr_pixel[6:0], lb_wr_group[1:0], lb_wr_row_end, lb_wr_data[127:0]
     - rpn_search_in
     - rpn_line_buffer
     - one search beat, written into the idle pair within one cycle
   * - lb_row_done
     - rpn_line_buffer
     - rpn_corr_array
     - pulse when the last beat of a row is in the macro
   * - lb_slot_free
     - rpn_corr_array
     - rpn_search_in
     - pulse when output row y of 1 or more starts, allowing one more row
   * - lb_rd_en, lb_rd_pixel[6:0], lb_rd_group[1:0], lb_rd_last
     - rpn_corr_array
     - rpn_line_buffer
     - read pixel ``22s + q``, group g, returned on ``lb_rd_data`` three cycles later
   * - res_almost_full
     - rpn_result_out
     - rpn_corr_array
     - result FIFO (four beats) holds three or more
   * - corr_valid, corr_sum[31:0], corr_cls, corr_line_end, corr_target_end
     - rpn_corr_array
     - rpn_out_requant
     - one finished sum, its scale choice and its place in the walk
   * - rq_valid, rq_value[15:0], rq_line_end, rq_target_end
     - rpn_out_requant
     - rpn_result_out
     - one requantized result

Kernel reads run one step ahead of line-buffer reads. Word 0 is read in the
``corr_start`` cycle, and ``kernel_op_first`` comes four cycles later.
``kernels_free`` pulses one cycle after the last kernel-store read is issued,
and ``search_free`` in the cycle the last line-buffer read reaches the macro.
Rows 0 to 4 may load after ``srch_load_start``. The output requantizer
multiplies one bit a cycle (16 cycles a result), because results come at
least 64 cycles apart. ``res_tuser`` is latched at each target's first
result.

The sequencer keeps this order for each target i: ``srch_load_start`` of
target i after ``search_free`` of target i-1 and before ``corr_start`` of
target i; ``corr_start`` one cycle after ``kg_done``; ``target_slot`` valid
from ``corr_start`` until ``kernels_free``.

Sequencer and register file
===========================

Configuration from rpn_csr to rpn_sequencer is level: ``cfg_anchors[2:0]``,
``cfg_count[3:0]``, ``cfg_slots[47:0]``, ``cfg_kg_scale[19:0]``,
``cfg_cls_scale[19:0]``, ``cfg_box_scale[19:0]``. The sequencer copies them
when it takes a start.

Hand-over signals: ``start_req`` (reg_clk flop) and ``start_ack`` (clk
flop); ``done_req``, ``done_kind[1:0]`` (bit 0 target done, bit 1 list done)
and ``done_ack``; error pulses are held in ``err_req[1:0]`` (DMA_LAST_ERR,
SRCH_LAST_ERR) with ``err_ack`` in the same way, and clip pulses in
``clip_req[1:0]`` (KERNEL_CLIP, RESULT_CLIP) with ``clip_ack``. The clip
pulses come to the sequencer as ``kernel_clip`` from rpn_kg_requant and
``result_clip`` from rpn_out_requant, one clk cycle each. Events that arrive
while a hand-over is open are merged into it. Status to the
register file: ``busy``, ``target_index[3:0]``, ``phase[1:0]``,
``targets_done[7:0]``, all clk flops. Both sides see the other domain's
synchronized reset.

Memory BIST
===========

rpn_mbist broadcasts to every collar: ``bist_sel`` (collars take the macro
when high), ``bist_ce``, ``bist_we``, ``bist_addr[7:0]``, ``bist_data``
(background polarity), ``bist_checker`` (checkerboard background) and
``bist_cmp`` (compare the read issued in this cycle). Each collar registers
the bus on arrival, compares the read data in 16-bit slices and returns a
sticky ``bist_fail`` three cycles after the macro samples the read, cleared by
``rst``. ``rpn_mbist`` gives ``status[16:0]`` (done in bit 16, fail bits in
13 to 0) to the register file. Units that own macros pass the bus
in and one fail bit for each macro out.

rpn_mbist_collar has parameters ``WIDTH`` and ``DEPTH``, a functional side
(``f_ce``, ``f_we``, ``f_addr``, ``f_wdata``, ``f_rdata``) and a macro side
(``m_ce``, ``m_we``, ``m_addr``, ``m_wdata``, ``m_rdata``) which connects to
an rpn_sram_* wrapper. The wrappers have ports ``clk``, ``ce``, ``we``,
``addr``, ``wdata`` and ``rdata``.

Clocks and resets
=================

rpn_clock_ctrl takes ``clk``, ``scan_clk[3:0]``, ``test_mode``, ``scan_en``,
``core_rst``, ``reg_rst``, ``kg_active`` and ``corr_active``, and gives
``group_clk[3:0]``, ``kg_clk[3:0]``, ``corr_clk[3:0]``, ``reg_clk`` and
``reg_clk_phase``. rpn_reset_sync takes ``clk``, ``rst_n`` and
``test_mode`` and gives ``rst``.

rpn_dma_in and rpn_search_in also take ``mbist_mode`` and keep their ready
low while it is 1. Their ready outputs are flops ANDed with ``~rst``, so they
fall at the same edge as the synchronized reset rises, as ``res_tvalid`` does.

The top assigns every other unit to one group clock. The kernel-generation
array puts MAC ``(y, x, n)`` on ``kg_clk[x]``, and the correlation array MAC
``i`` on ``corr_clk[i & 3]``. The top's group choices for the other units are
set after the first synthesis so that the groups' flop counts agree within
1%.

Instance names
==============

Constraints and flow scripts find cells by these names, so they are fixed.

.. list-table::
   :header-rows: 1

   * - instance
     - module
   * - u_core_reset_sync, u_reg_reset_sync
     - rpn_reset_sync (flops ``sync_q0``, ``sync_q1``)
   * - u_clock_ctrl
     - rpn_clock_ctrl, with ``u_group_mux0`` to ``u_group_mux3`` (rpn_clock_mux),
       ``u_reg_gate``, ``u_kg_gate0`` to ``u_kg_gate3`` and ``u_corr_gate0``
       to ``u_corr_gate3`` (rpn_clock_gate), and the phase flops
       ``reg_phase`` and ``reg_clk_phase``
   * - u_csr, u_sequencer, u_mbist
     - rpn_csr, rpn_sequencer, rpn_mbist
   * - u_dma_in, u_template_store, u_kg_array, u_kg_requant, u_kernel_store
     - kernel-generation units
   * - u_search_in, u_line_buffer, u_corr_array, u_out_requant, u_result_out
     - correlation units

Inside the wrappers, the kit cell is ``u_cell`` (rpn_clock_mux,
rpn_clock_gate) and the macro is ``u_macro`` (rpn_sram_*). The template
macros are ``u_template_store/u_bank0`` and ``u_bank1``, the kernel-store
banks ``u_kernel_store/u_bank0`` to ``u_bank7`` and the line-buffer macros
``u_line_buffer/u_bank0`` to ``u_bank3``, each an rpn_sram_* wrapper whose
collar is ``u_collar0`` and so on beside it.
