# Uakari-RPN

Uakari-RPN is the up-channel region-proposal correlation head of a camera
tracking SoC. For each tracked target it generates 30 kernels of 4x4x64 from a
6x6x64 INT8 template and a streamed weight set (32 INT8 MACs at
`KG_CHANNELS = 2`), keeps them in an eight-bank kernel store, and correlates
them over a 22x22x64 search patch (16 MACs and an adder tree). Results leave
as 16-bit scores and box offsets on a 64-bit AXI4-Stream. The block is flat,
in ASAP7 at 1.125 GHz, with 14 SRAM macros, and is tested with four-phase
staggered scan shift and memory BIST.

![Placed layout](doc/images/placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the signals between units in
[doc/units.rst](doc/units.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Status

The design is **not signed off**. The RTL, testbench, reference model,
constraints for the four modes and the flow through placement are in place.
Clock trees, routing, GDS and the full sign-off run have not been run yet, so
every layout, timing-after-tree, power and IR figure is still open.

| target | specification | measured | run |
|---|---|---|---|
| target cycles (one full-size target) | at most 1,562,500 | 1,246,451 | bench `test=workload` on the RTL, commit 1cf4d2d |
| logic cells, buffers aside | planned 50,000, ceiling 100,000 | 74,605 at N = 2 (91,861 at N = 3) | synthesis at commit fa5e444 (N = 3 at e2e86ad), [record](runs/first_synthesis.rst) |
| setup at SS, func, placed | WNS no worse than -44 ps before the tree | -0.5 ps, TNS -0.5 ps | place-kg2-2, commit fa5e444, [record](runs/first_placement.rst) |
| outline | 1.5:1, 54% utilization | die 282.1 x 187.9 um (1.501:1), 54.0% at the floorplan | place-kg2-2 |
| scan chains | 16, within 2% | 16 chains of 706 to 711 flops, 0.70% apart | place-kg2-2 |
| SLVT share | at most 28% of cells | 34 of 78,505 placed cells (0.04%) | place-kg2-2, before the tree |
| insertion delay, skew | 350 ps (420 ps reg_clk), 80 ps | not run | |
| static IR drop | 3% at 1.25 times load | not run | |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 16 of 20 (eight survivors listed below) | sign-off `mutants`, commit 1cf4d2d |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts (`$FLOW_HOME`) with Yosys and OpenROAD, Verilator 5,
Icarus Verilog, and Python 3 with numpy. The ASAP7 kit comes with the flow.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, sign-off `lock`, `design`, `bench` and `mutants`, the flow through global placement with its own checks, `signoff run --early` on the placed database, and the bad-input test of the own checks |
| `make synth`, `make floorplan`, `make place` | flow stages into `build/flow/`, `KG_CHANNELS=3` for the other size |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make report-place` | timing reports and the layout picture of the placed design |

`build/` is not committed. Each stage is redone when the content of its inputs
changes.

## Open items

- Clock tree synthesis with our own clock script, routing, GDS and `make
  signoff` are not written yet.
- Own scripts for the scan shift simulation, the four-state reset check,
  insertion delay and skew, SLVT share and IR maps are not written yet.
- Coverage is not in CI yet.
