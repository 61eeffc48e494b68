==========================
Uakari-RPN block plan
==========================

Uakari-RPN is the up-channel region-proposal correlation head of the camera
tracking SoC. For each tracked target it turns a 6x6x64 INT8 template patch
and a streamed weight set into 30 kernels of 4x4x64, keeps them in an on-chip
kernel store, and correlates them over a 22x22x64 INT8 search patch. The
results leave as 16-bit scores and box offsets. One head serves up to 12
targets in each 60 fps frame.

The block is flat (one sign-off level, ``uakari_rpn``) in ASAP7 at 1.125 GHz,
with 14 SRAM macros and about 50,000 standard cells. This document is the
specification. Ports, registers and stream formats are in the interface
document (doc/interface.rst). The findings of the plan review are in
doc/design_review.rst.

Function
========

Kernel generation
-----------------

The template ``T[c][r][q]`` has 64 channels ``c`` of 6 rows ``r`` by 6
columns ``q``. The weight set ``W[o][c][dy][dx]`` has one 3x3x64 filter for
each of the ``64K`` output channels ``o``, where ``K = 6A`` is the number of
kernels and ``A`` is the number of anchors (1 to 5). Kernel generation is a
valid 3x3 convolution:

.. code-block:: text

   acc[o][y][x] = sum over c, dy, dx of T[c][y+dy][x+dx] * W[o][c][dy][dx]
                  (y, x in 0..3; signed 8-bit products; 32-bit sum)
   KER[k][t][j] = rq8(acc[64k + j][y][x])   with t = 4y + x

so kernel ``k`` holds 16 taps ``t`` of 64 channels ``j``.

Correlation
-----------

The search patch ``S[r][q][j]`` has 22 rows, 22 columns and 64 channels.
Each kernel is correlated over it without padding:

.. code-block:: text

   cor[k][y][x] = sum over ty, tx, j of KER[k][4ty+tx][j] * S[y+ty][x+tx][j]
                  (y, x in 0..18; 32-bit sum)
   RES[k][y][x] = rq16(cor[k][y][x])

Kernels ``6a`` and ``6a+1`` of anchor ``a`` give the two classification
scores, and kernels ``6a+2`` to ``6a+5`` the box offsets (dx, dy, dw, dh).

Requantizers
------------

Both requantizers scale a 32-bit sum by a 16-bit unsigned multiplier ``M``
and a right shift ``16 + S``, round half up, and saturate:

.. code-block:: text

   rq(v, M, S, lo, hi) = clamp((v * M + 2^(15+S)) >> (16+S), lo, hi)
   rq8(v)  = rq(v, KG_MULT, KG_SHIFT, -128, 127)
   rq16(v) = rq(v, CLS_MULT, CLS_SHIFT, -32768, 32767)  for kernels 6a, 6a+1
             rq(v, BOX_MULT, BOX_SHIFT, -32768, 32767)  for the other four

The product ``v * M`` is a 48-bit signed value, ``>>`` is an arithmetic
shift, and ``S`` is 0 to 15. No sum can wrap: a product of two INT8 values
lies in [-16,256, 16,384], so kernel-generation sums (576 products) lie in
[-9,363,456, 9,437,184] and correlation sums (1,024 products) in
[-16,646,144, 16,777,216]. A 32-bit value times 65,535 plus the largest
rounding term stays below 2^47. The reference model in model/rpn_model.py
implements exactly this arithmetic and is the reference for every result in
the testbench.

Throughput
==========

We count one cycle for each step of the innermost loop of each array.

.. list-table::
   :header-rows: 1

   * - phase
     - work per target
     - MACs per cycle
     - cycles (N = 2)
   * - kernel generation
     - 1,920 output channels x 16 positions x 576 taps
     - 16 N
     - 552,960
   * - correlation
     - 30 kernels x 361 positions x 1,024 taps
     - 16
     - 693,120

A target takes 1,246,080 cycles plus the hand-over between phases. Twelve
targets in 16.67 ms at 1.125 GHz allow 1,562,500 cycles a target, so we have
20% in hand. ``N`` is the number of output channels generated in parallel
(top parameter ``KG_CHANNELS``). N = 1 needs 1,799,040 cycles and misses the
frame budget, so only 2 and 3 are usable. N is chosen at the first synthesis
as the value whose logic cell count comes nearest 50,000. The first synthesis
gave 74,564 logic cells at N = 2 and 91,861 at N = 3, buffers aside, so the
block is built with N = 2 and ``KG_CHANNELS`` defaults to 2.

The two arrays never work on the same target at once, because the kernel
store holds one target's kernels. Kernel generation of target ``i+1`` starts
when correlation of target ``i`` has read its last kernel word. The template
of the next target is loaded during correlation, and the first five search
rows during kernel generation, so neither load adds to the target time.

The testbench measures the time from the first template beat accepted to the
last result beat accepted for one full-size target and prints it as
``FIGURE target_cycles``. The specification's bound is 1,562,500.

Units
=====

Every unit is one file under rtl/. SRAMs, clock gates, clock muxes and reset
synchronizers are used only through their wrappers.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - uakari_rpn
     - top, unit instances and clock group assignment
   * - rpn_csr
     - AXI4-Lite slave, register file, interrupt, on reg_clk
   * - rpn_sequencer
     - target list walk, phase control, start and done hand-over with rpn_csr
   * - rpn_dma_in
     - DMA stream intake, template writes, weight FIFO (N bytes a cycle out)
   * - rpn_template_store
     - two template macros, prefetch register, 6x6 window register
   * - rpn_kg_array, rpn_kg_mac
     - 16 x N MACs: 8x8 signed multiply, product register, one-cycle 32-bit accumulate, holding registers
   * - rpn_kg_requant
     - 32-bit to INT8 requantizer and kernel-store read-modify-write
   * - rpn_kernel_store
     - eight banks, write port from kernel generation, 128-bit read port to correlation
   * - rpn_search_in, rpn_line_buffer
     - search stream intake and the five-row line buffer
   * - rpn_corr_array
     - 16 MACs, pipelined adder tree, one-cycle 32-bit accumulate
   * - rpn_out_requant, rpn_result_out
     - 32-bit to INT16 requantizer, result FIFO and 64-bit result stream
   * - rpn_mbist, rpn_mbist_collar
     - March C- controller, one collar in front of each macro
   * - rpn_clock_ctrl
     - group clock muxes, register-clock gate and phase, unit clock gates
   * - rpn_reset_sync
     - reset synchronizer with test bypass
   * - rpn_clock_gate, rpn_clock_mux
     - wrappers of the kit's ICG and of a kit mux gate
   * - rpn_sram_64x256, rpn_sram_256x128, rpn_sram_256x64
     - wrappers of fakeram7_64x256, fakeram_256x128 and fakeram_256x64

