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

Run on rel5's database
======================

The release database was still being rebuilt, so the stage ran on a copy of
run rel5's routed database (commit 712070b, the same RTL and flow inputs),
with ``eco/clip_status_rtl.patch`` as landed. Each step was run by its make
target with ``NUM_CORES=4`` and ``make -o`` on the copied
``kg2/6_final.odb`` and ``kg2/1_2_yosys.v``, so that make did not rebuild
the release.

The cone step found 12 new registers and three changed ones::

    [INFO FLW-0978] 83 module instances unchanged
    [INFO FLW-0973] changed register u_csr/csr_rdata\[5\]$_SDFFCE_PN0P_
    [INFO FLW-0973] changed register u_csr/csr_rdata\[6\]$_SDFFCE_PN0P_
    [INFO FLW-0973] changed register u_csr/irq$_DFF_P_
    [INFO FLW-0974] Cone of 322 cells and 156 boundary nets

The new registers are ``clip_ack``, ``irq_status[6:5]`` and
``irq_enable[6:5]`` in u_csr, ``kernel_clip`` and ``word_clip_q`` in
u_kg_requant, ``result_clip`` in u_out_requant, and ``pend_clip[1:0]`` and
``clip_req[1:0]`` in u_sequencer. The cone cells by function (183 in u_csr,
95 in u_kg_requant, 24 in u_sequencer, 20 in u_out_requant):

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - INV, BUF
     - 68, 66
   * - AND2 to AND5
     - 11, 23, 12, 5
   * - OR2 to OR5, NOR2, NOR3
     - 3, 15, 13, 7, 16, 1
   * - NAND2, XNOR2
     - 13, 9
   * - AO21, AO22, AO32, AO211, AO221, AO222
     - 13, 2, 10, 2, 1, 1
   * - OA21, OA211, OAI21, OAI22, AOI21, AOI211
     - 15, 7, 3, 2, 1, 3

.. list-table::
   :header-rows: 1

   * - step
     - run time
     - result
   * - synthesis
     - 3 min 14 s
     - 11,334 flops (11,322 released)
   * - cones (both netlists)
     - 27 s and 35 s
     - 12 new and 3 changed registers, 322 cone cells
   * - copy, placement, scan
     - 54 s together
     - 334 cells added, 42 swept, largest legalization move 13.6 um
   * - extraction and 12 repair sessions
     - 23 min
     - 16 cells added (11 slew buffers, 4 delay cells at macro inputs, 1
       hold buffer), 2 resized
   * - detailed route
     - stopped after 10 min
     - see below

The 42 swept cells are 16 gates of u_csr, 2 of u_sequencer and 24 hold
buffers that fed only the old D inputs. 39 new loads moved from the driver
net of a buffered tree to the tree's nearest net. Rerunning the three
database steps gave a ``clip_3_scan.odb`` of the same checksum.

Chains before and after (flops):

.. list-table::
   :header-rows: 1

   * - phase
     - chains
     - release
     - ECO
   * - scan_clk0
     - 0 to 3
     - 707, 707, 707, 707
     - 707, 713, 707, 707
   * - scan_clk1
     - 4 to 7
     - 706, 707, 706, 707
     - 706, 707, 706, 707
   * - scan_clk2
     - 8 to 11
     - 709, 710, 709, 710
     - 709, 711, 709, 710
   * - scan_clk3
     - 12 to 15
     - 705, 706, 705, 706
     - 710, 706, 705, 706
   * - spread
     -
     - 0.70%
     - 1.12%

Worst slack in ps. The release figures are sign-off ``slack`` on rel5's
database. The ECO figures are the repair sessions' own, after each session,
with the changed nets estimated from placement, because the ECO was not
routed. The two come from different extractions, so only differences of more
than a few picoseconds count:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup release
     - setup ECO
     - hold release
     - hold ECO
   * - func, bist
     - SS
     - +8.0
     - +3.6
     - +25.8
     - +25.9
   * - func, bist
     - TT
     - +132.7
     - +132.5
     - +14.1
     - +14.1
   * - func, bist
     - FF
     - +181.7
     - +182.3
     - +7.5
     - +8.1
   * - shift
     - SS, TT, FF
     - +595.0, +626.6, +641.1
     - +595.0, +626.6, +641.1
     - +19.5, +12.7, +7.5
     - +19.6, +13.1, +8.1
   * - capture
     - SS, TT, FF
     - +597.7, +671.5, +707.0
     - +598.3, +671.2, +707.1
     - +19.5, +12.7, +7.5
     - +19.6, +13.1, +8.1

The worst setup path at SS after the copy ran from ``clip_ack`` in u_csr,
whose QN drove 25.8 fF at a slew of 337 ps, to ``pend_clip[1]`` in
u_sequencer (-1.7 ps estimated). The first repair session buffered it with
the other slew misses and left +3.6 ps.

