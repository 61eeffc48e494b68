==========================
Power grid across the core
==========================

The first full pass (signoff-kg2-1) failed sign-off ``ir`` at 18.0% (VDD) and
20.5% (VSS) against 2.4%, and our own maps read 21.9% and 24.4% in func at
1.25 times the load. That grid had M8 only at y = 25 um and 75 um and one
0.8 um M9 strap of each net every 10 um, each bump fed into its nearest
strap. Across the logic band the current could move sideways only in the
M1 and M2 rails, about 15 ohm/sq against 1.5 ohm/sq for an M8 strap in every
row. The macro stacks from M4 to M9 were unlimited in width under the 0.8 um
straps, which left 0.8 um M7 pads (183 M7.W.2 markers in sign-off ``drc``).

The grid was rebuilt as the plan derives it (Power grid):

- one 0.14 um M8 strap midway in each row, VDD and VSS in turn, with the
  pillars rising between the straps, so no rows are removed
- 2 um M9 straps in VDD and VSS pairs, one pair every 8 um, each macro pin
  channel under a pair
- pillars at every M9 strap of their net, two cuts wide
- macro stacks held to five cuts (0.49 um), four since commit 86821b7, and 0.19 um M8 straps over each
  macro between its M4 stripes
- each bump fed on every M9 strap of its net under its 25 um pad (the
  sign-off configuration's sources, from ``make bumps``)

The grid stage now stops on an M7 grid shape wider than 640 nm, on a macro
supply with fewer than 28 stacks (35 since the four-cut stacks), and on a net that is not one piece. Run
rel (commit 5802bd6) printed::

    [INFO FLW-0943] Grid checked: no M7 shape wider than 640 nm, both nets in one piece

and run rel2 (commit dfb3446, the same grid) added the stack count::

    [INFO FLW-0943] Grid checked: no M7 shape wider than 640 nm, at least 54 stacks on each macro supply, both nets in one piece

The line-buffer banks now stand 0.096 um apart, two M4 pitches, which holds
M4's 0.072 um wide-metal spacing across the seam where signoff-kg2-1 had two
M4 spacing markers::

    [INFO FLW-0925] Line-buffer stack gap 0.096 um (M4 wide spacing 0.072 um, pins 0.000 um from the edge)

Maps on the placed database
===========================

``make ir-maps`` on the placed database of run rel (rel-place), with
activity from simulations of its netlist, at SS and 1.25 times each load
against 3% (18.9 mV). The placed database has no clock tree, so the cells
draw about a third of their routed power and these figures understate the
routed drop.

.. list-table::
   :header-rows: 1

   * - mode
     - cells (mW)
     - macros (mW)
     - VDD
     - VSS
     - worst point
   * - func
     - 9.40
     - 17.40
     - 2.56%
     - 2.54%
     - line-buffer bank 1 pins (VDD), corr gate clone (VSS)
   * - shift
     - 5.19
     - 17.40
     - 2.21%
     - 1.87%
     - line-buffer bank 1 pins
   * - capture
     - 2.58
     - 17.40
     - 2.19%
     - 1.85%
     - line-buffer bank 1 pins
   * - bist
     - 5.91
     - 17.40
     - 2.69%
     - 3.10% (over)
     - kernel-store pin channel at (116.2, 10.3) um

The worst points lie in the macro row at the south edge. A kernel-store pin
channel is 4.4 um wide and 84 um long, and the channel between banks 2 and 3
stands 42 um or more from its nearest VSS bumps, (75, 25) and (175, 25) um.
Its cells are fed along the M9 pair over the channel and sideways only
through the macros' own M8 straps, while the BIST collars in it switch in
bist. The VDD bump at (125, 25) um is close, which is why VDD is lower there.

Placement density
=================

The logic band was placed at PLACE_DENSITY 0.65 while the north-west and
north-east corners stayed empty. Trial dens50 placed the same netlist (commit
f4f622d) at 0.50 and was mapped the same way:

.. list-table::
   :header-rows: 1

   * - figure
     - rel-place (0.65)
     - dens50 (0.50)
   * - func VDD / VSS at 1.25 times
     - 2.56% / 2.54%
     - 2.55% / 2.23%
   * - bist VDD / VSS at 1.25 times
     - 2.69% / 3.10%
     - 2.67% / 2.44%
   * - global-route wire length
     - 634,917 um
     - 698,807 um
   * - setup after global-route repair (flow SDC)
     - +4.7 ps
     - +2.0 ps
   * - hold buffers (tree and global route)
     - 2,823
     - 3,067

Spreading the cells lowers the VSS drop where the pin channels were packed,
by 0.3 points in func and 0.7 in bist, and leaves VDD, whose worst point is
at the line-buffer macro pins, where it was. It costs 10% more wire and 244
hold buffers. The release flow keeps 0.65 until the routed maps show whether
the channels need the lower density, because the routed load is about three
times the placed one.

Routed figures
==============

Run rel reached the routed database with this grid, but its netlist could
not be read (cells and wires of one name in the clock tree, fixed in commit
20251a7), so sign-off ``power`` and ``ir`` and our own maps stopped in the
run itself. To measure the grid anyway, the 376 clashing nets were renamed
in a copy of its final database (rel-renamed, net names only, no shape or
connection changed) and the checks were run on that copy: sign-off ``power``,
``ir``, ``rtl``, ``equiv`` and ``parasitics``, and ``make ir-maps`` with the
scan shift and mode simulations of its netlist. The pictures and
ir_summary.csv in images/ir_rel are written by flow/ir_maps.tcl and
scripts/ir_report.py.

.. list-table::
   :header-rows: 1

   * - load
     - cells (mW)
     - VDD
     - VSS
     - worst point
     - limit
   * - workload (sign-off ``ir``)
     - 
     - 3.06%
     - 2.49%
     - clock stage group0_stage0 at (16.7, 15.4) um (VDD), line-buffer
       macro clock leaf at (36.3, 2.7) um (VSS)
     - 2.4%
   * - func, 1.25 times
     - 20.60
     - 3.38%
     - 2.86%
     - south-west corner (16.6, 15.4) um
     - 3%
   * - shift, 1.25 times
     - 5.82
     - 2.22%
     - 1.89%
     - line-buffer bank 1 pins
     - 3%
   * - capture, 1.25 times
     - 3.16
     - 2.20%
     - 1.86%
     - line-buffer bank 1 pins
     - 3%
   * - bist, 1.25 times
     - 15.80
     - 4.02%
     - 3.73%
     - south-west corner (16.7, 13.8) um (VDD), kernel-store bank 6
       macro clock leaf at (204.3, 2.7) um (VSS)
     - 3%

The drop fell from 18.0% and 20.5% to 3.06% and 2.49% at the workload, and
from 21.9% and 24.4% to 3.38% and 2.86% in func, but four rails are still
over. The maps show where: the strip of logic west of the line-buffer
macros, 16 um wide and 84 um tall, and the south ends of the kernel-store
pin channels, where the macro clock leaf buffers stand in the bottom row.
Both are cut off from the east by the macro row, where only the macros' own
M8 straps carry current sideways, and the strip holds a clock stage of
group 0 beside the BIST and search-intake logic. Shift is the lighter load,
so correlation (func) is the heavier one, as the placed maps showed. The
next attempt takes these two spots: the placement density of trial dens50,
which lowered exactly these rails on the placed database, and more M9 over
the west strip and the channel ends.

The copy also gave sign-off ``rtl`` (every register and macro input matched,
so the two rtl rows of the first pass can go once a full run shows it),
``equiv`` 6 of 6, ``parasitics`` 3 of 3 and ``power`` 3 of 3, and the scan
shift simulation passed on all 16 chains of its netlist. These are figures
of a copy, not a sign-off of the run.

In run rel itself, sign-off ``grid``
passed 7 of 7 items and ``drc`` found no M7.W.2 marker, so F4 is closed. A
new deck rule, M5.W.3, reported 418 markers in columns 0.768 um apart over
kernel-store bank 0, the pitch of the macro supply stripes. Each marker is a
480 nm M5 pad of a five-cut macro stack, an exact multiple of the 48 nm
minimum width, which the rule bars below 481 nm; the floorplan of run rel
held 8,606 of them. With the stacks held to four cuts (commit 86821b7) the
pads are 366 nm, and the floorplan of variant m5fix has none, with at least
54 stacks on every macro supply. Sign-off drc has not yet run on it.

Bump alignment
==============

The routed maps of run rel put the worst VDD drop in the strip of logic west
of the line-buffer macros. Reading the grid of the floorplan showed why. The
lower-left VDD bump at (25, 25) um fed the straps at x = 19.2, 27.2 and
35.2 um, all over line-buffer bank 0, and the strip's own VDD straps at 3.2
and 11.2 um lay under no VDD pad. The core M8 straps end 0.5 um before the
macro, so no M8 joins the strip to the fed strap at 19.2 um, and the strip
drew its VDD along two M9 straps from the logic band, about 70 um to the
north. The grid was then centred on the die, from (16.05, 18.96) um, as the
plan (Bumps) derives. Its lower-left pad feeds the strap at 11.2 um as well.

Trial bumpc mapped the clock-tree database of run rel3 (commit 2307354)
with both bump maps, with flow/ir_maps.tcl and the stated toggle rates (0.2
a cycle in func, 0.1 in bist) at SS and at 1.0 times the load. The stated
rates give 38.8 mW of cells in func, about twice the simulated load, so only
the difference between the columns counts here.

.. list-table::
   :header-rows: 1

   * - mode and rail
     - bumps from (25, 25) um
     - centred, from (16.05, 18.96) um
     - worst point with the centred bumps
   * - func VDD
     - 2.84% at the strip (16.7, 12.2) um
     - 2.22%
     - line-buffer bank 1, macro supply node (47.6, 23.0) um
   * - func VSS
     - 1.92%
     - 1.80%
     - kernel-store channel of banks 0 and 1 (76.2, 10.8) um
   * - bist VDD
     - 2.06%
     - 2.08%
     - line-buffer bank 1, macro supply node
   * - bist VSS
     - 1.77%
     - 1.25%
     - kernel-store channel of banks 0 and 1 (76.8, 3.2) um
   * - shift VDD (1.0 a scan clock cycle)
     - 1.87%
     - 1.91%
     - line-buffer bank 1, macro supply node
   * - shift VSS
     - 1.60%
     - 1.06%
     - kernel-store bank 4 edge (194.5, 44.3) um
   * - func VDD, each bump fed at its nearest strap only
     -
     - 3.12%
     - the strip (16.7, 12.2) um
   * - func VSS, nearest strap only
     -
     - 2.90%
     - line-buffer bank 0 (26.5, 23.4) um

The south ends of the pin channels (y below 12 um), worst VSS drop in mV at
the stated rates:

.. list-table::
   :header-rows: 1

   * - channel
     - func, first origin
     - func, centred
     - bist, first origin
     - bist, centred
   * - line buffer (x = 35 to 39 um)
     - 10.2
     - 8.3
     - 7.9
     - 6.1
   * - kernel store, banks 0 and 1 (75 to 79 um)
     - 1.1
     - 11.3
     - 0.7
     - 7.9
   * - banks 2 and 3 (115 to 119 um)
     - 5.6
     - 4.9
     - 3.3
     - 2.9
   * - banks 4 and 5 (163 to 167 um)
     - 1.4
     - 1.2
     - 0.9
     - 0.8
   * - banks 6 and 7 (203 to 207 um)
     - 8.3
     - 3.3
     - 5.8
     - 2.1

The strip's drop went from 17.9 mV to under 10 mV, and the worst VDD point
is now the supply node of a line-buffer macro, which sits at the same drop
with either bump map. The channel of kernel-store banks 0 and 1 is the one
place that the centred map serves worse, because its VSS strap at 79 um is
no longer under a pad, but it stays below the old worst figure of each rail. Shift
stays the lighter load with either map. A pad that joins only its nearest
strap would put func over 3% even at this load, so the pad connection stays a
requirement on the top. The layout
does not depend on the bump map, so the routed figures come from the
sign-off run of the same database.

Routed figures with the centred bumps
=====================================

Run rel3 (``make signoff`` from a clean checkout, flow at commit 2307354,
sign-off at commit 97c9b75, whose flow inputs are the same) is the first full
pass with the centred bump map and a readable netlist. Sign-off ``ir`` at the
workload printed::

    FAIL  ir           0 of 3 items passed
            fail drop/VDD: 2.4219 % (at most 2.4), 15.3 mV at u_line_buffer/u_bank1/clock_leaf7238 (37.8, 2.43)
            fail drop/VSS: 2.4635 % (at most 2.4), 15.5 mV at clkbuf_3_0_0_group1_tree (76.518, 33.48)

.. list-table::
   :header-rows: 1

   * - sign-off ir at the workload
     - first grid (signoff-kg2-1)
     - new grid, first bump origin (rel-renamed)
     - new grid, centred bumps (rel3)
     - limit
   * - VDD
     - 18.0%
     - 3.06%
     - 2.42%
     - 2.4%
   * - VSS
     - 20.5%
     - 2.49%
     - 2.46%
     - 2.4%

The strip west of the line-buffer macros, which set the VDD figure of run
rel, now reads at most 10 mV. Both rails are now limited by the pin
channels, which are 4.4 um wide and fed only along the M9 pair over them:
the south end of the line-buffer channel (15.3 mV on VDD and 13.8 mV on VSS,
at the macro clock leaf buffers in the first row), the channel of
kernel-store banks 0 and 1 (15.5 mV on VSS at the group 1 tree buffers at
y = 33.5 um, where the VSS strap at x = 79 um lies 0.4 um outside the pad of
the bump at (66.05, 18.96) um), and the channel of banks 6 and 7 (13 mV on
VDD). Each of these spots holds clock-tree buffers, which switch every
cycle. The three attempts that the closure rules ask for have now been made
(the grid, the placement density and the bump alignment), so the rows in
the pending list keep these figures. The next step would act on the
channels themselves: keep the group trees' buffers out of them, or put each
channel's pair under a pad.

``make ir-maps`` was run alone on the routed database of rel3 after the full
run, whose own copy of the check had been disturbed by a second copy of the
own checks on the same build folder. Each mode's load comes from a
simulation of the routed netlist, at SS and 1.25 times the load. The maps
and ir_summary.csv in images/ir_rel3 are written by flow/ir_maps.tcl and
scripts/ir_report.py.

.. list-table::
   :header-rows: 1

   * - mode
     - cells (mW)
     - VDD
     - VSS
     - worst point
   * - func
     - 20.50
     - 2.87% (3.38% in rel-renamed)
     - 2.59% (2.86%)
     - line-buffer bank 1 supply node (VDD), group 1 tree buffer in the channel of kernel-store banks 0 and 1 (VSS)
   * - shift
     - 5.83
     - 2.29%
     - 1.26%
     - line-buffer bank 1 supply node
   * - capture
     - 3.05
     - 2.27%
     - 1.21%
     - line-buffer bank 1 supply node
   * - bist
     - 15.70
     - 4.13% (4.02%)
     - 3.83% (3.73%)
     - macro clock leaf buffers at the south ends of the channels of banks 6 and 7 (VDD) and 0 and 1 (VSS)

Func, shift and capture now pass 3%, and correlation is the heavier of the
correlation and shift loads. Bist does not: its collars switch in the same
channels whose ends hold the macro clock leaf buffers, which is the channel
problem named above.

Channel bridges
===============

The sign-off drop of run rel3 was split by superposition. OpenROAD's
analyze_power_grid was run again on rel3's routed database with the inputs
that sign-off's ir check wrote into its own folder (instance powers at the
workload, layer resistances, bump points), once as is and once each with the
macros or the clock buffers set to zero power. The as-is run gave the same
15.26 and 15.52 mV.

