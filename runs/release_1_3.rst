===========
Release 1.3
===========

Run rel7 builds release 1.3, the first layout with the clip-status bits and
the register-reset fix of the register port (design review D1) in the RTL
(commit 2f25ede). It ran in a clean clone with an empty build folder,
started with ``make views`` at 12:21 UTC. Synthesis, floorplan, placement and
the clock tree took 24 minutes, and global and detailed routing and fill
ended at 13:40.

At that point the ECO stage gained the clk leaf balance (commit 409d0c4),
because the tree of this run, like rel6's, spread the clk sinks over the
80 ps limit. The running make was stopped before its ECO stage, the clone
was brought to def45f1 (the leaf balance, the bench of the new reset rule
and documents, no other flow input), and ``make views`` started again at
13:41. Its stamps kept every stage up to fill, and the ECO stage ran with the
balance. The views were written at 14:46. The sign-off make
(``make signoff SIGNOFF_FLAGS=--record``, at 126c904, which adds only a
plan paragraph) started at 14:41 while the views make was still writing the
views, so the views were written twice, side by side, from the same database
and script.

Clock leaf balance
==================

The balance reads the routed and extracted database at SS in func mode
before the repair::

    [INFO FLW-0960] clk sinks at SS before: 247.3 to 332.8 ps, skew 85.5 ps, 633 leaves
    [INFO FLW-0961] Round 1: 114 leaf drivers slowed, 0 undone, clk sinks 250.8 to 332.8 ps, skew 82.0 ps
    [INFO FLW-0961] Round 2: 68 leaf drivers slowed, 0 undone, clk sinks 256.6 to 332.8 ps, skew 76.2 ps
    [INFO FLW-0962] 116 clk leaf drivers now on a slower threshold

It fell short of its 66 ps aim, because the earliest leaves reached RVT in
two rounds. The latest sink did not move. Before the FF repair, hold at FF
read -9.5 ps in func mode, which the repair sessions mended:

.. list-table::
   :header-rows: 1

   * - ECO session
     - cells new, moved or resized
     - hold after (ps)
     - setup after (ps)
   * - 1, func at SS
     - 9
     - +14.1
     - +13.7
   * - 2, func at FF
     - 159
     - +8.0
     - +197.8
   * - 4, shift at FF
     - 98
     - +8.1
     - +643.0
   * - 12, capture at SS
     - 1
     - +22.3
     - +590.8
   * - the other eight
     - 0
     -
     -

The ECO route ended clean at its first attempt::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:45:07, elapsed time = 00:23:16, memory = 28685.67 (MB), peak = 32365.94 (MB)

report-clock on the ECO's database, run by hand before the sign-off make,
read (late arrivals with the 5% derate)::

    SS  clk       11087     14      254.6      328.6     74.0        350       80  PASS
    SS  reg_clk     245      0      307.6      315.6      8.0        420       80  PASS
    FF  clk       11087     14      165.4      233.5     68.1        350       80  PASS
    FF  reg_clk     245      0      196.9      203.6      6.7        420       80  PASS

Sign-off
========

