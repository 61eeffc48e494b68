==========================
Uakari-RPN interface
==========================

The block has three AXI4-Stream ports, one AXI4-Lite register port, the
clock, reset and test pins, and the interrupt. Everything needed to verify the
block from its ports is given here. Timing budgets count from the mean clock
arrival at the registers. Every output comes straight from a flop, except
``dma_tready``, ``srch_tready`` and ``res_tvalid``, each of which is a flop
ANDed with the synchronized core reset.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - clk
     - in
     - 1
     - 
     - south
     - core clock, 1.125 GHz
   * - core_rst_n
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - reg_rst_n
     - in
     - 1
     - async
     - south
     - register reset, active low
   * - scan_clk0 .. scan_clk3
     - in
     - 1 each
     - 
     - south
     - shift and capture clocks, 100 MHz, rising at 0, 2.5, 5, 7.5 ns
   * - test_mode
     - in
     - 1
     - static
     - south
     - 1 in shift and capture
   * - scan_en
     - in
     - 1
     - scan
     - south
     - 1 in shift
   * - scan_in
     - in
     - 16
     - scan
     - south
     - chain inputs
   * - scan_out
     - out
     - 16
     - scan
     - south
     - chain outputs, low when test_mode is 0
   * - mbist_mode
     - in
     - 1
     - static
     - south
     - 1 runs memory BIST. It changes while clk is stopped or the core reset
       is asserted, because its paths are bounded at 4 ns and not timed to
       clk. The plan (Memory BIST) gives the reaction to a change with clk
       running, which the top must then time itself
   * - mbist_done, mbist_fail
     - out
     - 1 each
     - clk
     - south
     - BIST finished, BIST found a fault
   * - dma_tdata, dma_tvalid, dma_tlast
     - in
     - 128, 1, 1
     - clk
     - north
     - template and weight stream
   * - dma_tready
     - out
     - 1
     - clk
     - north
     - 
   * - srch_tdata, srch_tvalid, srch_tlast
     - in
     - 128, 1, 1
     - clk
     - west
     - search stream
   * - srch_tready
     - out
     - 1
     - clk
     - west
     - 
   * - res_tdata, res_tkeep, res_tuser, res_tlast, res_tvalid
     - out
     - 64, 8, 4, 1, 1
     - clk
     - east
     - result stream, res_tuser is the target slot
   * - res_tready
     - in
     - 1
     - clk
     - east
     - 
   * - csr_aw*, csr_w*, csr_b*, csr_ar*, csr_r*
     - 
     - AXI4-Lite
     - reg_clk
     - north
     - register port, 12-bit address, 32-bit data
   * - reg_clk_phase
     - out
     - 1
     - clk
     - north
     - high in the clk cycle that ends in a reg_clk rising edge
   * - irq
     - out
     - 1
     - reg_clk
     - north
     - interrupt, active high, level

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - dma_*
     - 450 ps
     - 400 ps
   * - srch_*
     - 350 ps
     - 400 ps
   * - res_*
     - 450 ps (res_tready)
     - 400 ps
   * - csr_*
     - 800 ps against reg_clk
     - 800 ps against reg_clk
   * - reg_clk_phase, irq, mbist_done, mbist_fail
     - 
     - 400 ps
   * - every port in shift and capture
     - 4 ns
     - 4 ns

Ports are driven by BUFx4_ASAP7_75t_R and load 10 fF.

Register clock
--------------

reg_clk runs at half the clk rate. The register master must run on the same
edges, so it takes its phase from ``reg_clk_phase``: the csr_* inputs are
sampled, and the csr_* outputs and ``irq`` change, only at the end of a clk
cycle in which ``reg_clk_phase`` is high. While both resets are asserted
reg_clk runs at the full rate and ``reg_clk_phase`` is high in every cycle.

Streams
=======

All three streams follow AXI4-Stream: a beat moves in a cycle where valid and
ready are both high. Bytes are little-endian: byte ``i`` of a beat is
``tdata[8i+7:8i]``. All values are two's complement.

DMA stream
----------

For each target in list order the DMA stream carries two packets.

.. list-table::
   :header-rows: 1

   * - packet
     - beats
     - byte order
   * - template
     - 144
     - byte ``36c + 6r + q`` is ``T[c][r][q]``
   * - weights
     - 2,304 K (69,120 at five anchors)
     - as in the plan's weight stream order, for the N in CONFIG

``K`` is six times the ANCHORS field copied at the start. Byte ``b`` of a
packet is in beat ``b >> 4`` at byte ``b & 15``.