.. list-table::
   :header-rows: 1

   * - point (rail)
     - all loads (mV)
     - macros only
     - without macros
     - without clock buffers
   * - line-buffer bank 1 clock leaf, (37.8, 2.4) um (VDD)
     - 15.26
     - 2.44
     - 12.81
     - 9.52
   * - line-buffer bank 1 supply node (VDD)
     - 15.03
     - 11.45
     - 3.58
     - 14.79
   * - line-buffer bank 0 supply node (VDD)
     - 1.97
     - 1.50
     - 0.47
     - 1.94
   * - clkbuf_3_0_0_group1_tree, (76.5, 33.5) um (VSS)
     - 15.52
     -
     - 12.87
     - 6.78
   * - kernel-store bank 1 supply node (VSS)
     - 8.51
     -
     - 2.82
     - 8.13

Two banks of one pair read 15.0 and 2.0 mV at the same load, and the
kernel-store bank east of the channel of banks 0 and 1 reads four times
the VSS drop of the bank west of it. The branch currents of the VDD
solution show why: no M8 current crosses the line-buffer channel at all,
and line-buffer bank 1 takes its 1.49 mA up its stacks and then north along
its M9 straps to the logic band. The grid listing of the database shows
the cause. Each strap of a channel pair overlaps only the macro on its own
side, pdngen trims each macro's M8 straps back to the last M9 strap of
their net, and no core M8 strap fits in the channel. So each net's M8 stops
at every pin channel and back-to-back gap, and the channel pair strap that
does join one side carried up to 1.1 mA from the south-west bump to the
logic band, which put the channel cells at 11 to 15 mV. The clock buffers
in the channels sit on that raised floor, which is why they showed as the
worst points.