The sign-off command ended at 17:04 with::

    SIGNOFF FAIL uakari_rpn (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The failure is the same 17 pins in each mode at FF::

    fail slew/func/FF: 17 pins over; worst u_dma_in/_08312_/A 0.334 ns (at most 0.32), u_dma_in/_08203_/A 0.334 ns (at most 0.32)

They are loads of u_dma_in/net6575, which a BUFx10 placement buffer drives
to 84 loads. The FF libraries give every input pin a 320 ps limit by default
(``default_max_transition : 320``), while the SS libraries default to 4 ns,
and the ECO stage repaired slew and capacitance only in its SS sessions.
rel6 had no pin over that limit at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - rel6 (release 1.2)
     - rel7
   * - worst setup, every mode and corner
     - +8.0 ps
     - +13.7 ps (func and bist at SS)
   * - worst hold, every mode and corner
     - +7.5 ps
     - +3.3 ps (every mode at FF)
   * - synthesized cells
     - 81,649
     - 81,393 (11,336 registers)
   * - placed cells
     -
     - 81,920
   * - cell area
     - 11,365.8 um2
     - 11,373.6 um2
   * - power at the workload
     - 39.6 mW
     - 39.4 mW
   * - static drop at the workload, VDD and VSS
     - 1.56% and 1.44%
     - 1.35% (8.5 mV) and 1.50% (9.4 mV)
   * - rtl
     - 11,332 of 11,332 registers
     - 11,346 of 11,346 registers' next states, 125 outputs and 1,942 macro inputs proved, 973 s
   * - gatesim
     - 24 of 24
     - 24 of 24, both netlists from four starts each, 7,653 s after the start
   * - drc and routing
     - clean
     - 0 markers in the judged rules (111 of 551 windows), 0 router violations
   * - clock skew, port skew, clock slew
     - 76.2 ps, 41.2 ps, 52.9 ps
     - 67.3 ps, 39.9 ps, 53.0 ps
   * - electrical
     - passed
     - **17 pins over at FF in each mode**

Hold at FF fell from +7.5 to +3.3 ps. It is met, but it lies under the 8 ps
that the ECO repair aims at in its own estimate, which allows for hold
coming out 4 to 6 ps worse in flat timing at the top.

Own scripts
===========

The own lane of ``make signoff`` ran beside the sign-off command:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - check-floorplan-final
     - passed (die 1.5011:1, 54% at the floorplan, macro rows and pin sides)
   * - scan-shift, scan-selftest
     - passed, 16 chains through the routed netlist, each fault caught
   * - reset-check, reset-selftest
     - passed
   * - report-clock
     - passed: clk 254.6 to 328.6 ps (74.0 ps of skew) and reg_clk 307.6 to
       315.6 ps at SS, clk 165.4 to 233.5 ps (68.1 ps) at FF
   * - check-cells, clock-selftest
     - passed, SLVT 0.90% (738 of 81,920), chains 706 to 710 flops (0.56%)
   * - ir-maps
     - passed, worst bist VSS 2.06% at 1.25 times the load (runs/images/ir_rel7)
   * - check-views, views-selftest
     - passed, every model arc within 5 ps at SS, TT and FF
   * - mode-selftest
     - passed
   * - eco-report
     - **failed**: 17 slew pins at FF in each mode, as in sign-off
   * - eco-selftest
     - passed

Run rel8
========

Commit 1a0261b makes the ECO stage repair slew and capacitance in its FF
sessions too. Run rel8 took a copy of rel7's build folder, whose stamps kept
every stage up to fill, and ran ``make views``. The func session at FF found
the net::

    [INFO RSZ-0034] Found 1 slew violations.

It added one cell more than in rel7 (160 in that session), and the ECO route
was clean at its first attempt. A partial sign-off of rel8's database
(``--only`` every check except bench, coverage, mutants, rtl, crossings,
gatesim and drc) gave:

::

    PASS  electrical   25 of 25 items passed, 938 s
    PASS  slack        72 of 72 items passed, 943 s
    PASS  corners      17 of 17 items passed, 943 s
    PASS  routing      6 of 6 items passed, 1214 s

It ended at 17:21 with::

    SIGNOFF PARTIAL uakari_rpn (not signed off): 20 passed; not run: bench, coverage, mutants, gatesim, rtl, crossings, frozen, antenna, drc, rebuilt, levels, goals, faults, record

Setup read +13.7 ps and hold +3.3 ps, power 39.4 mW and drop 1.35% and
1.50%, all as in rel7, with 81,921 placed cells. report-clock (74.0 ps of clk
skew at SS, 68.1 ps at FF), check-cells (chains 706 to 710 flops, SLVT
0.90%) and check-floorplan-final passed on rel8's database. After it,
``--only crossings`` passed (8 of 8), and eco-report, scan-shift and
reset-check passed. eco-report read hold +3.3 ps at FF, no slew or
capacitance pin over in any mode or corner, and no new routing marker.
gatesim, drc, ir-maps, check-views and the self-tests were left to the
full sign-off below.

Sign-off of rel8
================

The full sign-off ran in a clean clone of dd9f681, whose flow files equal
1a0261b's, with a copy of rel8's build folder. ``make signoff
SIGNOFF_FLAGS=--record`` started at 18:50 UTC. Every stamp of the flow,
the ECO stage's included, matched, so no stage was redone, and the same make wrote the views
once, one corner a session, before the two lanes started at 18:56. The
sign-off command ended at 21:10 with::

    PASS  gatesim      24 of 24 items passed, 7630 s
    PASS  drc          3 of 3 items passed, 7714 s
    PASS  mutants      2 of 2 items passed, 8058 s
    SIGNOFF PASS uakari_rpn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the make a few seconds later with::

    15 passed, 0 failed

which counts the command's lane and the 14 own scripts. The electrical
check that rel7 failed now reads::

    pass slew/func/FF : 0 pins over; worst u_template_store/_4448_/B1 0.2856 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - figure
     - rel7
     - rel8
   * - sign-off
     - SIGNOFF FAIL (27 passed, electrical failed)
     - SIGNOFF PASS (28 passed)
   * - own scripts
     - 13 of 14 (eco-report failed)
     - 14 of 14
   * - slew pins over at FF
     - 17 (334 ps)
     - 0 (worst 285.6 ps)
   * - setup, hold
     - +13.7 ps, +3.3 ps
     - +13.7 ps, +3.3 ps
   * - placed cells
     - 81,920
     - 81,921
   * - clk skew at SS, FF (report-clock)
     - 74.0 ps, 68.1 ps
     - 74.0 ps, 68.1 ps
   * - IR drop at the workload, VDD and VSS
     - 1.35%, 1.50%
     - 1.35%, 1.50%
   * - worst own IR map (bist VSS at 1.25 times)
     - 2.06%
     - 2.06%
   * - gatesim
     - 24 of 24, 7,653 s
     - 24 of 24, 7,630 s
   * - drc
     - 0 markers
     - 0 markers

rtl proved 11,346 of 11,346 registers and 125 of 125 outputs. The mutants
check caught 27 of 30 and 18 of 20, with the same five survivors as before.
check-views matched every model arc within 4.0 ps at SS, 3.4 ps at TT and
3.8 ps at FF, against 5 ps, and the LEF to the database. The own IR maps
gave the same figures as rel7's (runs/images/ir_rel8). The bench note reads
"the runs took 61 s in all", over the 40 s aim, because the own lane ran
beside it. The record renewed runs/signoff.csv, in which only the setup
slack (+13.66 to +13.68 ps) and the wire length (507,106 to 507,112 um)
moved.

Release run
-----------

``signoff run signoff/uakari_rpn.toml -j 4 --release`` then ran on the same
database in its own output folder, at commit 90dbaef, which carries the
renewed runs/signoff.csv. It started at 21:13 and ended at 23:14 with::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS uakari_rpn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check gave the same result as in the run before it. The own
scripts were not run again for it.

What was not run
================

KG_CHANNELS = 3 was neither built nor simulated for this release.
