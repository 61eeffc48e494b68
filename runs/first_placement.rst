=========================
First placement at N = 2
=========================

The first run through floorplan, scan insertion and placement (place-kg2-1,
RTL of commit e2e86ad) met timing at SS in func, but the scan checks failed.
``scripts/check_floorplan.py`` and the stitcher reported the clock groups'
flop counts as 2965, 2429, 3529 and 2407 against 2833 each, so the chains were
32% apart against the specification's 2%. The stitcher cannot fix that,
because every chain must stay inside one clock group.

Cause and fix
=============

The top assigned whole units to groups from counts taken before synthesis.
Group 2 carried rpn_dma_in (1,095 flops) and rpn_kernel_store (855). We counted
the flops of the placed database by unit and by the clock net that reaches
them (the two arrays split themselves over the four groups), and chose the
unit assignment that evens the groups out: 2841, 2827, 2838 and 2824 flops
(commit eab61fe). place-kg2-2 then stitched 16 chains of 706 to 711 flops.

.. code-block:: text

   PASS chains per clock group [4, 4, 4, 4]
   PASS chain lengths 706 to 711, 0.70% apart
   PASS 11330 of 11330 scan flops on a chain

.. list-table::
   :header-rows: 1

   * - figure
     - place-kg2-1
     - place-kg2-2
   * - group flop counts
     - 2965 / 2429 / 3529 / 2407
     - 2841 / 2827 / 2838 / 2824
   * - chain lengths
     - 32% apart
     - 706 to 711, 0.70% apart
   * - WNS at SS, func (ps)
     - +15.4
     - -0.5
   * - worst path
     - reset synchronizer to ``srch_tready``
     - reset synchronizer to ``dma_tready``
   * - max-slew violations
     - 14
     - 16, all on the kernel-store read path

Worst path
==========

The worst path in place-kg2-2 is the ready gating of the DMA stream. The
synchronized core reset leaves ``u_core_reset_sync`` through the test-mode
bypass gate and then through the reset distribution buffers before it meets
the ready flop at the north edge, and the output has only 489 ps after the
400 ps budget.

.. code-block:: text

   u_core_reset_sync/sync_q1$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)   52.8
   u_core_reset_sync/_4_/Y (OA21x2_ASAP7_75t_SL)                106.4
   place7350/Y (BUFx5_ASAP7_75t_L)                 fanout 14     296.1
   u_dma_in/_10084_/Y (NOR2x1_ASAP7_75t_R)                      357.3
   dma_tready (out)                                             464.4
   data required time                                           463.9
   slack (VIOLATED)                                              -0.5

At -0.5 ps the placed design is well within the 5% of the period (-44 ps)
that this stage is held to. The next change is to give the three ready gates
their own copy of the synchronizer's second stage, so the ready paths no
longer share the reset tree. The 16 slew violations sit on the kernel-store
read-data wires in the pin channels and are left to repair after the tree.

Other modes
===========

``make report-place`` times the placed database of place-kg2-2 in each mode
from that mode's sign-off SDC, one session a mode, at SS with placement
parasitics and ideal clocks:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - func
     - -0.5
     - -0.5
     - +12.4
   * - bist
     - -0.5
     - -0.5
     - +12.4
   * - shift
     - +601.6
     - 0
     - +0.7
   * - capture
     - +776.6
     - 0
     - +0.7

Hold is shown at SS only and with ideal clocks, so it says little before the
tree. Hold at FF is judged after the tree.

Crossings
=========

``signoff run --only crossings`` on the placed database of place-kg2-2 (a copy
of the configuration whose ``odb`` names ``3_place.odb``) passed 8 of 8 items
in all four modes. In func and bist both reset pins reach only their
two-flop synchronizers, as the synchroniser scheme requires. In shift and
capture the bypass is listed with a reason and not verified, and the scan
paths are not searched.

Not run
=======

Clock tree, routing, extraction and hold at the fast corner after the tree.
Shift, capture and bist modes were also checked for constraints by
``signoff run --early`` on the globally placed database (SIGNOFF PARTIAL,
every judged item passed).