The fix joins facing macro straps across each gap in M8 (Power grid,
Macros, in the plan): 665 bridges of 0.19 um, each kept 0.04 um from the
other net's M8 shapes. On rel3's routed database, with the flow's bridging
procedure applied and the same inputs:

.. list-table::
   :header-rows: 1

   * - analyze_power_grid with sign-off's inputs
     - rel3 as routed
     - with the bridges
     - limit
   * - VDD worst
     - 15.26 mV (2.42%)
     - 9.85 mV (1.56%)
     - 15.1 mV (2.4%)
   * - VSS worst
     - 15.52 mV (2.46%)
     - 8.94 mV (1.42%)
     - 15.1 mV (2.4%)
   * - line-buffer bank 1 supply node (VDD)
     - 15.03 mV
     - 5.80 mV
     -
   * - kernel-store bank 1 supply node (VSS)
     - 8.51 mV
     - 3.54 mV
     -

The worst VDD point is now the logic strip west of the line-buffer banks at
y = 68 um, and the worst VSS point is still the group 1 tree buffer in the
channel of kernel-store banks 0 and 1, at 8.9 mV.

flow/ir_maps.tcl then mapped the same bridged database in every mode at 1.25
times the load, with the activity that rel3's own checks simulated on its
routed netlist:

.. list-table::
   :header-rows: 1

   * - mode
     - rel3 as routed (VDD/VSS)
     - with the bridges (VDD/VSS)
     - worst point with the bridges
   * - func
     - 2.87/2.59%
     - 1.85/1.68%
     - logic strip west of the line-buffer banks (VDD), template bank 0 clock leaf (VSS)
   * - shift
     - 2.29/1.26%
     - 0.84/0.73%
     - line-buffer bank 1 and bank 0 supply nodes
   * - capture
     - 2.27/1.21%
     - 0.82/0.72%
     - line-buffer bank 1 and bank 0 supply nodes
   * - bist
     - 4.13/3.83%
     - 1.46/2.16%
     - a line-buffer hold buffer in the west strip (VDD), the logic beside template bank 0 (VSS)

