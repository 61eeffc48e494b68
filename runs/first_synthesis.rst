=====================================
First synthesis at N = 2 and N = 3
=====================================

The plan leaves ``KG_CHANNELS`` at 2 or 3 and asks for the value whose logic
cell count comes nearest the planned 50,000. We synthesized the full RTL at
commit e2e86ad twice with the same settings (``make synth KG_CHANNELS=2`` and
``KG_CHANNELS=3``): hierarchy kept, no ABC adder map, flops on DFFHQNx1, LVT
and RVT cells only, clock 888.9 ps.

.. list-table::
   :header-rows: 1

   * - N
     - cells
     - buffers
     - logic cells, buffers aside
     - flops
     - cell area (um2)
   * - 2
     - 82,245
     - 7,681
     - 74,564
     - 11,338
     - 10,380
   * - 3
     - 100,713
     - 8,852
     - 91,861
     - 13,453
     - 12,701

N = 2 is nearest 50,000 and is taken through the flow. N = 3 would leave only
8% below the specification's ceiling of 100,000 cells. Both counts are well
above the estimate, because one kernel-generation MAC maps to about 1,030
cells with 130 flops (own operand registers, split products, a 32-bit
accumulator and a 32-bit holding register), and the array has 32 of them. The
rebalanced RTL of commit fa5e444 gives 74,605 logic cells at N = 2.

A first attempt that allowed SLVT cells during mapping gave 31.6% SLVT, above
the 28% limit. Mapping now uses LVT and RVT only, and SLVT is left to timing
repair, which placed 34 SLVT cells in place-kg2-2.

Not checked here: timing after synthesis (the flow judges timing at placement)
and N = 1, which misses the frame budget by arithmetic (1,799,040 cycles
against 1,562,500).
