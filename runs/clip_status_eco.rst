=======================
Clip-status ECO stage
=======================

The clip-status release adds IRQ_STATUS bits 5 and 6 (plan, section Clip
events) as a functional ECO on the routed database of the release. The RTL
change is ``eco/clip_status_rtl.patch``, applied to a copy by
``make clip-design``. ``make clip-eco`` then runs these steps, each from the
saved result of the one before:

.. list-table::
   :header-rows: 1

   * - step
     - script
     - result
   * - synthesis of the patched copy (base flow's configuration and hooks)
     - ORFS
     - ``build/eco/clip_status/synth/1_2_yosys.v``
   * - new and changed registers and their fan-in cones
     - ``eco/clip_cone.tcl``
     - ``build/flow/eco/kg2_clip/cone.txt``
   * - cone copy into the release database, sweep of the old D logic
     - ``eco/clip_copy.tcl``
     - ``clip_1_copy.odb``
   * - placement of the new cells in free sites, start cells locked
     - ``eco/clip_place.tcl``
     - ``clip_2_place.odb``
   * - new flops on the chains of their clock groups
     - ``eco/clip_scan.tcl``
     - ``clip_3_scan.odb``, ``scan_chains.csv``
   * - repair in every mode at SS, TT and FF, route, fill, GDS
     - ``eco/extract.tcl``, ``eco/repair.tcl``, ``eco/route.tcl``
     - ``6_final.odb``, ``6_final.gds``

The databases are in ``build/flow/results/asap7/uakari_rpn/kg2_clip``, and
the last row is the base flow's ECO stage and finish run as that variant.

Registers are matched by name. Synthesis maps a changed module afresh, so the
cone step compares each register of the patched netlist with the released
netlist by the values of its D input under 512 patterns, in which every
register output and port takes words drawn from its own name. A register
whose cone reads a new register counts as changed too, because a read-data
bit selects the new bits for one address only and random patterns seldom
reach it.

A cone ends at register outputs, ports, and cells of modules whose
synthesized text is the same in both netlists, which keep their names in the
database. The first cones went on through the reset synchronizers' bypass
gates, and the copies of those gates loaded the synchronizer flop: setup in
func mode at SS fell to -78.6 ps (estimated) on the path from the
synchronized core reset to the unit clock gates. New loads on a net that the
flow buffered into a tree also join the tree's net nearest to them, which took
that path back to the release's figure.

Targets
=======

The synthesized cones of the patch hold 334 cells: 12 new flops and 322
gates and buffers, for three changed registers (``irq`` and the read-data
flops ``csr_rdata[5]`` and ``csr_rdata[6]``) and the 12 new ones. We set
these targets for the ECO before its first full run:

- At most 668 cells added, twice the cones, repair cells included.
- No start cell moved. Removed cells are only those of the swept D logic.
- No port, pin shape or pin order changed, and the outline kept.
- Every chain within 2% of the others, each new flop on a chain of its own
  clock group.