``dma_tready`` is high only while the sequencer expects a packet of this
target and there is room: during the template load, and during kernel
generation while the weight FIFO has room. It is low before the first start,
after the list ends, during and after a core reset until the next start, and
in bist mode.

Search stream
-------------

One packet a target, 1,936 beats. Beat ``4(22r + q) + g`` carries channels
``16g`` to ``16g+15`` of pixel ``(r, q)``, channel ``16g+i`` in byte ``i``.
``srch_tready`` is high while a line-buffer slot for the next beat is free.
It is low before the first start, after the list ends, during and after a
core reset until the next start, and in bist mode.

TLAST on input streams
----------------------

Packets are framed by their beat counts, never by TLAST. A beat whose TLAST
does not match its position (high before the last beat of a packet, or low
on the last) is used as data all the same and sets the sticky bit
IRQ_STATUS.DMA_LAST_ERR or IRQ_STATUS.SRCH_LAST_ERR. So an early TLAST costs
nothing but the flag, and a late one is taken as the first beat of the next
packet, with the flag set.

A core reset drops a TLAST-error event that has not reached IRQ_STATUS, so a
mismatched beat accepted within 32 clk cycles before edge F + 2 may or may not
set its bit. After a register reset, a mismatched beat accepted before edge R
is dropped, and one from R + 2 on sets its bit. At R and R + 1 the outcome is
free. F and R are the edges defined in Resets at the ports.

Result stream
-------------

For each target the results leave in the order of the correlation walk. For
each output row ``y`` (0 to 18) and kernel ``k`` (0 to K-1) there are five
beats. Beat ``b`` of that line carries ``RES[k][y][4b+e]`` in
``res_tdata[16e+15:16e]`` for ``e`` = 0 to 3. The fifth beat carries
columns 16 to 18 and has ``res_tkeep = 8'h3F``, with ``res_tdata[63:48]``
zero. Every other beat has ``res_tkeep = 8'hFF``. ``res_tuser`` is the
target's slot number from the list. ``res_tlast`` is high on the last beat of
the target (y = 18, k = K-1, b = 4). A target has ``95 K`` beats (2,850 at
five anchors).

``res_tready`` may be low for any time. Correlation stalls when the result
FIFO is full, and no beat is lost or repeated. Once ``res_tvalid`` is high,
the beat and ``res_tvalid`` stay until accepted, unless a core reset
withdraws it.

Registers
=========

The register port is an AXI4-Lite slave on reg_clk with 12-bit byte
addresses. Registers are 32 bits at word addresses. ``csr_wstrb`` masks the
bytes of a write. The low two address bits are ignored. A read of an address
that is not listed returns 0 with ``SLVERR``, and a write to it has no effect
and is answered with ``SLVERR``. Every other access is answered with
``OKAY``. Fields not listed read as 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5250_4E01
     - block identifier
   * - 0x004
     - CONFIG
     - RO
     - 0x0000_0CD2 at N = 2, 0x0000_0CD3 at N = 3
     - [1:0] KG_CHANNELS (N), [7:4] macro count minus 1 (13), [12:8] maximum targets (12)
   * - 0x008
     - CTRL
     - WO
     - 0
     - [0] START: write 1 to start the list. Reads as 0
   * - 0x00C
     - STATUS
     - RO
     - 0
     - [0] BUSY, [7:4] index of the oldest target not yet done, [9:8] its phase (0 template, 1 kernel generation, 2 correlation), [23:16] TARGETS_DONE since the last start. Index and phase read 0 when BUSY is 0
   * - 0x010
     - IRQ_STATUS
     - W1C
     - 0
     - [0] LIST_DONE, [1] TARGET_DONE, [2] DMA_LAST_ERR, [3] SRCH_LAST_ERR, [4] START_ERR, [5] KERNEL_CLIP, [6] RESULT_CLIP
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0
     - same bits as IRQ_STATUS
   * - 0x018
     - ANCHORS
     - RW
     - 5
     - [2:0] number of anchors, 1 to 5. A write of 0 stores 1, and a write above 5 stores 5
   * - 0x01C
     - LIST_COUNT
     - RW
     - 1
     - [3:0] number of targets, 1 to 12. A write of 0 stores 1, and a write above 12 stores 12
   * - 0x020
     - LIST_SLOT0
     - RW
     - 0x7654_3210
     - slot number of targets 0 to 7, four bits each, target 0 in [3:0]
   * - 0x024
     - LIST_SLOT1
     - RW
     - 0x0000_BA98
     - slot number of targets 8 to 11, [15:0]
   * - 0x028
     - KG_SCALE
     - RW
     - 0x0000_8000
     - [15:0] KG_MULT, [19:16] KG_SHIFT
   * - 0x02C
     - CLS_SCALE
     - RW
     - 0x0000_8000
     - [15:0] CLS_MULT, [19:16] CLS_SHIFT
   * - 0x030
     - BOX_SCALE
     - RW
     - 0x0000_8000
     - [15:0] BOX_MULT, [19:16] BOX_SHIFT
   * - 0x034
     - MBIST_STATUS
     - RO
     - 0
     - [13:0] fail bit of each macro, [16] DONE. Macros 0 and 1 are the template, 2 to 9 the kernel-store banks, 10 to 13 the line buffer