Memories
========

All macros are single-port, with one-cycle registered reads and no write
mask. A write replaces the whole word.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - contents
   * - template
     - fakeram7_64x256
     - 2
     - word ``c`` holds channel ``c``. Macro 0 holds rows 0 to 2 (18 bytes,
       byte ``6r+q`` at bits ``8(6r+q)+7:8(6r+q)``), macro 1 rows 3 to 5 with
       row ``r`` at byte ``6(r-3)+q``. Bits 255:144 are written as zero
   * - kernel store
     - fakeram_256x128
     - 8
     - word ``w = 64k + 4t + g`` holds channels ``16g`` to ``16g+15`` of tap
       ``t`` of kernel ``k``, channel ``16g+i`` in byte ``i``. Bank ``w >> 8``,
       address ``w & 255``. 1,920 words of 2,048
   * - line buffer
     - fakeram_256x64
     - 4
     - five row slots of 22 pixels. Row ``r`` uses slot ``r mod 5``. Channel
       group ``g`` of pixel ``q`` in slot ``s`` lies in pair ``g mod 2``
       (macros 0 and 1, or 2 and 3) at address ``44s + 2q + (g >> 1)``, bytes
       0 to 7 of the group in the pair's first macro and 8 to 15 in the second

Kernel generation produces N channels of all 16 taps at a time, so it fills
kernel-store words by read-modify-write. The store is otherwise idle during
kernel generation. A group of N channels needs 16 read-modify-writes, or 32
when it straddles two channel groups (N = 3).

Kernel generation
=================

Loop order
----------

The N output channels ``pN`` to ``pN+N-1`` form group ``p``. There are
``P = 64K/N`` groups. Kernel generation walks

.. code-block:: text

   for p = P-1 down to 0          (group, descending)
     for c = 0 to 63              (input channel)
       for s = 0 to 8             (tap step)
         all 16 x N MACs: acc[n][y][x] += win[y][x] * w[n]

one tap step a cycle, so a group takes 576 cycles. The tap steps follow a
serpentine through the 3x3 taps:

.. list-table::
   :header-rows: 1

   * - step s
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - (dy, dx)
     - (0,0)
     - (0,1)
     - (0,2)
     - (1,2)
     - (1,1)
     - (1,0)
     - (2,0)
     - (2,1)
     - (2,2)

The window register holds the 36 bytes of one channel and moves by one cell
each step (left, left, up, right, right, up, left, left), so the MAC at
position (y, x) always reads window cell (y, x), which holds
``T[c][y+dy][x+dx]``. Each window byte fans out to N MACs and each weight
byte to 16. The prefetch register reads both template macros at address
``c+1`` during channel ``c``, so the window reloads in the cycle after step 8
without a bubble.

Weight stream order
-------------------

The weights arrive in the order the array consumes them:

.. code-block:: text

   for p = P-1 down to 0, for c = 0 to 63, for s = 0 to 8, for n = 0 to N-1:
       byte W[pN + n][c][dy(s)][dx(s)]

packed 16 bytes to a beat, first byte in ``dma_tdata[7:0]``. Weight
``W[pN+n][c][dy][dx]`` at step ``s`` is byte ``576N(P-1-p) + 9Nc + Ns + n``
of the packet, and a group takes 36N beats. The order depends on N, which
the CONFIG register reports. At N = 3 a step's three bytes can straddle two
beats.

Accumulate and hand-over
------------------------

Each MAC registers its 16-bit product and adds it to a 32-bit accumulator in
one cycle. No carry-save or split accumulator is used, and an assertion in
rpn_kg_mac checks that the accumulator changes by exactly the registered
product in the cycle after it is presented. After step 8 of channel 63 the 16
N sums are copied into holding registers and the accumulators restart with
the next group in the following cycle.

rpn_kg_requant takes the holding registers one channel at a time, requantizes
the 16 taps and updates the kernel-store words by read-modify-write, taps in
descending order (15 down to 0). The final group is channels 0 to N-1 of
kernel 0, so the last word written is word 0, ``(k, t, g) = (0, 0, 0)``,
which is the first word that correlation reads.

Correlation
===========

Correlation walks

.. code-block:: text

   for y = 0 to 18                (output row)
     for k = 0 to K-1             (kernel)
       for x = 0 to 18            (output column)
         for t = 0 to 15          (tap, ty = t >> 2, tx = t & 3)
           for g = 0 to 3         (channel group)
             sum of 16 products KER[k][t][16g+i] * S[y+ty][x+tx][16g+i]

one kernel word and one line-buffer word of 16 bytes a cycle. The 16
products are added by a pipelined adder tree whose output is accumulated in
one cycle into a 32-bit sum, so one result is complete every 64 cycles. The
line buffer's reads alternate between its two macro pairs every cycle
(``g`` even, then odd), so each pair is free every other cycle for writes.

The kernel side of the pipeline starts without waiting for search data. The
latency from the kernel-store write of word 0 to the cycle in which the
kernel operand register holds it is at most 8 cycles. An assertion in
rpn_corr_array checks it, and each bench run that finishes kernel generation
passes through it.

Correlation stalls when the search row it needs has not arrived or when the
result FIFO is full. Output row ``y`` needs rows ``y`` to ``y+3``. Row
``r`` may be written into its slot once output row ``r-4`` has started, so
row ``y+4`` loads while rows ``y`` to ``y+3`` are read.

Sequencer
=========

A start from the register port (CTRL.START) copies the target list and the
configuration registers into the sequencer, which then walks the list. Writes
to these registers while the list runs affect only the next start. For each
target ``i`` the sequencer runs

1. template load: 144 beats from the DMA stream into the template store,
2. kernel generation: the weight packet from the DMA stream,
3. correlation: the search packet from the search stream, results out,

with these overlaps: the template of target ``i+1`` loads once kernel
generation of target ``i`` has finished, and the search packet of target
``i`` is accepted from the end of correlation of target ``i-1``. The DMA
stream therefore carries template 0, weights 0, template 1, weights 1 and so
on, and the search stream carries one packet a target.

