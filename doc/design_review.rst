=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each looking for one kind of failure: ordinary
operation, limits, errors and mode changes, and the budgets. A second reading
of the plan against the requirements added R12 to R14, and R15 came from
building the power grid. R15r revises R15 after the first full pass showed
what its fix caused. Each finding was fixed
in the plan as stated here, and each names the test or run that covers it.
F1 to F8 came from reading the records of the first full pass
(signoff-kg2-1), and C1 to C6 from a review of the revised clock-tree section
against the requirements alone. G1 to G5 came from a review of the revised
power-grid section against the requirements alone, and B1 to B11 from a
review of its revised bump alignment against the requirements alone. K1 to
K6 came from a review of the section on the M8 bridges across the pin
channels, against the requirements alone. S1 came from the sign-off rtl
report of a release check, not from a review. E1 to E8 came from a review of the
clip-status ECO's revised sections (interface, Clip status, and plan, Clip
events) against the requirements and the released interface alone. D1 came
from a bench case of a register request held while ``reg_rst_n`` falls, run
on release 1.2's RTL, not from a review. Rows whose fix is still open
say so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - The 8-cycle latency was counted to word (0,0,0), written about
       548,000 cycles before correlation, while the last kernel written
       (kernel 29, group 3) first reached the operands about 35,000 cycles
       into correlation.
     - serious
     - Kernel generation runs its groups in descending order, so channels 0
       to N-1 of kernel 0 come last, and that group's read-modify-writes run
       in descending tap order. The last word written is word 0, the first
       that correlation reads. The kernel side starts without waiting for
       search data.
     - Assertion in the top (kg_done to kernel_op_first within 8 cycles),
       passed by every bench run that finishes kernel generation; bench check
       of the first results of each target
   * - R2
     - reg_clk left the block with no clock or phase. A register master on
       the opposite phase had 89 ps instead of 978 ps on csr_* inputs and
       failed the csr_* outputs outright.
     - serious
     - Output ``reg_clk_phase`` (clk flop, high in the clk cycle that ends in
       a reg_clk rising edge) with a 400 ps budget, described in the
       interface document.
     - Bench register master that takes its phase from reg_clk_phase;
       sign-off timing of csr_* and reg_clk_phase
   * - R3
     - The divider was reset by core_rst_n, so a core reset alone stopped
       reg_clk under a live register port. An accepted read was lost, a
       pending response sent twice, and a runt reg_clk pulse was possible.
     - serious
     - The register-clock enable is forced only while both resets are
       asserted, and then to 1, so either reset alone leaves reg_clk running
       and both together clock the register flops at the full rate. Start
       and done are held until taken.
     - Bench runs ``reset_core`` and ``reset_reg`` (each reset alone in
       mid-traffic) and ``reset_min`` (core reset in each cycle of a start
       and of a done hand-over)
   * - R4
     - The interrupt came from the sequencer on clk but was budgeted as a
       csr_* output against reg_clk, leaving 89 ps.
     - minor
     - Port ``irq`` driven from a reg_clk flop in rpn_csr with a 400 ps
       budget. The sequencer holds its done event until the register side
       takes it.
     - Bench checks irq for every target and across resets; sign-off output
       budget on irq
   * - R5
     - A divider flop and buffer add about 106 ps, so a 330 ps clk tree put
       reg_clk at about 436 ps against 420 ps.
     - serious
     - reg_clk comes from a clock gate enabled on alternate cycles (about
       40 ps), and the reg_clk flops sit beside the clock root.
     - Own insertion and skew script on the routed database at SS and FF
   * - R6
     - Macro clock pins (25 fF each) hung on leaves after CTS added about
       35 ps to those leaves (skew about 95 ps against 80) and raised clock
       slew above 60 ps at TT.
     - serious
     - Each macro clock pin gets its own leaf buffer, placed at the pin
       before CTS and balanced with the group's other leaves.
     - Own skew script with macro pins listed; sign-off clocks check
   * - R7
     - R0/MY orientation put the read-data pins (bottom 37 um of the macro)
       farthest from the array, and channel blockages kept the first
       read-mux stage away from the pins.
     - minor
     - Facing pairs placed R180 and MX so the read pins sit at the top.
       Blockages only on back-to-back gaps and the centre gap.
     - Floorplan check in CI (macro orientation); placed timing of the
       kernel-store and line-buffer read paths
   * - R8
     - The specified macro power was added on top of the fakeram Liberty's
       placeholder power (1.345 pJ each clock edge and 129 uW, about 3.2 mW
       a macro), so sign-off would see about 56 mW of macros instead of
       17.4 mW.
     - serious
     - Power and IR read run-time copies of the three fakeram views with
       internal and leakage power removed, made by a committed script. Timing
       arcs are unchanged.
     - Sign-off power report (macro power 17.4 mW); own IR runs
   * - R9
     - Capture pulsed all four scan clocks together, which is the
       every-flop current step that staggered shift exists to avoid.
     - serious
     - Capture keeps the four phases, one pulse per group, and paths between
       groups are timed with their phase offsets.
     - Sign-off timing in capture mode; capture IR map per phase
   * - R10
     - Registering the ready inputs made the result stream and the B and R
       channels send a beat twice after a ready that rose from 0.
     - serious
     - Data and valid inputs go to flops, with skid buffers behind
       registered ready outputs. res_tready, csr_bready and csr_rready drive
       their output registers' load enables directly.
     - Bench run ``backpressure``: random back-pressure on results, B and R,
       every beat once and in order
   * - R11
     - The cell limit of 100,000 lets a synthesis of up to 150,000 cells
       pass, three times the estimate.
     - minor
     - No change. The limit is a ceiling at twice the estimate, because
       synthesis settings alone move the count by half. The size is held by
       choosing KG_CHANNELS nearest 50,000 at the first synthesis.
     - First-synthesis cell counts at N = 2 and N = 3 in the run records;
       utilization check in CI
   * - R12
     - A reset that asserts asynchronously reaches the D logic of every flop.
       A core reset falling just before a clk edge can clear some res_tdata
       flops while res_tvalid still holds 1, so the neighbour takes a
       half-cleared beat, and dma_tready can fall inside the DMA bridge's
       setup window.
     - serious
     - Both edges of each reset pass through its two-stage synchronizer.
       Only the synchronized reset clears state and gates the ready outputs,
       so state and readys change only on clk edges. The minimum reset length
       (8 clk cycles) includes the synchronizer.
     - Bench ``reset_core`` checks that readys and res_tvalid change only
       on clk edges and that no beat is half cleared; sign-off timing of the
       synchronizer outputs
   * - R13
     - After a core reset alone, the DMA bridge still holds the beat after
       the one where the reset fell. An intake back at its first state would
       take the following 144 weight beats as a template, and a start held
       in the registers could restart the sequencer at once.
     - serious
     - A core reset cancels any pending start and holds dma_tready and
       srch_tready low until the next start. Software must reset or flush
       both stream sources before that start.
     - Bench ``reset_core``: readys stay low after the reset until a new
       start, and results after the restart are correct
   * - R14
     - Unit clock gates enabled only by unit activity keep their flops
       without clock edges during reset, so the synchronous reset does not
       reach them, and a stale valid bit or count survives into the first
       correlation.
     - serious
     - The synchronized core reset is ORed into the functional enable of
       every unit clock gate.
     - Gate-level bench runs from random start states (sign-off gatesim);
       own four-state reset simulation
   * - R15
     - The plan put straps on M8 and M9 over the whole die and joined every
       macro from M8. M8 runs parallel to the M1 and M2 rails, so pdngen cannot
       drop a pillar from a rail under or beside an M8 strap, and the
       kernel-store and line-buffer macros' M4 stripes run parallel to M8, so
       an M8 connection becomes a via wall across each macro that blocks
       routing over it.
     - serious
     - M8 pairs only at y = 25 um and 75 um and over the template macros,
       with the rows near them left out. M9 straps carry the grid across the
       logic band, and the row macros are joined from M9 through M5 to M8 via
       stacks.
     - Flow check of every supply pin and of both nets in one piece
       (``check_power_grid``) in CI; sign-off grid and IR checks once the
       block is routed
   * - R15r
     - R15's fix left no horizontal metal across the logic band. Each bump fed
       one 0.8 um M9 strap, and current crossed the band only in the rails.
       Sign-off ir gave 18.0% (VDD) and 20.5% (VSS) against 2.4% in
       signoff-kg2-1 (F1).
     - serious
     - An M8 strap of 0.14 um midway in every row, VDD and VSS in turn, with
       the pillars rising between the straps. M9 pairs of 2 um straps every
       8 um, each pin channel under a pair that reaches 0.7 um over the macros
       on either side. Pillars at every M9 strap of their net, two cuts wide.
       Macros joined from M9 by stacks of four cuts, with 0.19 um M8 straps
       between their M4 stripes. Every bump feeds each strap under its pad,
       and no rows are removed. Sized from the drop split in the plan (Power
       grid).
     - Flow check of both nets in CI; grid check at pdngen's end (no M7 shape
       over 640 nm, both nets in one piece); sign-off ir and own ir-maps in
       the next full run
   * - F1
     - The grid has no horizontal metal across the logic band, so each bump
       feeds one 0.8 um M9 strap and current spreads only in the rails.
       Sign-off ir gives 18.0% (VDD) and 20.5% (VSS) against 2.4%.
     - serious
     - The grid of R15r, with an M8 strap in every row, 2 um M9 pairs every
       8 um and each bump feeding every strap under its pad.
     - Run rel-renamed (routed database of rel): sign-off ir 3.06% (VDD) and
       2.49% (VSS) against 2.4%, own maps 3.38/2.86% in func and 4.02/3.73%
       in bist against 3%. Still open, in signoff/pending, with the west strip
       and the channel ends as the next attempt (runs/power_grid.rst)
   * - F2
     - The clock tree has no balance structure. The reset synchronizers
       arrive at 102 ps and the registers behind the unit gates at up to
       453 ps, 351.5 ps of skew against 80 ps.
     - serious
     - Unit gates cloned to clusters of at most 24 registers, a buffer stage
       for every cluster of ungated registers, the builder rooted on the group
       nets only, synchronizers padded to the core mean (Clock trees in the
       plan).
     - Trials ct1 to ct12 and ctfull (runs/clock_tree_structure.rst); run
       rel routed: clk 247.4 to 322.6 ps at SS (skew 75.2 ps), reg_clk 267.6
       ps, sign-off clocks passing on the port registers
   * - F3
     - Hold was repaired only against the flow constraints at two corners.
       Shift and capture at TT and the routed database were never repaired
       (-76.4 ps at TT, 60 slew pins).
     - serious
     - An ECO stage on the routed database repairs slew, capacitance and hold
       in every mode at SS, FF and TT, one corner a session, with each mode's
       sign-off SDC, and puts delay cells beside the fakeram inputs.
     - Run rel: hold met everywhere (+5.1 ps at FF), setup +4.1 ps at SS, 2
       slew pins left (runs/eco_stage.rst)
   * - F4
     - The macro grid's M4-to-M9 via stacks leave 0.8 um M7 pads against the
       640 nm limit (183 M7.W.2 markers).
     - serious
     - The macro stacks are held to five cuts across (0.49 um), and the grid
       check at pdngen's end stops the flow on any M7 shape of the grid wider
       than 640 nm. Five cuts left 0.480 um M5 pads, which rule M5.W.3 bars
       (418 markers in run rel), so the stacks are now held to four cuts
       (0.366 um M5 pads).
     - Run rel: sign-off drc found no M7.W.2 marker. The four-cut grid of
       commit 86821b7 has no 480 nm M5 pad left (variant m5fix); sign-off drc
       on it is still to come
   * - F5
     - 11,552 repair buffers on 74,605 logic cells, cause not recorded. The
       worst setup path starts at the core reset synchronizer.
     - moderate
     - Hold repair added 7,827 of the buffers, 3,713 of them for the
       unit-gate skew, which the new clock tree removes at its source. Freeing
       the HB delay cells is the next attempt.
     - runs/repair_buffers.rst; run rel: 2,823 hold buffers in the flow and
       60 more with 147 delay cells in the ECO, against 7,827, and 11,474 um2
       of cells against 12,047
   * - F6
     - Sign-off rtl fails: 522 registers and 232 macro inputs differ, 266 RTL
       and 220 netlist registers unpartnered.
     - moderate
     - Synthesis joined array words into wider ones, registered a FIFO read
       address and recoded a state machine. The canonicalize hook now maps
       arrays to flops first and keeps every state encoding.
     - Variant hrtl: rtl passes 7 of 7 items in 207 s, equiv passes. Not
       judged in run rel, whose netlist could not be read
   * - F7
     - The logic band is packed at PLACE_DENSITY 0.65 while two corners stay
       empty, which concentrates current under few straps.
     - minor
     - Trial dens50 at a density of 0.50 lowered the placed VSS drop by 0.3
       points in func and 0.7 in bist, for 10% more wire. The flow keeps 0.65
       until the routed maps are read.
     - rel-place and dens50 (runs/power_grid.rst)
   * - F8
     - The full run printed lock as N/A and wrote no runs/signoff.csv, and CI
       took 25 to 31 minutes.
     - minor
     - CI runs its bench lane and flow lane side by side. Full runs are made
       inside the project's usual place with ``SIGNOFF_FLAGS=--record``.
     - CI at commit bc08798 (14 min 42 s); run rel: lock passed and
       runs/signoff.csv written
   * - C1
     - The insertion budget sums to 350 ps at its stage maxima and the worst
       placed path is 345 ps, so a routing detour or an extraction difference
       breaks the limit. The section claimed room for one more stage.
     - serious
     - The claim was removed and the section states the 5 ps left. The routed
       figure decides, and a miss there is a miss of the budget.
     - run3 (``report-clock`` on the routed database)
   * - C2
     - If leaf clusters were formed per gate across groups, one clone would
       clock registers of several shift phases and shift would race by 2.5 ns.
     - serious
     - No change needed in the script: every unit gate belongs to one group,
       and ungated stages are formed per group net. The section now says so.
     - check-cells (chains four to a phase, chain map agrees) and scan-shift
       on the final netlist
   * - C3
     - The register port runs on reg_clk, whose parity against clk the
       section did not give at the boundary.
     - moderate
     - The parity leaves the block on reg_clk_phase (R2). The section now
       refers to it.
     - Bench master that takes its phase from reg_clk_phase
   * - C4
     - Skew with the 5% derate and only the real common path credited
       reaches 72 to 78 ps, within 2 to 8 ps of 80 ps.
     - moderate
     - report-clock prints the timer's own skew with derate and
       reconvergence credit beside the late-to-late figure.
     - report-clock on the routed database
   * - C5
     - The distances in the budget did not match the die: the muxes sit near
       the die centre and the group tree reaches 235 um to a corner.
     - minor
     - Distances corrected.
     - none needed
   * - C6
     - The reset synchronizers get no shift clock.
     - minor
     - They are on no chain and test mode bypasses them. The section now says
       so.
     - check_floorplan (every flop outside the synchronizers is a scan flop),
       crossings in shift and capture
   * - G1
     - The grid's figures assume that the SoC's 50 um bump grid stands at
       (25, 25) um in block coordinates. At an offset of (35, 45) um only 15
       bumps land on the block, 7 or 8 a net, and a resistor model of the
       grid gives 10.8 mV of spreading drop against the 12 mV share. The
       east-most pads reach 5.4 um past the die edge.
     - serious
     - The integration notes state the bump origin that the block is signed
       off with, and any other origin needs the drop run again with the SoC's
       bump file.
     - Sign-off ir and our own maps use exactly that bump map
   * - G2
     - The figures assume that each pad joins every M9 strap of its net under
       it, which the block does not draw. Fed at the nearest strap only, an
       earlier form of the grid reached 3.34% against 3%.
     - serious
     - The integration notes state the pad connection as a requirement on the
       top. The nearest-strap case is not mapped for this grid.
     - Sign-off ir and our own maps (every strap under the pad)
   * - G3
     - The estimates in the drop budget sum to 3.7 mV while a trial measured
       12.5 mV. The die corners lie 54 to 65 um from their nearest bump of a
       net, not the 37 um of the disc model, and interior bumps carry 8.1 to
       8.7 mA rather than the 7.2 mA mean.
     - moderate
     - The section now calls the estimates a guide to which part sets each
       size and lets the measured maps decide. The maps of this grid on the
       placed database (rel-place) read 2.05% and 2.03% in func at 1.25
       times the load.
     - ir-maps on the placed and on the routed database
   * - G4
     - Nothing checked how many M4-to-M9 stacks feed each macro. One
       five-cut stack is about 9.3 ohm (11.6 ohm at four cuts), and a 256x128 macro draws 3.0 mA at
       1.25 times its load, so a macro left with one stack would drop 27.6 mV
       while the grid stayed in one piece.
     - moderate
     - The grid stage now counts the stacks on each macro supply and stops
       below 35 at four cuts, which keeps that drop under 1 mV. The placed
       database of commit 5802bd6 and the four-cut floorplan of variant
       m5fix had at least 54 on every macro supply.
     - Grid check at pdngen's end (FLW-0945)
   * - G5
     - The budget rests on the correlation window, while sign-off's ir check
       judges the whole workload, which the first grid's figures put 2.7% to
       5.0% heavier, and the section gave no shift figure.
     - minor
     - The section now gives the shift figure from the scan shift simulation
       beside func. Both checks run on every full pass.
     - Sign-off ir (workload) and ir-maps (all four modes)
   * - B1
     - No figure measured the centred origin, and the section called the
       block signed off with it.
     - serious
     - Trial bumpc mapped both origins on a clock-tree database in func,
       shift and bist, and the section now says that sign-off uses the map.
     - Trial bumpc; sign-off ir and ir-maps of run rel3
   * - B2
     - The placed figures do not show the grid within 3% at the specified
       load, and bist VSS was already 3.10% on the placed database.
     - serious
     - Judged only on the routed database at 1.25 times each mode's
       simulated load. The row in the pending list stays until it passes.
     - ir-maps of run rel3 (all four modes)
   * - B3
     - The margins were compared with 25 um on every edge, while the east and
       north margins were 7.1 and 12.9 um.
     - moderate
     - The section now calls centring a trade between edges.
     - none needed
   * - B4
     - Same-net bumps stand 100 um apart, so the farthest point from a bump
       of each net is a corner, 67.7 um (VDD) and 79.1 um (VSS) before and
       68.7 um for both nets now.
     - moderate
     - The section gives both distances and both nets.
     - Trial bumpc, each rail's worst point with both origins
   * - B5
     - A channel east of its same-net bump column may now be up to 9 um
       farther from its bump.
     - moderate
     - The run record gives the worst drop in each channel's south end with
       both origins. The channel of kernel-store banks 0 and 1 is worse.
     - Trial bumpc
   * - B6
     - The integration notes gave the origin but not the polarity, the
       100 um repeat or the dependence on the die size.
     - moderate
     - The notes now state them and that the sources are ideal at the bumps.
     - none needed
   * - B7
     - The figures assume a pad that joins every strap under it, which the
       block does not draw.
     - moderate
     - The nearest-strap case is given as a bound, 3.12% and 2.90% in func on
       the clock-tree database at the stated rates. The notes keep the pad
       connection as a requirement on the top.
     - Trial bumpc
   * - B8
     - The spreading estimate still used three or four straps a pad.
     - minor
     - Recomputed for three straps, 16 um apart: 3.0 mV.
     - none needed
   * - B9
     - The worst points of the placed run and of run rel were not told apart.
     - minor
     - Each figure names its run.
     - none needed
   * - B10
     - No shift map of this grid was given on a clock-tree database.
     - minor
     - Trial bumpc adds shift, and the routed maps give all four modes.
     - Trial bumpc; ir-maps of run rel3
   * - B11
     - The section leaves no share of the limit for the SoC's bump and package
       drop.
     - minor
     - The notes say that the sources are ideal at the bumps and that the
       margin left under 3% is the SoC's share.
     - none needed
   * - K1
     - The section put line-buffer bank 1 at 15.0 mV, while trial bumpc on the
       same database read 2.22% (14.0 mV) as the worst func VDD drop.
     - moderate
     - The two were taken at different loads: sign-off's workload and the
       stated toggle rates. The section now names the load of each reading.
     - Sign-off ir of run rel4
   * - K2
     - The measured drop is far above the spreading estimate, and the
       "12.5 mV measured" matched no stated load.
     - moderate
     - The section now says that the measured figures, not the estimate, set
       the pitch, and points to the measured split by superposition.
     - Channel bridges record; sign-off ir of run rel4
   * - K3
     - The spreading estimate used 1.5 ohm/sq where the text gives 1.6, and
       the west strip's two straps were counted as 14 ohm instead of 7.
     - minor
     - Corrected to 3.1 mV and 7 ohm.
     - none needed
   * - K4
     - Passing depends on each pad joining all three straps under it. At the
       nearest strap alone the clock-tree database read 3.12% and 2.90%.
     - moderate
     - Already a requirement on the top in the integration notes (Power). No
       change.
     - Trial bumpc (bound)
   * - K5
     - The bridges add no north-south conductor, so the channel cells'
       drop was not shown to fall.
     - moderate
     - The trial maps the whole block with the bridges: 9.9 mV (VDD) and
       8.9 mV (VSS) at worst, channel cells included. The bridges reach the
       channel straps through the existing vias where each strap overlaps
       its own macro.
     - Channel bridges trial; sign-off ir and ir-maps of run rel4
   * - K6
     - The 10.2 um gap between kernel-store banks 3 and 4 and the step
       between line-buffer bank 1 and kernel-store bank 0 get no bridges and
       no figures.
     - minor
     - The section now gives their banks' supply nodes in the trial: at most
       2.1 mV for kernel-store banks 3 and 4, 5.8 mV for line-buffer bank 1.
     - Channel bridges trial; sign-off ir of run rel4
   * - S1
     - In the sign-off rtl check of a full run (commit a0a56e4), 49 RTL
       registers had no partner in the netlist, because synthesis had merged
       copies, shifted copies and duplicated sign bits (the multiples of M in
       the kernel requantizer, lower_q, the tap bits of the word address,
       lb_rd_last, and the top bits of high and truncated in the output
       requantizer). The check's second read then flagged 235 registers and
       24 kernel-store address inputs behind them. Its read_verilog read also
       stopped at -20'(mult_q), which Yosys parses as a cast to width -20.
     - serious
     - Each such register is now a wire from the register that stays, a
       shift of it or a constant, and the negation is written as a
       subtraction. Synthesis went from 81,678 to 81,649 cells and from
       11,331 to 11,322 flops.
     - Sign-off rtl alone on the synthesized database (11,332 of 11,332
       registers proved, both readers read the RTL), bench, coverage and
       mutants; full sign-off of run rel5 (RTL register merges record)
   * - E1
     - The plan copied ``pend_clip`` into ``clip_req`` and cleared it when the
       channel was idle, without saying what happens to a clip pulse at that
       edge. An implementation in which the clear wins loses every clip that
       finds the channel idle, so a target with one clipped byte never sets
       KERNEL_CLIP.
     - serious
     - The plan states that ``pend_clip`` takes the pulses of the copy cycle,
       and the RTL patch writes it so: the clear applies to the old value and
       the pulses are ORed in after it.
     - clip_split case (a target with a single clipped kernel byte) and the
       registers run's one-byte KERNEL_CLIP target, in the bench of the clip-
       status configuration
   * - E2
     - ``result_clip`` was set only when ``rq_value`` loaded with ``rq_valid``
       rising. If results could load back to back, ``rq_valid`` would stay high
       and the second clip would be missed.
     - serious
     - The plan states that ``rq_valid`` is a one-cycle pulse for each result,
       at least 64 cycles apart, because the output requantizer takes no back-
       pressure, and the flag is set with every valid result whose rounded
       value is out of range.
     - cases run (saturation case, 40% of results clip) and every run's check
       of RESULT_CLIP against the model's clip count
   * - E3
     - The change request says the bits read 0 after a core reset as the other
       event bits do, but the released interface keeps IRQ_STATUS and ``irq``
       through a core reset alone. A bit set and enabled before a core reset
       either stays (released rule) or clears (literal request).
     - serious
     - The interface follows the released rule for bits 0 to 6 and says so: a
       core reset keeps IRQ_STATUS and ``irq`` and drops a clip still in the
       hand-over. The register reset clears the bits.
     - registers run: a core reset with KERNEL_CLIP set and enabled leaves the
       bit and ``irq`` high; reset_core and reset_reg runs
   * - E4
     - "Sets IRQ_STATUS[6:5] from it" allows loading the request into both
       bits, so a later result clip would clear an earlier KERNEL_CLIP without
       a write.
     - minor
     - The plan states that rpn_csr ORs the request into IRQ_STATUS[6:5].
     - cases run: the saturation case clips kernels and then results, and both
       bits must read 1 at the end of the target
   * - E5
     - The interface defined a clip on the rounded value without fixing the
       operands, and the plan flagged the saturation branch, which could
       compare with >= and flag a value equal to a limit (v = 254, 255, -256,
       -257 and -258 at M = 0x8000, S = 0).
     - minor
     - The plan defines both flags on the rounded value above 127 or below -128
       (32767 and -32768), with M unsigned and S from 0 to 15 as in
       Requantizers. The kernel flag's thresholds (``shifted_q > 254``, ``<
       -257``) equal that test.
     - model test of the five limit values; the case files' clip counts come
       from the model. No bench case lands exactly on a limit at the ports
   * - E6
     - The 32-cycle bound counted from internal events, so a bench at the ports
       could not check it, and a design that set RESULT_CLIP hundreds of cycles
       late would pass.
     - minor
     - The interface adds bounds at the ports: KERNEL_CLIP is set before the
       target's first result beat is offered, RESULT_CLIP within 32 cycles
       after the beat that carries the clip is accepted.
     - cases run: reads at both bounds for every clipping target
   * - E7
     - "Several clips in a row set the bit once" left open whether a clip after
       a W1C in the middle of a run of clips sets the bit again.
     - minor
     - The interface says that every clip sets its bit, and a clip after a
       clear sets it again.
     - registers run: W1C sweep over the cycles next to the KERNEL_CLIP set,
       in which each new clip sets the bit again after the last clear
   * - E8
     - For a register reset alone the text did not say which clips near the
       release are dropped, so a bench could not state the expected bits after
       a mid-traffic register reset.
     - minor
     - The interface gives the window: clips before the first edge that samples
       ``reg_rst_n`` high are dropped, clips from the second edge after it set
       the bit, and in between the outcome is free.
     - registers run: a clip from the second clk edge after the release sets
       the bit
   * - D1
     - The ready flops of the register port saw the synchronized register
       reset only at the first reg_clk edge after it rose, and that same
       edge cleared the channel state. A read or write held valid while
       ``reg_rst_n`` fell was handed over at that edge and never answered,
       in both reg_clk alignments, for the register reset alone and for both
       resets together.
     - serious
     - The readys fall at the first reg_clk edge that sees the reset (E1),
       and the rest of the register logic takes it two reg_clk edges later
       (E3) from two reg_clk flops that follow it. A request handed over up
       to E1 is answered by E2 unless an earlier response still waits, and a
       START written while the reset is seen is answered and dropped.
       Interface (Resets at the ports) and plan (Resets) give the edges.
     - reset_min run: read of ID and write to LIST_SLOT0 held valid from 5
       clk cycles before to 8 after the pin's fall, both alignments, reset
       alone and both resets (fails on the RTL before the change with "never
       answered"); reset_reg run: responses accepted or withdrawn at E3