``irq`` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set, and
follows a change of either register within 6 clk cycles. An event (the last
result beat of a target, a mismatched TLAST, a START while busy) sets its
IRQ_STATUS bit within 32 clk cycles. STATUS.BUSY reads 1 from the response to
START until the last result beat of the list, and 0 within 32 clk cycles after
that beat or after a core reset. TARGETS_DONE reads 0 after a core reset.
STATUS shows the sequencer, which a register reset alone leaves as it is.
Its fields follow within 32 clk cycles. TARGETS_DONE and the index advance
after a target's last result beat. For the target shown, the phase is 1 from
its last template beat and 2 from the end of its kernel generation, which
lies between its last weight beat and its first result beat.
Writes to read-only registers are answered with OKAY and have no effect. The last
target of a list sets TARGET_DONE and LIST_DONE together. The stream sources
drive TLAST high on the last beat of every packet.

Clip status
-----------

Two event bits report clips in the requantizers. Releases up to 1.2 read 0 in
IRQ_STATUS[6:5] and IRQ_ENABLE[6:5], and writes to them have no effect there.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 5
     - KERNEL_CLIP
     - the kernel requantizer clamps a kernel byte to -128 or 127 because
       the rounded value lies outside [-128, 127]
   * - 6
     - RESULT_CLIP
     - the output requantizer clamps a score or box offset to -32768 or
       32767 because the rounded value lies outside [-32768, 32767]

The rounded value is ``(v * M + 2^(15+S)) >> (16+S)`` of the requantizer
definition in the plan, before the clamp, so a rounded value that equals a
limit is not a clip. Every byte of every kernel that the target generates
counts, and every score and box offset.

Each bit is set no later than 32 clk cycles after the clipped value leaves
its requantizer, which for a kernel byte is its write to the kernel store and
for a result its hand-over to the result packer. At the ports this means that
KERNEL_CLIP is set before the first result beat of the target is offered, and
RESULT_CLIP no later than 32 clk cycles after the beat that carries the
clipped result is accepted. Every clip sets its bit. Clips before a clear
leave the bit set once, and a clip after the clear sets it again.

The bits are cleared by a 1 written to them and by the register reset. The
event bits 0 to 4 keep their value through a core reset, and so do bits 5 and
6: a core reset leaves IRQ_STATUS and ``irq`` as they are. It drops a clip
that has not yet reached IRQ_STATUS, so after a core reset in the middle of a
clipping target each bit reads as before the reset or set. After a register
reset the bits read 0 until a clip that leaves its requantizer from the
second clk edge after the first edge that samples ``reg_rst_n`` high sets
them. Clips before that first edge are dropped, and between the two the
outcome is free. ``irq`` follows bits 5 and 6 through IRQ_ENABLE[6:5] as it
follows bits 0 to 4.

Requests that meet
==================

- A read returns the value that the register holds before the reg_clk edge
  at which its data appears on csr_rdata. That is the first reg_clk edge
  after its address handshake at which no earlier read response still waits
  for csr_rready. A write takes effect at the reg_clk edge after both its
  address and data are held, and its response rises at that edge.
- csr_awready and csr_wready are low from the handshake of a write's address
  and data until the reg_clk edge at which its response is accepted, so the
  next write is taken from the following reg_clk edge. Reads can follow at
  one a reg_clk cycle.
- The write response to CTRL.START is held until the sequencer takes the
  start, or a reset cancels it. STATUS.BUSY reads 1 once that response is
  given, unless a core or register reset cancelled the start. A START in
  bist mode is taken, and the list stalls because the streams are closed.
- A START whose write takes effect at a reg_clk edge from F + 2 to R + 1 of a
  core reset is answered OKAY and dropped without START_ERR. Up to F + 1 it is
  handled as without the reset, which then cancels the start or abandons the
  list. From R + 2 on, it starts a list. The register reset is in the table
  of Resets at the ports.