When the last result beat of a target is accepted, the sequencer raises a
target-done event, and after the last target a list-done event. Each event is
held until the register side has taken it.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - use
   * - clk
     - port
     - 0.8889 ns
     - core logic, streams, macros, reset synchronizers
   * - reg_clk
     - clk through the register-clock gate, enabled on alternate cycles
     - 1.7778 ns
     - AXI4-Lite, register file, interrupt
   * - scan_clk0 to scan_clk3
     - ports
     - 10 ns, rising at 0, 2.5, 5 and 7.5 ns
     - the four shift phases, in shift and in capture

The flops are split into four clock groups of equal size. Each group has its
own clock mux (clk in operation, its scan clock when ``test_mode`` is 1), its
own tree and four of the 16 scan chains. Group membership is fixed in the top
by instance. The register-clock gate sits after group 3's mux, so reg_clk
flops belong to group 3 and shift on scan_clk3. A gate adds about 40 ps,
where a divider flop and buffer would add about 106 ps against the 420 ps
limit on reg_clk.

The register-clock enable is a group 3 flop ``P``. Its next value is 1 while
both resets are asserted, and ``~P`` otherwise. reg_clk therefore runs at the
full clk rate while both resets are asserted, so that every reg_clk flop
sees its reset, and at half rate otherwise. The full rate is safe although
reg_clk paths are timed at half rate, because every reg_clk flop then loads
its reset value, which does not depend on other reg_clk flops. ``P`` has no
other reset, so a simulation from power-up must assert both resets together
before ``reg_clk`` is known. Either reset alone leaves the
phase running. The gate is transparent in test mode. ``reg_clk_phase`` is a
copy of ``P`` from its own flop, high in the clk cycle that ends in a reg_clk
rising edge.

Unit clock gates in rpn_clock_ctrl gate the kernel-generation array and the
correlation array, one gate for each unit and group. Each gate's functional
enable is the unit's activity ORed with the synchronized core reset, so every
flop behind a gate sees clock edges while the reset is asserted. Its test
enable is ``scan_en``.

Transfers between clk and reg_clk are synchronous, because reg_clk is derived
from clk. Paths from clk to reg_clk have one clk period, and paths from
reg_clk to clk also have one clk period in the worst alignment. Nothing
crosses between them without a register on each side.

Resets
======

There are two reset pins, ``core_rst_n`` for the clk domain and ``reg_rst_n``
for the reg_clk domain. Each passes through its own rpn_reset_sync on clk,
two flops deep, on both edges, so the reset asserts and releases only on clk
edges. The synchronized reset alone clears state and gates the ready outputs.
Every flop with a reset uses it synchronously, because ASAP7's scan flops
have no reset pin. In test mode the synchronizers are bypassed by the pins.

A reset pin must be held low for at least 8 clk cycles, with clk running.
That covers the two synchronizer stages, up to two clk cycles until the next
reg_clk edge, and, for the register reset, the two further reg_clk edges
after which the register logic takes it.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - core_rst_n alone
     - Clears the sequencer, intakes, arrays, FIFOs and the result stream.
       A running list is abandoned and a start not yet taken by the sequencer
       is cancelled. ``dma_tready`` and ``srch_tready`` are low from the first
       cycle of the synchronized reset and stay low until the next start, so
       beats that the sources still hold are not taken as a new template.
       Software must reset or flush both stream sources before that start.
       ``res_tvalid`` falls, and a beat that was offered is withdrawn. The
       register file keeps its contents, STATUS.BUSY reads 0 and no interrupt
       is raised. reg_clk keeps running.
   * - reg_rst_n alone
     - Clears the register file to its reset values, drops ``irq`` and
       returns the AXI4-Lite channels to idle. In rpn_csr the ready flops of
       the register port clear at the first reg_clk edge that sees the
       synchronized reset (E1) and stay low while it is asserted. The rest
       of the register logic takes the reset two reg_clk edges later (E3),
       from ``rst_seen_q``, two reg_clk flops that follow the synchronized
       reset, so a request handed over up to E1 is answered by E2 unless an
       earlier response still waits, and no request is handed over at an
       edge at which the register logic is in reset. A response not
       accepted by E3 is withdrawn. A running list goes on, and a done event
       raised during the reset is dropped. A start that the sequencer has not
       yet taken is cancelled.
   * - both
     - Everything above. reg_clk runs at the full clk rate while both are
       asserted and resumes at half rate. reg_clk_phase is high in the first
       clk cycle after release, so reg_clk rises at the end of that cycle, and
       low in the second.

Start and done hand-over
------------------------

A start is a four-phase hand-over. rpn_csr raises ``start_req`` (a reg_clk
flop) on a write of CTRL.START while idle. The sequencer takes it, copies the
configuration and raises ``start_ack`` (a clk flop), held while
``start_req`` is high. rpn_csr drops ``start_req`` when it sees the ack,
and the sequencer drops the ack when it sees the request fall.

- core reset in any cycle of the hand-over: the sequencer drops the ack and
  the list, and rpn_csr drops ``start_req`` in its next cycle because it sees
  the synchronized core reset. The start is lost.
- register reset: rpn_csr starts no hand-over from a START write that takes
  effect while it sees the synchronized register reset, and answers that
  write at once. It clears ``start_req`` at the first reg_clk edge that sees
  the reset and answers the write then, and the sequencer takes no request
  in a clk cycle in which it sees that reset. A start is therefore lost when
  the reset reaches the sequencer no later than the take. Otherwise the list
  runs. The write is answered in every case, before the register logic takes
  the reset.

Counted from the clk edge H at which the START write's address and data are
both handed over, the hand-over of an idle block takes these edges:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - H + 2
     - the write takes effect (next reg_clk edge) and ``start_req`` rises
   * - H + 3
     - the sequencer registers the request (``start_req_q``)
   * - H + 4
     - the sequencer takes the start, ``start_ack`` and BUSY rise
   * - H + 6
     - rpn_csr sees the ack, answers the write and drops ``start_req``

A reset pin first sampled low at edge F acts on clk flops at edge F + 2,
after the two synchronizer stages. ``dma_tready``, ``srch_tready`` and
``res_tvalid`` are ANDed with the synchronized core reset, so they are low
after edge F + 1 already. The reset acts on reg_clk flops at the first reg_clk
edge from F + 2 on, which for the register reset is E1 for the readys and
``start_req`` and E3 for the rest. The take at H + 4 is thus blocked for F up to H + 2. The
interface document states the outcome at the ports (section Resets at the
ports), and the bench's minimum-length reset run sweeps F over every clk edge
from H - 6 to H + 8.