Against the targets, on the repaired database before routing:

.. list-table::
   :header-rows: 1

   * - target
     - result
     - from
   * - at most 668 cells added
     - 350 added, 42 removed, none resized or moved
     - sign-off ``frozen`` figures
   * - no start cell moved
     - passed, with the 42 swept cells and 12 new clock sinks excepted
     - sign-off ``frozen`` (6 of 6) and ``placement`` (4 of 4)
   * - no port, pin or outline change
     - passed
     - sign-off ``frozen``
   * - chains within 2%, new flops on their own groups' chains
     - 705 to 713 flops, 1.13% apart, map agrees with the traced chains
     - ``check_cells.py``, ``check_floorplan.py`` (every item passed)

Sign-off ``equiv`` compared the repaired database's netlist with the patched
netlist and passed (6 of 6 items, 48 s, with ``scan_en`` at 0). The shift
simulation of ``scripts/scan_shift.py`` on that netlist, with the new chain
map, loaded and unloaded all 16 chains::

    CHAIN 1 phase 0 length 713 parity 1 load 257/257 unload 257/257
    CHAIN 12 phase 3 length 710 parity 0 load 260/260 unload 260/260
    SCAN SHIFT PASS: 16 chains, activity in build/eco/scan_sim/sim/shift_activity.vcd

Open
====

The detailed route did not run to its end. ``eco/route.tcl`` on the repaired
database grew to 12.7 GB at 10% of its first pass and to 21.7 GB soon after
with four threads, against the 16 GB we had for it, and was stopped. The
release's own ECO route took 13.5 GB at 10% and 30 GB at its peak with
eight threads, so the router's memory hardly follows the thread count here.
The route, fill, final report and GDS of the ECO (``make clip-eco`` from the
repair sessions on) therefore have no result yet, and neither do the own
checks of ``make clip-check``, which need ``6_final.odb``. The sign-off
figures, the two own checks and the shift simulation above were run by hand on
the repaired, unrouted database (the last repair session's ``12.odb``), and
setup and hold after routing, routing markers and antennas are unchecked.

The ``except`` names of ``[frozen]`` are those of rel5's database. The copy
step writes the swept cells of each run to
``build/flow/eco/kg2_clip/swept.txt``, named as sign-off prints them, and the
list must be checked against it on the release database.

``make clip-design`` applies the bench patch as well, which has not landed,
so the copy for this run was made by hand with the RTL patch alone.

Bench of the patched design
===========================

The bench patch (``eco/clip_status_bench.patch``) was written from the
interface text. It adds clip counts to the model and the case files, the
clip_split case (one target that clips a single kernel byte, one that clips a
single result, one that clips neither but lands exactly on 127, -32768 and
32767), and checks of bits 5 and 6 and their enables in every run. These runs
were made on the patched copy:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/uakari_rpn_clip.toml --only design,bench``
     - PASS, 12 of 12 runs
   * - the same bench on the unpatched RTL
     - SIGNOFF FAIL as it must be, 9 of 12 runs failed (for example "read of
       0x014 returned 0x0000001f, expected 0x0000007f"); the BIST runs do not
       touch the clip bits
   * - ``--only coverage,mutants`` (default draw)
     - PASS, the same five survivors as the release, none of the 53 drawn
       mutants in the new logic
   * - ``--only mutants --seed 1, 3, 4``
     - the new-logic mutants drawn (``below`` stuck at 1 in ``result_clip``,
       ``part_q[5]`` stuck at 0 in ``lane_clip``, ``reg_rst`` inverted at
       ``clip_req``, ``core_rst`` stuck at 1 in ``clip_take``) are caught.
       ``part_q[5]`` survived the first bench patch, and the registers run's
       clip target now has two anchors, so that its one clipped byte lies on
       output channel 766
   * - ``--only mutants --seed 1`` and ``--seed 5``
     - miss: 23 and 22 of 30 caught, below the bar, through survivors in
       logic that the ECO does not touch. Seed 2 was not rerun with the last
       bench patch

Bench cycles went from 8,123,596 to 8,908,821 in all (+9.7%), almost all of
it the clip_split case in the cases run (1.25 to 2.00 million cycles). The
RTL runs took 43.7 s back to back against 33.1 s for the release bench on
the same machine, above the 40 s of the bench note, so this is a miss. The
list run alone went from 13.1 s to 17.1 s with the same cycles, and how much
of that the patched RTL costs was not separated. The list run stays the
longest gate-level start (3.0 million cycles against the cases run's 2.0).

The write-and-set cycle is checked exactly for KERNEL_CLIP only. The set
cycle of RESULT_CLIP cannot be pinned from the ports without a whole target
for each try, so that bit is checked for its clear, its set again and its
bound.