- A START whose write takes effect at or before the first clk edge after the
  handshake of the list's last result beat sets START_ERR. From the second
  edge on, it starts a new list.
- The clamps of ANCHORS and LIST_COUNT apply to the field bits alone
  (``wdata[2:0]`` and ``wdata[3:0]``), which change only with ``wstrb[0]``.
  A write of 8 to ANCHORS therefore stores 1.
- Write address and write data may arrive in either order or together. The
  write takes effect in the cycle in which both have been accepted, and the
  response follows. A new write address is not accepted until the response
  of the last write has been accepted.
- CTRL.START while the list runs, or while a start is being handed over:
  ignored, and IRQ_STATUS.START_ERR is set.
- Writes to ANCHORS, LIST_COUNT, LIST_SLOT*, and the scale registers while
  the list runs: stored at once and read back, used from the next start.
- IRQ_STATUS written with a 1 in a bit in the same cycle as the hardware sets
  that bit: the bit stays set.
- A beat on the DMA or search stream before a start, after the list ends, or
  in bist mode: not accepted (ready is low), and it stays at the source.
- Beats of the next target's template and weights, and of the next search
  packet, are accepted only when the sequencer has reached them (see the
  plan's sequencer section), so their order against results is free.

Resets at the ports
===================

Each reset pin must be held low for at least 8 clk cycles with clk running.
Resets assert and release on clk edges after two synchronizer stages. F and R
are the first clk edges that sample the pin low and high. The core reset
clears state at edge F + 2. ``dma_tready``, ``srch_tready`` and ``res_tvalid`` are gated by
the synchronized core reset itself, so they are low after edge F + 1.

.. list-table::
   :header-rows: 1

   * - port group
     - core reset alone
     - register reset alone
   * - dma_tready, srch_tready
     - low after edge F + 1, until the next start
     - unchanged
   * - res_tvalid
     - low after edge F + 1
     - unchanged
   * - csr_awready, csr_wready, csr_arready
     - unchanged
     - low from edge E1 until the first reg_clk edge after the release, so no
       request is handed over while the register logic is in reset. A request
       handed over up to E1 is answered
   * - csr_bvalid, csr_rvalid
     - unchanged
     - low from edge E3. A response that is not accepted by E3 is withdrawn
   * - irq
     - unchanged
     - low from edge E3
   * - mbist_done, mbist_fail
     - low from the third clk edge after the pin falls (F + 2)
     - unchanged
   * - reg_clk_phase
     - keeps toggling
     - keeps toggling

For the register reset, E1 is the first reg_clk edge that sees the
synchronized reset, which is F + 2 or F + 3. The readys fall at E1, and the register
logic takes the reset two reg_clk edges later, at E3 (F + 6 or F + 7): the
registers return to their reset values, IRQ_STATUS and ``irq`` clear, and the
channels return to idle. A read or write handed over at E1 or before is
answered. Unless an earlier response is still waiting, its response rises by
E2, and a master that accepts it at once does so by E3. A write takes effect
at E2 at the latest, and E3 then clears it with the other registers. A write whose address was
handed over by E1 but not its data, or the other way round, is dropped. Both
resets together act the same way, with reg_clk at the full clk rate from the
first reg_clk edge that sees both.

A START write to an idle block and a register reset of minimum length meet
as follows. Edge H is the clk edge at which the later of the AW and W
handshakes of the write completes.

.. list-table::
   :header-rows: 1

   * - first low sample
     - outcome after the reset
   * - F up to H + 2
     - The start is lost. STATUS.BUSY reads 0, ``dma_tready`` and
       ``srch_tready`` stay low, and no result beat or done event follows.
   * - F from H + 3
     - The start was taken at edge H + 4. STATUS.BUSY reads 1, the template
       is accepted, and the list runs to its results and done events as after
       any other start.

The START write is answered OKAY in every row. Its response rises at edge
H + 2 for F up to H, where the write takes effect while the reset is seen and
is dropped without START_ERR, at H + 4 for F = H + 1 and H + 2, where rpn_csr
cancels the start it has not handed over, and at H + 6 from F = H + 3 on.
Each of these edges lies before E3, so a master that accepts the response at
once receives it. F earlier than H - 3 leaves no handshake at H, since the
readys are then low.

The first access after a reset ends may come in the first reg_clk cycle after
release and is served normally. A stream beat may be offered in the first
cycle after release and is accepted once a start has been taken.