A done event is held in the sequencer (``done_req`` and its kind) until
rpn_csr raises ``done_ack``. rpn_csr sets the IRQ_STATUS bit in the cycle it
raises the ack.

- core reset in any cycle: ``done_req`` falls. If rpn_csr had already taken
  the event, the status bit stands.
- register reset in any cycle: the sequencer sees the synchronized register
  reset, drops ``done_req`` and goes on. The event is lost, and the register
  file is at its reset values anyway.

Clip events
-----------

KERNEL_CLIP and RESULT_CLIP in IRQ_STATUS (interface, section Clip status)
come from a few flops beside logic that already has the data:

- rpn_kg_requant sets ``kernel_clip`` (a clk flop) for one cycle, the cycle
  in which ``ks_wr_en`` writes a word that holds a byte whose rounded value
  was above 127 or below -128. ``word_clip_q`` gathers the lanes of the word
  as they pass the clamp, and in a group that straddles two words only the
  lanes that the pass writes. A flag at the lane registers would come up to
  N + 1 cycles before the write, so a register reset released in between
  would drop a clip that the interface counts.
- rpn_out_requant sets ``result_clip`` for one cycle when ``rq_valid`` is
  set with a value whose rounded value was above 32767 or below -32768.
  ``rq_valid`` is a one-cycle pulse for each result, 64 cycles apart at
  least, because the requantizer takes no back-pressure.
- rpn_sequencer gathers the two pulses in ``pend_clip[1:0]`` and hands them
  to rpn_csr on a channel of its own, ``clip_req[1:0]`` and ``clip_ack``,
  with the four-phase hand-over of the error events. The channel is idle
  when neither ``clip_req`` nor ``clip_ack`` is high. Then ``pend_clip`` is
  copied into ``clip_req``, and ``pend_clip`` takes only the pulses of that
  cycle, so that no clip is lost at the copy. rpn_csr takes a request when
  ``clip_ack`` is low and it does not see the core reset, ORs it into
  IRQ_STATUS[6:5] and raises ``clip_ack`` in the same cycle. The sequencer
  drops ``clip_req`` when it sees the ack, and rpn_csr drops the ack when the
  request has fallen.
- rpn_csr widens IRQ_STATUS and IRQ_ENABLE to seven bits. ``irq`` and the
  read data take the new bits.

The clip channel is separate from the error-event channel, which keeps its
own timing. A clip reaches IRQ_STATUS 2 or 3 clk cycles after it leaves its requantizer
when the channel is idle (pend, request, and the next reg_clk edge), and 6
cycles when it just misses an open hand-over. ``irq`` is computed from the
next state of IRQ_STATUS and IRQ_ENABLE, so it rises at the same reg_clk edge.
This is well inside the 32 cycles of the interface.

Resets act as on the error events. The core reset and the register reset
clear ``pend_clip`` and ``clip_req``, and rpn_csr takes no clip while it sees
the core reset. The clip flags are cleared by the core reset. The flops sit
on the ungated group clock of their unit, so no flag can be held by a closed
unit gate.

Modes
=====

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - mbist_mode
     - clocks timed
   * - func
     - 0
     - 0
     - 0
     - clk, reg_clk
   * - shift
     - 1
     - 1
     - 0
     - scan_clk0 to 3 at their phases, clk
   * - capture
     - 1
     - free (4 ns budget)
     - 0
     - scan_clk0 to 3 at their phases, clk
   * - bist
     - 0
     - 0
     - 1
     - clk, reg_clk

Capture keeps the four phases, one pulse for each group in the order 0, 1, 2,
3, because one capture edge on every flop would be the current step that the
phases exist to avoid. Paths between groups are timed with their phase
offsets.

In shift and capture the register-clock gate is transparent, so the reg_clk
flops run on scan_clk3 and are timed there. No reg_clk is defined in those
modes, because it would time flops that never see it. Every port is then a
tester pin with 4 ns each way, timed against the phase of the flops behind
it. ``scan_en`` and the reset pins reach every group, so the test protocol
changes them only within 4 ns of a scan_clk0 edge, in a tester cycle in
which scan_clk1 to scan_clk3 do not pulse. Groups 1 to 3 first sample them
in the next cycle, which the constraints state as a two-cycle path from
scan_clk0. ``scan_in`` is held at 0 in func and bist.

Scan
====

Scan is inserted after synthesis by our own script. Flops are mapped to
DFFHQNx1 and swapped to SDFHx1, and each group's flops are stitched by
location into four chains, 16 chains in all, with lengths within 2% of each
other. Chains invert through QN. The reset synchronizers are the only
non-scan flops. ``scan_out`` is gated by ``test_mode``, so it is low in
operation. The RTL carries the scan ports, with ``scan_out`` tied low until
insertion.

Memory BIST
===========

When ``mbist_mode`` is 1 and the core reset has been released, rpn_mbist
owns all 14 macros through their collars and runs March C- at 1.125 GHz,
first with a solid background and then with a checkerboard:

.. code-block:: text

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

where 0 is the background and 1 its inverse. The controller broadcasts the
address, the operation and the background to every collar. Each collar
decodes its own word pattern (solid: every bit equals the data bit;
checkerboard: bit ``b`` of word ``a`` is the data bit XOR ``b mod 2`` XOR
``a mod 2``), ignores addresses beyond its depth, compares its read data one
cycle after each read and keeps a sticky fail bit. ``mbist_done`` rises when
both passes are over and the compare pipeline has drained, so the fail bits
are final when it is seen. The run takes 5,120 operations, and ``mbist_done``
rises at the 5,131st clk edge after the core reset pin is released.
``mbist_fail`` is the OR of the 14 fail bits, which the MBIST_STATUS register
also shows. If ``mbist_mode`` falls during a run, the macros are released in
the next cycle and ``mbist_done`` stays low. A later rise starts a new run
and keeps the fail bits. After a completed run the controller waits for a
core reset. ``mbist_done``, ``mbist_fail`` and the fail bits stay until a core
reset, also when ``mbist_mode`` falls.
``dma_tready`` and ``srch_tready`` are low from the first clk edge that
samples ``mbist_mode`` high. ``mbist_done`` rises at the 5,128th clk edge
after that edge when the core reset is released.

Floorplan
=========

