=====================
Release run rel6
=====================

Run rel6 is the release run of commit f9b7ae7: a clean clone with an empty
build folder, and ``make signoff SIGNOFF_FLAGS=--record``. It started at
23:06 UTC, reached the views at 01:55 and ended the sign-off command at 04:01
with

::

    SIGNOFF PASS uakari_rpn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` has nothing to judge in a run that writes runs/signoff.csv, and
``frozen``, ``rebuilt``, ``levels`` and ``faults`` are not configured for the
base design. The own checks followed in the same make run.

ECO route
=========

The first ECO route stopped on a scan-enable pin that has no access point,
on a net that the repair had not touched, and the fresh-session retry of the
ECO stage routed clean::

    [ERROR DRT-1231] Pin u_template_store/pf_q\[82\]$_DFFE_PP_/SE does not have access point
    [ERROR FLW-0963] Detailed route stopped with DRT-1231
    [INFO FLW-0961] Pin u_template_store/pf_q\[82\]$_DFFE_PP_/SE had no access point: wires of net7296 destroyed
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:01:10, elapsed time = 00:25:37, memory = 28720.92 (MB), peak = 32695.14 (MB)

This is the first run of the retry through make. The pin is the same kind as
in rel5 (record ECO stage, Run rel5), on another flop.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - figure
     - rel4 (release 1.1)
     - rel6
   * - worst setup, every mode and corner
     - +11.4 ps
     - +8.0 ps (func and bist at SS)
   * - worst hold, every mode and corner
     - +2.8 ps
     - +7.5 ps (every mode at FF)
   * - synthesized cells
     - 81,678
     - 81,649
   * - cell area
     - 11,388.5 um2
     - 11,365.8 um2
   * - power at the workload
     - 39.6 mW
     - 39.6 mW
   * - static drop at the workload, VDD and VSS
     - 1.56% and 1.42%
     - 1.56% (9.8 mV) and 1.44% (9.1 mV)
   * - rtl
     - tool rows (fell back to its second read)
     - 11,332 of 11,332 registers, 125 outputs and 1,942 macro inputs proved, 1,568 s
   * - gatesim
     - 24 of 24
     - 24 of 24, both netlists from four starts each
   * - drc and routing
     - clean
     - 0 markers of the 258 rules, 0 router violations
   * - clock skew and port skew
     -
     - 76.2 ps and 41.2 ps, clock slew 52.9 ps

The gate-level list run took 1,422 to 1,448 s of one core on the final
netlist, inside the 60 minutes that patience 6 gives, and gatesim ended after
7,299 s in all. ``rtl`` took 1,568 s in the full run.

Release check
=============

``signoff run signoff/uakari_rpn.toml --release`` ran on the same database,
started while the recording run was still going, with its own folder.
It ended with::

    SIGNOFF PASS uakari_rpn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` check passed against the runs/signoff.csv of rel4, which the
recording run had not yet replaced when it started. Its gatesim took 9,210 s
and its drc 9,309 s, beside the recording run.

Own scripts
===========

The own scripts ran after the sign-off command in the same make run:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - check-floorplan-final
     - passed (die 1.5011:1, 54.00% at the floorplan, macro rows and pin sides)
   * - scan-shift, scan-selftest
     - passed, 16 chains through the routed netlist, each fault caught
   * - reset-check, reset-selftest
     - passed
   * - report-clock
     - **failed**: clk skew 82.9 ps at SS against 80 ps
   * - check-cells, clock-selftest
     - passed, SLVT 1.02% (827 of 81,354), chains 705 to 710 flops (0.71%)
   * - ir-maps
     - still running when this record was written
   * - check-views, views-selftest, mode-selftest, eco-report, eco-selftest
     - not started when this record was written

report-clock reads late arrivals with the SDC's 5% late derate::

    clock     flops macros   min (ps)   max (ps)     skew  insertion     skew  result
    clk       11080     14      246.2      329.1     82.9        350       80  FAIL
    reg_clk     238      0      291.6      294.8      3.3        420       80  PASS
      clk earliest u_out_requant/round_done$_SDFF_PP0_/CLK
      clk latest   u_dma_in/in_data_q[0]$_DFF_P_/CLK

At FF the same script read 68.4 ps, and sign-off's clocks check passed with
a skew of 76.2 ps. rel4 read 312.2 ps for the latest clk sink and 64.3 ps of
skew on the same script, so the latest sink of rel6 is 17 ps later. The RTL
changed at 712070b, and the tree was built again from it. Which leaf grew has
not been traced, and no fix has been tried. The row stands in
signoff/pending, so the block is not signed off.

