# Uakari-RPN

Uakari-RPN is the up-channel region-proposal correlation head of a camera
tracking SoC. For each tracked target it generates 30 kernels of 4x4x64 from a
6x6x64 INT8 template and a streamed weight set (32 INT8 MACs at
`KG_CHANNELS = 2`), keeps them in an eight-bank kernel store, and correlates
them over a 22x22x64 search patch (16 MACs and an adder tree). Results leave
as 16-bit scores and box offsets on a 64-bit AXI4-Stream. The block is flat,
in ASAP7 at 1.125 GHz, with 14 SRAM macros, and is tested with four-phase
staggered scan shift and memory BIST.

![Routed layout of run rel6, cell density (make doc-image-routed)](doc/images/routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the signals between units in
[doc/units.rst](doc/units.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Status

Release 1.2 is commit f9b7ae7 (run rel6). Its `make signoff` from a clean
checkout ended the sign-off command in **SIGNOFF PASS** (28 checks passed,
the rest not applicable), but one own script failed, so the block is **not
signed off**. `report-clock` read a clk skew of 82.9 ps at SS against 80 ps
(late arrivals with the 5% late derate), while sign-off's own `clocks`
check passed at 76.2 ps. The row stands in `signoff/pending`. Release 1.1
was commit 10fbb55 (run rel4), and release 1.0 commit 97c9b75 (run rel3).

`signoff run signoff/uakari_rpn.toml --release` on rel6's database gave
SIGNOFF PASS with 29 checks passed. Of the own scripts, check-floorplan-final,
scan-shift, scan-selftest, reset-check, reset-selftest, check-cells and
clock-selftest passed and report-clock failed. ir-maps was still running, and
check-views, views-selftest, mode-selftest, eco-report and eco-selftest had
not started, when these figures were committed, so they are not judged for
rel6.

| target | specification | measured | run |
|---|---|---|---|
| target cycles (one full-size target) | at most 1,562,500 | 1,246,451 | rel6, sign-off `bench` |
| cells of the synthesized netlist | planned 50,000, ceiling 100,000 | 81,649 | rel6, sign-off `size` and `record` |
| setup, all modes and corners | met | met, worst +8.0 ps (func and bist at SS) | rel6, sign-off `slack` |
| hold, all modes and corners | met | met, worst +7.5 ps (every mode at FF) | rel6, sign-off `slack` |
| outline | 1.5:1, 54% utilization | die 282.096 x 187.920 um (1.501:1), 54.00% at the floorplan | rel6, `check-floorplan-final` |
| scan chains | 16, four a phase, within 2% | 16 chains of 705 to 710 flops, 0.71% apart, four a phase; the shift simulation of the routed netlist passed | rel6, `check-cells`, `scan-shift` |
| SLVT share | at most 28% of cells | 1.02% (827 of 81,354) | rel6, `check-cells` |
| insertion delay at SS | 350 ps on clk, 420 ps on reg_clk | clk 329.1 ps, reg_clk 294.8 ps (FF: 228.0 and 184.6 ps) | rel6, `report-clock` |
| skew at SS | 80 ps | **clk 82.9 ps (miss)**, reg_clk 3.3 ps (FF: 68.4 and 3.4 ps); sign-off `clocks` passed with 76.2 ps | rel6 |
| static IR drop | 3% at 1.25 times load (2.4% at the workload) | sign-off at the workload: VDD 1.56%, VSS 1.44%; own maps of rel6 not finished (rel4's, at 1.25 times the simulated load: func 1.85/1.68%, shift 0.84/0.73%, capture 0.82/0.72%, bist 1.46/2.16%) | rel6, sign-off `ir`; rel4, `ir-maps` ([maps](runs/images/ir_rel4)) |
| slew, capacitance, port buffers | none over | none | rel6, sign-off `electrical` |
| routing and DRC | clean | no global-route overflow, no routing marker; drc 0 markers of 258 rules | rel6, sign-off `routing` and `drc` |
| cell area | (for the IR figures) | 11,366 um2 | rel6, sign-off `record` |
| power at the workload | (for the IR figures) | 39.6 mW | rel6, sign-off `power` |
| RTL against netlist | proved | equiv passed; rtl proved 11,332 of 11,332 registers, 125 outputs and 1,942 macro inputs | rel6, sign-off `equiv` and `rtl` |
| gate-level bench, BIST | every run passes | every run of the 12 tests passed on both netlists from four starts, BIST with its injected faults among them | rel6, sign-off `gatesim` (24 of 24 items) |

`runs/signoff.csv` is written by `make signoff SIGNOFF_FLAGS=--record` and
holds the figures of run rel6 (record Release run rel6).

### RTL freeze

The RTL was frozen at commit 7de7845. The first full pass called for no RTL
change, because its misses were in the clock tree, the power grid and the
floorplan. It has changed once since, at commit 712070b, for sign-off's
`rtl` report: 49 registers that synthesis merged with copies of other
registers became wires from those registers (81,678 to 81,649 cells, 11,331
to 11,322 flops at synthesis). At commit 2f25ede it took the clip-status
bits (IRQ_STATUS bits 5 and 6, 12 flops, written as a patch for an ECO on
release 1.2 and now part of the RTL) and the register-reset fix of the
register port (design review D1, two flops), so release 1.3 is a new layout
run and not an ECO. Later RTL changes need a reason from a report, a review
or a failing test. The outline that the 54%
utilization gave is the die of 282.096 x 187.920 um (53,012 um2) with the
core 2.16 um inside it, 277.776 x 183.600 um (51,000 um2).

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts (`$FLOW_HOME`) with Yosys and OpenROAD, Verilator 5,
Icarus Verilog, and Python 3 with numpy. The ASAP7 kit comes with the flow.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command, about 15 minutes with its bench lane and flow lane side by side: model checks, sign-off `lock`, `design`, `bench`, `coverage` and `mutants`, the flow through global placement with its own checks, `signoff run --early` on the placed database, and the bad-input test of the own checks |
| `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make final` | flow stages into `build/flow/`, to the GDS at `make final`; `make route` ends with the ECO stage on the routed database (`eco/`); `KG_CHANNELS=3` for the other size |
| `make views` | the hand-off views in `build/flow/views/`: GDS, LEF, netlist, and SPEF, Liberty and a min Liberty for hold at SS, TT and FF (one session a corner), with the SDC of every mode and the chain-to-phase map |
| `make check-views` | holds each timing model to the block's own timing at its corner, and the LEF to the database |
| `make signoff` | rebuilds to GDS and the views, then runs `signoff run signoff/uakari_rpn.toml` with every check and the own scripts below side by side, in two lanes; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make report-place` | timing of the placed design in each mode from its sign-off SDC |
| `make chain-map` | copies the flow's chain-to-phase map to `doc/scan_chains.csv` |

`build/` is not committed. Each stage is redone when the content of its inputs
changes.

The clip-status ECO of release 1.2's routed database stays in the tree:
`eco/clip_*.tcl`, `eco/clip_status.mk`, `eco/clip_status.json`, the two
`eco/clip_status_*.patch` files and `signoff/uakari_rpn_clip.toml`. They run
at commit b1d1eb0 (`make clip-eco` and `make clip-check` there) and are not
part of this build or of CI, because the clip bits are in the RTL from commit
2f25ede on and the layout is built with them.

The own scripts that `make signoff` runs after the sign-off command cover
what the command does not measure. Each has a target that shows it failing on
a bad input (the `*-selftest` targets, and `check-selftest` in CI).

| target | script | what it checks |
|---|---|---|
| `scan-shift` | `scripts/scan_shift.py`, `tests/scan/scan_shift_tb.sv` | shifts a pattern through all 16 chains of the final netlist with the four phases and one capture, checks every chain's length and inversion against the map, and checks the tester protocol behind the two-cycle paths from `scan_en` and the resets; writes the shift activity |
| `reset-check` | `scripts/reset_check.py`, `tests/scan/reset_x_tb.sv` | four-state (Icarus) run on the RTL and the final netlist: no control output is X or Z after both resets |
| `report-clock` | `flow/report_clock.tcl` | insertion delay and skew of clk and reg_clk at SS and at FF, one corner a session, with every macro clock pin |
| `check-cells` | `scripts/check_cells.py` | SLVT share, and the 16 chains traced from the database against the map and the phases |
| `ir-maps` | `flow/ir_maps.tcl`, `scripts/ir_report.py`, `scripts/mode_activity.py` | static drop of each rail in func, shift, capture and bist at 1.25 times the load against 3%, with a map of each; every mode's load comes from a simulation of the final netlist (`mode-activity`) |
| `check-views` | `flow/check_views.tcl`, `scripts/bad_views.py` | the Liberty models at SS, TT and FF against static timing of the routed block for every port path, and the LEF's size, pins, layers and sides against the database |
| `check-floorplan-final` | `scripts/check_floorplan.py` | on the routed database: utilization, aspect ratio, keep-outs, pin sides, macro orientation, chains and routing layers |
| `eco-report` | `eco/report.tcl`, `eco/extract.tcl`, `eco/markers.py` | setup, hold, slew and capacitance of the ECO's result in every mode at SS, TT and FF from its own extraction, and any routing marker that the ECO added |

The block is flat, so there is no hierarchy whose flat timing would need a
script of its own. BIST on the final netlist is run by sign-off's `gatesim`,
which repeats every bench run (the two BIST runs among them) on that netlist.

## Open items

These are the next work, in the order we expect to take them.

- clk skew at SS is 82.9 ps against 80 ps in our `report-clock` (rel6). The
  latest sink, u_dma_in/in_data_q[0], arrives 17 ps later than the latest of
  rel4, whose skew read 64.3 ps on the same script. The cause in the tree has
  not been traced yet, and no fix has been tried.
- The clip-status ECO (IRQ_STATUS bits 5 and 6) has its specification,
  review, RTL and bench patches, and its stage through the repair sessions
  (record Clip-status ECO stage). It has not yet been routed, finished and
  signed off on the release database, and `make signoff` does not yet run it.
- The own scripts of rel6 from ir-maps on (record Release run rel6).
- Five mutants survive the CI draw, three of the 30 and two of the 20. For
  each, no difference at the ports or registers was found, argued from the
  mutated netlist: the kernel-store collar's BIST write enable stuck at 1
  and the kernel-store request enable stuck at 1 (only macro activity
  changes), the correlation array's anchor counter without its reset (every
  start clears it), the line buffer's row-end flag with one write condition
  stuck (never held a second cycle), and an inverted March element bit in
  rpn_mbist (it acts only after the last March operation).
- In rel6 the flow took 2 h 50 min from the checkout to the views, and the sign-off command 2 h 5 min (gatesim 7,299 s, drc 6,871 s, rtl 1,568 s), beside a second sign-off and other work.
- In shift and capture no reg_clk is defined, because the register-clock
  flops run on scan_clk3 there. Sign-off's sdc check passes with the locked
  reg_clk entry binding nothing in those modes.
- The fakeram views are typical only, and their power is the
  specification's figure, so every macro timing, power and IR figure is an
  estimate.