The die is 1.5:1 and sized for 54% utilization at the floorplan, counting the
synthesized cells and the macros over the core area. The macros take
17,157 um2. With 10,380 um2 of cells at the first synthesis (N = 2), the core
is (10,380 + 17,157) / 0.54 = 51,000 um2, which is 277.8 x 183.6 um, and the
die 282.1 x 187.9 um. The outline is derived from the synthesized area by the
floorplan script until RTL freeze.

.. code-block:: text

                north: csr_*, irq, reg_clk_phase (west)   dma_* (east)
     +-----------------------------------------------------------------+
     | sequencer,             [TM0][TM1]   DMA intake, weight FIFO      |
     | BIST controller         kernel-generation array, window register |
   W | search intake   CSR and clock roots (centre)     out requant,    | E
     | LB control      correlation array                result stream   |
     | [LB 2x2] [KS0|KS1][KS2|KS3]  gap  [KS4|KS5][KS6|KS7]              |
     +-----------------------------------------------------------------+
                south: clk, resets, scan and BIST pins (at the gap)

- The kernel store and the line buffer sit in one row along the south edge.
  Kernel-store banks stand in facing pairs (R180 and MX), so both banks' pins
  open into one channel and the read-data pins sit at the top, next to the
  correlation array. A gap at the centre carries the clock and test pins
  north.
- The template macros stand as a facing pair (MY and R0) flush with the
  north edge, so both pin edges open into one channel and the read-data pins
  sit at the bottom, next to the kernel-generation array directly below them.
  A fakeram turned by 90 degrees was tried first: its first read pin then lies
  60 nm from the end of an M4 supply stripe, and the router found no access
  to it.
- Writes from kernel generation to the store are rare (at most 32 words in
  576 cycles) and are pipelined across the distance.
- Only back-to-back gaps and the centre gap carry placement blockages. Every
  macro keeps a halo for taps.
- rpn_csr and the other reg_clk flops sit beside the clock root, so the
  register-clock tree is shorter than the group trees.
- The line-buffer banks stand one on another with a gap. M4 shapes of each
  bank reach its edge, so the gap must hold M4's wide-metal spacing
  (0.072 um) to the M4 obstruction of the other bank. The floorplan script
  rounds it up to whole M4 pitches (0.048 um), so that both banks keep their
  pins on track, which gave 0.096 um in the flow at commit f4f622d. With no
  gap, detailed routing broke the M4 spacing at two pins of the seam in
  signoff-kg2-1.

The floorplan script derives the outline from the synthesized area: the die
is the 1.5:1 rectangle and the core sits 2.16 um inside it, a multiple of both
the row height and the M4 pitch. Kernel-store pairs repeat every 40 um, which
is five M9 pitches of 8 um, so every pin channel lies under a VDD and VSS
strap pair (see Power grid). A pair holds two 16.72 um banks, a 4.40 um pin
channel and a 2.16 um back-to-back gap. The centre gap is one strap pitch
wider than a back-to-back gap (10.16 um), so the strap pattern stays aligned
with the pairs east of it, and it lies at the die centre. The template macros
are centred at 58% of the die width with a pin channel twice as wide as the
kernel-store ones between them, because each has 518 signal pins on a 46.8 um
edge. At the kernel-store width global routing overflowed in that channel.
Synthesis maps to LVT and RVT cells only, and SLVT is left to timing repair,
because mapping with SLVT gave 31.6% SLVT cells against the 28% limit.

Power grid
==========

Signals route on M1 to M7, so M8 and M9 carry only the grid. We size the grid
from the drop that the specification allows, split between the bump
spreading in M9 and M8, the via pillars and the rails.

Drop budget
-----------

The specification allows a static drop of 3% per rail at 1.25 times the
heavier of the correlation and shift loads. At 0.63 V (SS) that is 18.9 mV.
Correlation (func) is the heavier load. Sign-off's own ir check judges the
workload itself against 2.4%, which is the same 15.1 mV at the unscaled load.

.. list-table::
   :header-rows: 1

   * - load in func
     - power (mW)
     - current at 0.63 V (mA)
   * - cells, correlation window of the workload (ir-kg2-1)
     - 26.4
     - 41.9
   * - kernel store, 8 macros at 1.5 mW
     - 12.0
     - 19.0
   * - template and line buffer, 6 macros at 0.9 mW
     - 5.4
     - 8.6
   * - total
     - 43.8
     - 69.5
   * - total at 1.25 times
     - 54.8
     - 86.9

The bumps stand on a 50 um grid centred on the die, from (16.05, 18.96) um,
in a VDD and VSS checkerboard, VDD at the lower left (Bumps, below, gives
the alignment). The 282.1 x 187.9 um die holds 6 x 4
bumps, 12 on each net. Each bump therefore carries 86.9 / 12 = 7.2 mA at 1.25
times the load and serves about 53,000 / 12 = 4,400 um2 of its net, a disc of
37 um radius.

We take these resistances:

- M8 and M9 at 0.4 ohm/sq, as sign-off's drop check and our own maps take
  them. The flow's set_layer_rc gives 8.4e-3 (M8) and 8.9e-3 (M9) from the
  extraction rules. We read these in the units of the platform's other
  layers, kohm per um of a minimum-width wire (0.04 um), which is 0.34 and
  0.36 ohm/sq, so 0.4 ohm/sq is the conservative figure.
- M1 and M2 rails, 0.018 um wide, at 70.4 and 46.2 ohm/um, or 27.9 ohm/um in
  parallel.
- One cut from M2 to M9 through V2 to V8 at 17.2, 17.2, 11.8, 11.8, 8.2, 8.2
  and 6.3 ohm, 80.7 ohm in all.

The drop at 1.25 times the load is split as follows. The estimates are
derived below.

.. list-table::
   :header-rows: 1

   * - part of the drop
     - share (mV)
     - estimate (mV)
     - set by
   * - bump spreading in M9 and M8
     - 12.0
     - 3.1
     - M9 pair width and pitch, an M8 strap in every row, the bump feed
   * - pillars from M2 to M9
     - 2.0
     - 0.5
     - a pillar at every M9 strap of the net, two cuts
   * - M1 and M2 rails between pillars
     - 2.0
     - 0.4
     - 8 um between pillars
   * - held back
     - 2.9
     -
     - uneven load, macro feeds, die edges
   * - total
     - 18.9
     - 4.0
     -