Bist, which was over 3% at the kernel-store channels, now passes with 0.84
points to spare, and correlation stays the heavier of the correlation and
shift loads. These figures are a trial
on a database that the flow did not build. The bridges add no placement or
routing resource, so the flow should give the same layout, and the full run
of the commit that adds them decides.

Run rel4 (``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 10fbb55, the first with the bridges) routed the same layout as rel3:
placement, clock tree and detailed routing came out alike, since the bridges
are on M8 only. The flow printed
``[INFO FLW-0948] 665 M8 bridges across pin channels and back-to-back gaps``,
and sign-off's ir check at the workload printed::

    FAIL  ir           2 of 4 items passed, 4470 s
            fail pending/drop/VDD: nothing fails under the pending row uakari_rpn:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row uakari_rpn:ir:drop/VSS: remove the row

Its own logs give 9.85 mV (1.56%) on VDD at the logic strip west of the
line-buffer banks, (15.6, 67.8) um, and 8.95 mV (1.42%) on VSS at
clkbuf_3_0_0_group1_tree, (76.5, 33.5) um, the same as the trial. Both
pending rows are removed.

``make ir-maps`` inside rel4's own checks, at 1.25 times each mode's load
simulated on rel4's routed netlist, gave func 1.85/1.68%, shift 0.84/0.73%,
capture 0.82/0.72% and bist 1.46/2.16% (VDD/VSS), all under 3%, the same as
the trial. The maps and ir_summary.csv in images/ir_rel4 are written by
flow/ir_maps.tcl and scripts/ir_report.py. The ir-maps pending row is
removed.

Every own check of rel4 passed, 14 in all, so run rel4 is the first full
pass in which the only open rows are the rtl ``tool:`` rows.
