# Uakari-RPN

Uakari-RPN is the up-channel region-proposal correlation head of a camera
tracking SoC. For each tracked target it generates 30 kernels of 4x4x64 from a
6x6x64 INT8 template and a streamed weight set (32 INT8 MACs at
`KG_CHANNELS = 2`), keeps them in an eight-bank kernel store, and correlates
them over a 22x22x64 search patch (16 MACs and an adder tree). Results leave
as 16-bit scores and box offsets on a 64-bit AXI4-Stream. The block is flat,
in ASAP7 at 1.125 GHz, with 14 SRAM macros, and is tested with four-phase
staggered scan shift and memory BIST.

![Routed layout of run rel8, cell density (make doc-image-routed)](doc/images/routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the signals between units in
[doc/units.rst](doc/units.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Status

Release 1.3 is the RTL of commit 2f25ede with the flow of commit 1a0261b,
built as run rel8. It puts the clip-status bits (IRQ_STATUS bits 5 and 6)
and the register-reset fix of the register port (design review D1) into the
RTL. It is **signed off**: `make signoff SIGNOFF_FLAGS=--record` on rel8's
database ended in SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt,
levels, faults and record not applicable), and all 14 own scripts passed
beside it. `signoff run --release` on the same database, at commit 90dbaef
with the renewed `runs/signoff.csv`, then ended in SIGNOFF PASS with 29
checks, record among them (record Release 1.3, Sign-off of rel8). The
figures below are from the first of these runs.

Release 1.2 is commit f9b7ae7 (run rel6), release 1.1 commit 10fbb55 (run
rel4) and release 1.0 commit 97c9b75 (run rel3). None of them was signed off.

| target | specification | measured | run |
|---|---|---|---|
| target cycles (one full-size target) | at most 1,562,500 | 1,246,451 | rel8, sign-off `bench` |
| cells of the synthesized netlist | planned 50,000, ceiling 100,000 | 81,393 | rel8, sign-off `size` and `record` |
| setup, all modes and corners | met | met, worst +13.7 ps (func and bist at SS) | rel8, sign-off `slack` |
| hold, all modes and corners | met | met, worst +3.3 ps (every mode at FF) | rel8, sign-off `slack` |
| outline | 1.5:1, 54% utilization | die 282.096 x 187.920 um (1.501:1), 53.9% at the floorplan | rel8, `check-floorplan-final` |
| scan chains | 16, four a phase, within 2% | 16 chains of 706 to 710 flops, 0.57% apart, four a phase; the shift simulation of the routed netlist passed | rel8, `check-cells`, `scan-shift` |
| SLVT share | at most 28% of cells | 0.90% (738 of 81,921) | rel8, `check-cells` |
| insertion delay at SS | 350 ps on clk, 420 ps on reg_clk | clk 328.6 ps, reg_clk 315.6 ps (FF: 233.5 and 203.6 ps) | rel8, `report-clock` |
| skew at SS | 80 ps | clk 74.0 ps, reg_clk 8.0 ps (FF: 68.1 and 6.7 ps); sign-off `clocks` passed | rel8, `report-clock` |
| static IR drop | 3% at 1.25 times load (2.4% at the workload) | sign-off at the workload: VDD 1.35%, VSS 1.50%; own maps at 1.25 times the simulated load: func 1.47/1.70%, shift 0.84/0.73%, capture 0.83/0.72%, bist 1.47/2.06% (VDD/VSS, [maps](runs/images/ir_rel8)) | rel8, sign-off `ir` and `ir-maps` |
| slew, capacitance, port buffers | none over | none over; worst slew 285.6 ps at FF against 320 ps, worst load 19.8 fF against 23.0 fF | rel8, sign-off `electrical` |
| routing and DRC | clean | no global-route overflow, no routing marker; drc 0 markers in the judged rules | rel8, sign-off `routing` and `drc` |
| cell area | (for the IR figures) | 11,374 um2 | rel8, sign-off `record` |
| power at the workload | (for the IR figures) | 39.4 mW | rel8, sign-off `power` |
| RTL against netlist | proved | equiv passed; rtl proved 11,346 of 11,346 registers and 125 of 125 outputs | rel8, sign-off `equiv` and `rtl` |
| gate-level bench, BIST | every run passes | every run of the 12 tests passed on both netlists from four starts, BIST with its injected faults and the held-request sweep among them (24 of 24 items) | rel8, sign-off `gatesim` |
| hand-off views | match the block | every model arc within 5 ps of the routed block at SS, TT and FF; LEF agrees with the database | rel8, `check-views` |

`runs/signoff.csv` is written by `make signoff SIGNOFF_FLAGS=--record` and
holds the figures of rel8's sign-off.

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
changes. On this machine the flow takes about 2 h 25 min from a clean
checkout to the views (rel7), and the sign-off command about 2 h 15 min
beside the own scripts, most of it in gatesim, drc and mutants (rel8's
sign-off).

The clip-status ECO of release 1.2's routed database stays in the tree:
`eco/clip_*.tcl`, `eco/clip_status.mk`, `eco/clip_status.json`, the two
`eco/clip_status_*.patch` files and `signoff/uakari_rpn_clip.toml`. They run
at commit b1d1eb0 (`make clip-eco` and `make clip-check` there) and are not
part of this build or of CI, because the clip bits are in the RTL from commit
2f25ede on and the layout is built with them.

The own scripts that `make signoff` runs beside the sign-off command cover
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

- The clk skew is 74.0 ps at SS in rel8 after the leaf balance of the ECO
  stage (plan, Clock trees), short of its 66 ps aim, because the earliest
  leaves reached RVT. The cause is in the tree: the builder balances each group
  net on its own. Balancing the group trees against each other after the
  tree is built would leave the ECO stage less to do.
- Hold at FF is +3.3 ps in rel8, under the 8 ps that the ECO repair aims at
  for the 4 to 6 ps that flat timing at the top may lose. The repair
  sessions read +8.0 ps before the changed nets were routed.
- The register-reset checks of the bench have two known gaps. ``irq`` is
  seen high at a register reset only three times, all in reset_min, so a
  register logic that takes the reset at E4 passes the held-request sweep
  and is caught only by later parts of reset_min and by reset_reg. A read
  handed over by E1 behind a response that the master holds is not held to
  "answered by E2", which the interface states only when no earlier
  response waits.
- The bench's RTL runs take 38 to 61 s in all against the 40 s that its note
  gives, depending on the load: 61 s in rel8's sign-off, beside the own
  scripts.
- Five mutants survive the CI draw, three of the 30 and two of the 20. For
  each, no difference at the ports or registers was found, argued from the
  mutated netlist: the kernel-store collar's BIST write enable stuck at 1
  and the kernel-store request enable stuck at 1 (only macro activity
  changes), the correlation array's anchor counter without its reset (every
  start clears it), the line buffer's row-end flag with one write condition
  stuck (never held a second cycle), and an inverted March element bit in
  rpn_mbist (it acts only after the last March operation).
- KG_CHANNELS = 3, the other accepted size, has not been built or
  simulated since the first synthesis.
- In shift and capture no reg_clk is defined, because the register-clock
  flops run on scan_clk3 there. Sign-off's sdc check passes with the locked
  reg_clk entry binding nothing in those modes.
- The fakeram views are typical only, and their power is the
  specification's figure, so every macro timing, power and IR figure is an
  estimate.