Spreading. Per net, M9 has one 2 um strap every 8 um, which is
0.4 x 8 / 2 = 1.6 ohm/sq along y. M8 has one 0.14 um strap every two rows
(0.54 um), which is 0.4 x 0.54 / 0.14 = 1.5 ohm/sq along x. The two are
joined at every crossing of a net's straps, so together they act as a sheet
of about 1.6 ohm/sq. For a load spread evenly over a disc and fed at its
centre, the drop at the rim is

.. code-block:: text

   R = Rs / (2 pi) x (ln(b / a) - 1/2)
     b = 37 um, radius of a bump's area
     a = radius over which the bump feeds the grid

A 25 um pad feeds three straps of its net, whose outer centre lines stand
16 um apart, so a is about 4 um and R = 0.27 x 1.6 = 0.43 ohm, or 3.1 mV at
7.2 mA. A bump
fed at its nearest strap alone has a of about 1 um, the strap width, and
sees 0.8 ohm, or 5.8 mV. The first grid had one 0.8 um M9 strap of each net
every 10 um (5 ohm/sq along y) and no M8 across the logic band, so current
crossed the band in x only in the rails, at 27.9 ohm/um every 0.54 um or
15 ohm/sq. That is ten times the M8 figure above.

Pillars. The cells draw 52.4 mA on each net at 1.25 times the load, over the
33,800 um2 of core outside the macros, a mean of 1.55 uA/um2. The logic is
placed at a density of 0.65 against a mean cell utilization of 0.36 there
(12,047 um2 of cells in signoff-kg2-1), so we take twice the mean,
3.1 uA/um2. A rail serves the two rows on either side of it and its pillars
stand 8 um apart, so each pillar feeds 8 x 0.54 = 4.3 um2, or 13 uA. Two cuts
give 80.7 / 2 = 40 ohm, so a pillar drops 0.54 mV. A bump's 4,400 um2 holds
about 1,000 pillars of its net.

Rails. Between two pillars a rail is fed from both ends, so the drop midway
is r x I x L / 8 = 27.9 ohm/um x 13 uA x 8 um / 8 = 0.37 mV, or 0.62 mV on M2
alone.

The pillars and rails use at most about a quarter of their shares. By this
estimate a 16 um pitch would hold the spreading share as well (about 2.2
ohm/sq, or 4 to 8 mV), but the measured drop is several times the estimate.
Sign-off read 15.3 mV at the workload in run rel3, and the split in the run
record (runs, Power grid, Channel bridges) puts most of it on the macro row.
The 8 um pitch is therefore set by the measured figures and by the macro row,
which repeats every five pitches, and the M9 straps are already at the kit's
2 um maximum width. The estimates leave out the macro feeds, the die edges,
where a bump's area is one-sided, and any crowding of load beyond the factor
of two, so they show which part sets each size, and the measured figures
decide.

Structure
---------

The power-grid script builds the grid with pdngen:

- M1 and M2 follow-pin rails, 0.018 um wide, on every row edge.
- One M8 strap of 0.14 um midway in each row, VDD and VSS in turn, so each
  net has a strap every two rows. M8 runs parallel to the rails, and pdngen
  builds no via stack through an M8 strap, not even one of its own net. The
  straps therefore stand between the rails and the pillars rise beside them.
  At 0.14 um a strap keeps 0.045 um from the 0.04 um M8 pads of the pillars
  on either side.
- M9 straps in VDD and VSS pairs, 2 um wide and 1.8 um apart, one pair every
  8 um (PDN_M9_PITCH). The pattern is offset so that each macro pin channel
  lies under a pair. A pair spans 5.8 um, so it covers the 4.40 um channel
  and reaches 0.7 um over the macro on either side, where it joins that
  macro's M8 straps. The channel cells are then fed across the macros as well
  as along the straps from the logic band.
- Pillars from M2 to M9 at every M9 strap of their net, so 8 um apart along
  each rail, two cuts wide to keep M3 to M7 open beside them.
- Every via array keeps a cut pitch of 0.114 um, because the default pitch
  breaks the V6 and V8 spacing rules.

No rows are removed for the grid. The first grid's M8 pairs at y = 25 um and
75 um needed the rows within 3.2 um of them removed, and the new straps stand
between the rails of every row.

Macros
------

Each fakeram has its supply pins as M4 stripes parallel to M8, so an M8
connection would be a via wall across the whole macro that stops signals
over it. Every macro is joined instead from the M9 straps that cross it, by
M4-to-M9 stacks held to four cuts across. Their M7 pads stay under the
640 nm maximum width of M7, and their M5 pads are 0.366 um wide. A five-cut
stack gives 0.480 um M5 pads, an exact multiple of the 48 nm minimum width,
which rule M5.W.3 bars below 481 nm. The unlimited stacks under the first
grid's 0.8 um straps left 0.8 um M7 pads (F4 in the design review). A
four-cut stack is about 11.6 ohm, so a 256x128 macro at 3.0 mA needs 35
stacks a net to keep its own feed under 1 mV, and the grid stage checks
that count.

M8 straps of 0.19 um lie over each macro in the gaps between its M4 stripes,
so that the stacks pass beside them. They carry current across the macro row,
where the core M8 straps stop. A halo of 0.5 um keeps the ends of the core M8
straps clear of the macro's own.

A pin channel's strap pair does not join the macro row across the channel.
Each strap reaches only the macro on its own side, pdngen trims each macro
strap back to the last M9 strap of its net, and the core M8 straps do not
fit in a 4.40 um channel. So neither net crossed a channel or a back-to-back
gap in M8, and each column of banks drew one of its nets along the M9
straps from the logic band. In the sign-off ir check of run rel3, at the
workload, line-buffer bank 1 took its 1.43 mA
of VDD from 40 um to the north and read 15.0 mV at its supply node, against
2.0 mV for bank 0, which stands under a VDD pad on the other side of the
channel. The channel strap itself carried up to 1.1 mA from the bump at
(16.05, 18.96) um to the logic band, so the channel cells sat at 11 to 15 mV.

The grid script therefore bridges every pin channel and back-to-back gap in
M8. Facing banks are mirrored alike and have the same height, so their M8
straps stand at the same heights, and each strap is extended across the gap
to the partner strap with exactly the same y range. A bridge is left out where it would come within 0.04 um of
an M8 shape of the other net (the channel pillars' pads and the other net's
straps) or where a pad of its own net would stick out of it. The channel
pillars leave room for about one strap in five in a pin channel (10 to 13 a
net between line-buffer banks, 22 to 24 between kernel-store banks). The
back-to-back gaps hold no pillars, so every strap there is bridged. That
makes 665 bridges over eight facing pairs, each 0.19 um wide and 6.2 to 7.5
um long. Twelve bridges of 7.5 um join a line-buffer pair at about 1.3 ohm on
each net. The bridges lie on M8 only and add no vias, so placement and
signal routing are unchanged. The gap of 10.2 um between kernel-store banks
3 and 4, and the step between line-buffer bank 1 and kernel-store bank 0,
which differ in height, have no bridges. Their banks read at most 2.1 mV
(kernel-store banks 3 and 4) and 5.8 mV (line-buffer bank 1) in the trial
below.

The trial ran OpenROAD's analyze_power_grid on rel3's routed database with the
bridges added and with the inputs of rel3's sign-off ir check (runs, Power
grid, Channel bridges). At the workload the worst drop fell from 15.3 to 9.9
mV on VDD and from 15.5 to 8.9 mV on VSS, the channel cells included. The
bridges join the channel straps through the existing M8-to-M9 vias where
each channel strap overlaps its own macro.

Where a channel strap overlaps a macro edge, pdngen removes the M4 stacks
under it and warns (PDN-0195). The flow at commit f4f622d printed the 1,000
of these warnings that the message limit allows. Such a strap still reaches
the macro through the macro's M8 straps.

Bumps
-----

The specification sets the pitch, 50 um, and leaves the grid's origin over
the block to the block and the SoC. The first grid put the lower-left bump at
(25, 25) um, which leaves margins of 25 and 7.1 um on the west and east
edges and 25 and 12.9 um on the south and north. The grid is now centred on
the die, from (16.05, 18.96) um, with margins of 16.05 um in x and 18.96 um
in y on both sides. This is a trade between edges: the west and south edges
gain 9 and 6 um, and the east and north edges lose as much.

Because the nets alternate, a net's bumps stand 100 um apart along each row
and column, and the point of the die farthest from a bump of its net lies in
a corner. With the first origin that distance was 67.7 um for VDD (north-west)
and 79.1 um for VSS (south-west). Centred, it is 68.7 um for both nets, at two
corners each, so the worse net gains 10 um and VDD loses 1 um.

This matters most in the south-west. The line-buffer macros stand from
x = 18.1 um, and the 16 um strip of logic west of them holds the group 0
clock stage and the search-intake cells. With the lower-left bump at x = 25
um, its pad (12.5 to 37.5 um) covered the VDD straps at x = 19.2, 27.2 and
35.2 um, all over the macros, and the strip's own VDD straps at 3.2 and
11.2 um lay under no VDD pad. The core M8 straps end 0.5 um before the
macro, so the strip drew its VDD along those two straps from the logic band
70 um to the north: about 0.2 ohm/um in each strap, or 7 ohm for the two. Run rel read its worst
VDD drop there. From x = 16.05 um the pad covers 3.55 to 28.55 um, so it
feeds the strip's strap at 11.2 um as well as the two over the line-buffer
bank, at y = 18.96 um, 3.6 um above the worst point of run rel. The south
ends of the pin channels, where the macro clock leaf buffers stand in the
first row, are 16 um from the bump row instead of 22 um.

Sign-off ir and our own maps use exactly this bump map, so the SoC's bump
grid must stand at this origin over the block, with VDD at the lower-left
bump (integration notes, Power). Trial bumpc mapped both origins on the
clock-tree database of run rel3 at the stated toggle rates (runs, Power grid
across the core). The centred map lowered the worst func drop from 2.84% to
2.22% (VDD) and 1.92% to 1.80% (VSS), the bist VSS drop from 1.77% to 1.25%,
and the shift VSS drop from 1.60% to 1.06%, and left bist and shift VDD
within 0.04 points. The channel of kernel-store banks 0 and 1 is the one
place it serves worse, since its VSS strap at x = 79 um is no longer under a
pad. Fed at the nearest strap alone, the same database reads 3.12% and 2.90%
in func, which bounds a pad that joins only one strap.

The bump pads are taken as 25 um, half the pitch. A pad joins every M9 strap
of its net that it covers, so the sign-off configuration feeds each bump on
the centre line of every such strap within 12.5 um of the bump centre. That
is three straps a bump, 36 points on each net (36 on VDD and 38 on
VSS with the first origin). The points
are generated from the placed database. A bump fed at its nearest strap alone
pushes its whole current into one strap, which doubles the spreading term.

Checks and figures
------------------

At pdngen's end the power-grid script stops the flow when an M7 shape of the
grid is wider than 640 nm or either net is not one piece that reaches every
supply pin. The flow at commit f4f622d passed it (FLW-0943). The flow check
in CI also checks every supply pin and both nets. Sign-off's ir check and our
own IR maps judge the drop.

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - bump feed
     - load
     - VDD
     - VSS
     - limit
   * - signoff-kg2-1
     - first grid
     - one strap
     - workload
     - 18.0%
     - 20.5%
     - 2.4%
   * - ir-kg2-1
     - first grid
     - one strap
     - func, 1.25 times
     - 21.9%
     - 24.4%
     - 3%
   * - grid trial on a clock-tree database
     - earlier form: 1.5 um M9 pairs every 5 um
     - nearest strap
     - func, 1.25 times
     - 3.34%
     - 3.19%
     - 3%
   * - grid trial on a clock-tree database
     - earlier form: 1.5 um M9 pairs every 5 um
     - every strap under the pad
     - func, 1.25 times
     - 1.98%
     - 1.87%
     - 3%

   * - rel-place (placed database, commit 5802bd6)
     - this grid
     - every strap under the pad
     - func, 1.25 times
     - 2.56%
     - 2.54%
     - 3%
   * - rel-place
     - this grid
     - every strap under the pad
     - bist, 1.25 times
     - 2.69%
     - 3.10%
     - 3%
   * - rel3 (routed, centred bumps)
     - this grid without bridges
     - every strap under the pad
     - workload (sign-off ir)
     - 2.42%
     - 2.46%
     - 2.4%
   * - rel3
     - this grid without bridges
     - every strap under the pad
     - func / bist, 1.25 times
     - 2.87% / 4.13%
     - 2.59% / 3.83%
     - 3%
   * - trial bridge (rel3's routed database)
     - this grid with bridges
     - every strap under the pad
     - workload (sign-off's inputs)
     - 1.56%
     - 1.42%
     - 2.4%
   * - trial bridge
     - this grid with bridges
     - every strap under the pad
     - func / bist, 1.25 times
     - 1.85% / 1.46%
     - 1.68% / 2.16%
     - 3%

The placed database has no clock tree, so its cells draw 9.4 mW in func
against 26.4 mW routed, and these maps understate the routed drop. The worst
points lie in the pin channels of the macro row near the south edge, where a
channel is 40 um or more from the nearest bump of one net and current reaches
it across the macros only through their M8 straps. In func the scan shift
load is lighter (5.2 mW of cells against 9.4 mW on the placed database), so
correlation is the heavier load. Run rel3 routed this grid without the
bridges, and the trial added them to its routed database, with the sign-off
check's inputs for the workload and rel3's simulated activity for the maps.

Clock trees
===========

The clock enters at the south centre and reaches every register through the
same sequence of stages:

1. the clk port, driven by the specification's BUFx4 driver,
2. a trunk of two SLVT buffers to the four group muxes,
3. the group mux (AO22x2, swapped to SLVT), placed at the centroid of the
   registers of its group,
4. the group tree, which the tree builder makes from the mux to the leaf
   stages of its group,
5. one leaf stage, which drives at most 24 registers within 30 um, and
6. the register or macro clock pin.

The leaf stage is a clone of the unit clock gate for gated registers
(ICGx5, SLVT), a BUFx6f for ungated registers and a BUFx6f at the pin for
each macro. Every unit gate already belongs to one group (kg_gate2 is fed
by group mux 2), so the clock script clusters each gate's registers by
recursive halving and places one clone at every cluster, and does the same
with buffers for the ungated registers of each group net. A leaf stage
therefore never serves two shift phases. The tree builder then sees only leaf
stages on the group nets and is given the clk port net, the four group nets
and reg_clk and nothing below them, so it builds one balanced tree per group
and no tree of its own behind a gate. Before this structure each unit gate
drove about a thousand registers through a tree of its own below the group
tree, and those registers arrived 150 ps after the ungated ones.

The register-clock gate hangs on its own buffer beside group mux 3, so reg_clk
starts at the mux and its tree (238 registers, three stages) ends with the
core trees. The register port keeps its phase at the boundary through
reg_clk_phase (see Clocks). The four reset synchronizer flops are clocked
from the clk port net ahead of the muxes. They are on no scan chain, and
test mode bypasses them (see Resets). They get one leaf stage, which clock_repair.tcl pads
with SLVT buffers after the tree until they arrive within 8 ps of the mean
core arrival, because they are port registers and must meet the port skew.

Insertion budget at SS with the 5% late derate, measured on the placed
design of run signoff-kg2-1 with the tree of this section (trial ct11):

.. list-table::
   :header-rows: 1

   * - stage
     - distance
     - delay (ps)
   * - clk port and its driver
     -
     - 45
   * - trunk, two stages
     - 95 to 150 um, south pin to a mux near the die centre
     - 60
   * - group mux
     -
     - 30 to 45
   * - group tree, five stages
     - up to 235 um, mux to a die corner
     - 120 to 150
   * - leaf stage
     - at most 30 um across
     - 35 to 50
   * - total
     - up to 330 um from the south pin to the far corners
     - 290 to 345

The farthest registers lie in the north-west and north-east corners, 141 um
across and 188 um up from the clock pin, and every group spans the whole die
because the groups follow the shift phases and not the units. The clock
wire is routed on M4 to M7 and sized for M5. The worst placed path (345 ps)
leaves 5 ps against 350 ps, so no further stage and no detour around the
macros fits on it. The figures above are placement estimates. The routed
and extracted figures of each run are in the run records, and a miss there
is a miss of this budget. Skew is counted as late against late arrival. The
timer's own skew with the 5% derate and reconvergence credit is reported
beside it by report-clock.

Two behaviours of the tree builder shaped the script:

- While reg_clk is a generated clock, the builder finds no path from clk to
  the reg_clk registers, takes their arrival as zero and pads the
  register-clock gate with about 500 ps of delay buffers. reg_clk is
  therefore removed for the build and defined again from the SDC before
  repair.
- With insertion-delay balancing the builder splits each group into a
  register tree and a gate tree and pads the faster one. It added 23 buffers
  in front of the reset synchronizers and brought the latest arrival to
  475 ps, so balancing is off (``-no_insertion_delay``) and the equal stage
  count does that work.

The builder balances each group net on its own and not the groups against
each other, and within group 1 the leaves by the line-buffer macros come
last. On the routed tree of 2f25ede the clk sinks spread from 247.3 to
332.8 ps at SS (85.5 ps), 5.5 ps over the 80 ps skew limit. The ECO stage
therefore begins with a leaf balance (eco/clock_balance.tcl): every leaf
driver whose sinks all arrive more than 66 ps before the latest clk sink is
moved one threshold step slower (SLVT to LVT, then LVT to RVT), in two
rounds. The cells keep their footprint and pins, so no wire changes, and the
routed parasitics are read again before each round is judged. A step adds
about 3 to 9 ps to a leaf buffer and 7 to 20 ps to a unit-gate clone at SS.
The 66 ps aim leaves 14 ps for the extraction after the repair and for the
FF corner. The timing repair that follows sees the new arrivals.

Budgets
=======

.. list-table::
   :header-rows: 1

   * - budget
     - figure
     - how it is held
   * - cycle at SS with 5% OCV
     - 888.9 ps less 25 ps uncertainty
     - registered ports, product register before every accumulate, adder tree pipelined
   * - IR drop
     - 3% (18.9 mV) at 1.25 times the heavier of correlation and shift load
     - grid sized in Power grid (12 mV for bump spreading, 2 mV each for pillars and rails), sign-off's drop check at 2.4% on the correlation load, and our own maps on simulated load in all four modes, where correlation is the heavier load
   * - SLVT share
     - at most 28% of cells
     - own script on the final netlist
   * - scan
     - 16 chains, lengths within 2%
     - own script on the stitched database
   * - clock
     - insertion 350 ps (420 ps reg_clk), skew 80 ps
     - own script on the routed database at SS and FF

Macros count 1.5 mW each for the kernel store and 0.9 mW for the others in
every power and IR figure. The fakeram Liberty views carry placeholder power
(1.345 pJ on each clock edge and 129 uW of leakage), so the power and drop
runs read run-time copies of the three views with internal and leakage power
removed, made by a committed script.
