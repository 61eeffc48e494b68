FLOW_HOME    ?= /opt/orfs/flow
OPENROAD     ?= openroad
PYTHON       ?= python3
NUM_CORES    ?= 8
KG_CHANNELS  ?= 2
FLOW_VARIANT ?= kg$(KG_CHANNELS)
SDC_FILE     ?= $(CURDIR)/constraints/flow.sdc

FLOW_WORK = $(CURDIR)/build/flow
RESULTS   = $(FLOW_WORK)/results/asap7/uakari_rpn/$(FLOW_VARIANT)
STAMPS    = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The platform sets DONT_USE_CELLS with a plain assignment, so the whole list goes on the make line.
# DFFHQx4 has no scan twin. Synthesis maps to LVT and RVT only and leaves SLVT to timing repair,
# because SLVT may make up at most 28% of the cells.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) *_ASAP7_75t_SL

ORFS_SETTINGS = --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
	KG_CHANNELS=$(KG_CHANNELS) SDC_FILE=$(SDC_FILE)
ORFS = $(MAKE) $(ORFS_SETTINGS) DONT_USE_CELLS='$(DONT_USE_CELLS)'
ORFS_SYNTH = $(MAKE) $(ORFS_SETTINGS) DONT_USE_CELLS='$(SYNTH_DONT_USE_CELLS)'
STAMP = $(PYTHON) flow/stamp.py --config flow/config.mk --values '$(KG_CHANNELS) $(SYNTH_DONT_USE_CELLS)'

.PHONY: all synth floorplan place cts grt route final views chain-map flow-ci check-floorplan check-selftest report-place FORCE \
	ci model-test signoff-function signoff-early doc-image doc-image-routed signoff signoff-run \
	report-clock check-cells clock-selftest macro-liberty bumps ir-maps \
	scan-shift scan-selftest reset-check reset-selftest check-floorplan-final check-views views-selftest \
	mode-activity mode-selftest eco-report eco-selftest
all: place

# FLOW STAGES
# A stage reruns when its stamp changes, which happens only when the content of its
# predecessor's database, the flow SDC, its own scripts or its config sections change.
define stage
$(RESULTS)/$(1).odb: $(STAMPS)/$(1)
	$$(ORFS) do-$(1)
$(STAMPS)/$(1): $(RESULTS)/$(2).odb FORCE
	$$(STAMP) --sections '$(4)' $$@ $(RESULTS)/$(2).odb $(SDC_FILE) $(3)
endef

$(RESULTS)/1_synth.odb: $(STAMPS)/1_synth
	$(ORFS_SYNTH) do-yosys-canonicalize do-yosys do-1_synth
$(STAMPS)/1_synth: FORCE
	$(STAMP) --sections 'SOURCES MACROS CORNERS SYNTHESIS' $@ $(RTL_FILES) $(SDC_FILE) flow/synth_registers.tcl

$(eval $(call stage,2_1_floorplan,1_synth,flow/floorplan.tcl flow/pins.tcl flow/scan_replace.tcl,MACROS CORNERS FLOORPLAN ROUTING))
$(eval $(call stage,2_2_floorplan_macro,2_1_floorplan,flow/macro_place.tcl,MACROS FLOORPLAN))
$(eval $(call stage,2_3_floorplan_tapcell,2_2_floorplan_macro,flow/tapcell.tcl,FLOORPLAN))
$(eval $(call stage,2_4_floorplan_pdn,2_3_floorplan_tapcell,flow/pdn.tcl,FLOORPLAN))
$(eval $(call stage,3_1_place_gp_skip_io,2_floorplan,,PLACEMENT))
$(eval $(call stage,3_2_place_iop,3_1_place_gp_skip_io,,PLACEMENT))
$(eval $(call stage,3_3_place_gp,3_2_place_iop,flow/scan_stitch.tcl,CORNERS PLACEMENT ROUTING))
$(eval $(call stage,3_4_place_resized,3_3_place_gp,,CORNERS PLACEMENT))
$(eval $(call stage,3_5_place_dp,3_4_place_resized,flow/place_repair.tcl,CORNERS PLACEMENT))

$(eval $(call stage,4_1_cts,3_place,flow/clock_tree.tcl flow/clock_repair.tcl,CORNERS PLACEMENT ROUTING CTS))
$(eval $(call stage,5_1_grt,4_cts,,CORNERS ROUTING CTS))
$(eval $(call stage,5_2_route,5_1_grt,,ROUTING))
$(eval $(call stage,5_3_fillcell,5_2_route,,ROUTING))

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_4_floorplan_pdn.odb
	$(ORFS) do-2_floorplan do-2_floorplan.sdc
$(RESULTS)/3_place.odb: $(RESULTS)/3_5_place_dp.odb
	$(ORFS) do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(RESULTS)/4_1_cts.odb
	$(ORFS) do-4_cts
$(RESULTS)/5_route.odb: $(RESULTS)/5_4_eco.odb
	cp $< $@
	$(ORFS) do-5_route.sdc
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
$(RESULTS)/6_final.v: $(RESULTS)/6_final.odb
	test -f $@
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# ECO ON THE ROUTED DATABASE
# Slew, capacitance and hold in every mode at SS, FF and TT are repaired against each mode's
# own sign-off constraints, one corner and mode a session, with the parasitics extracted from
# the routed database. The sessions at SS and FF also repair slew and capacitance, the last of
# them after every hold repair. FF counts, because its libraries limit every input pin to a
# 320 ps slew by default, where SS leaves most pins at 4 ns. The router then takes the changed nets, and the result
# becomes 5_route.odb.
ECO_WORK       = $(FLOW_WORK)/eco/$(FLOW_VARIANT)
ECO_SESSIONS   = SS:func FF:func FF:bist FF:shift FF:capture TT:func TT:bist TT:shift TT:capture SS:bist SS:shift SS:capture
ECO_CORNERS    = SS TT FF
ECO_DESIGN_CORNERS = SS FF
MODES          = func shift capture bist
MODE_SDC_func    = constraints/func.sdc constraints/operation.sdc
MODE_SDC_shift   = constraints/shift.sdc constraints/test.sdc
MODE_SDC_capture = constraints/capture.sdc constraints/test.sdc
MODE_SDC_bist    = constraints/bist.sdc constraints/operation.sdc
MODE_SDC_SHELL   = $(foreach mode,$(MODES),sdc_$(mode)="$(addprefix $(CURDIR)/,$(MODE_SDC_$(mode)))";)
# The leaf balance aims 14 ps inside the 80 ps skew limit, for the extraction after the repair
# and for the FF corner, where the leaves move with the same threshold steps.
CLOCK_BALANCE_SKEW = 66
ECO_STAMP = $(PYTHON) flow/stamp.py --config flow/config.mk --values '$(ECO_SESSIONS) design $(ECO_DESIGN_CORNERS) $(CLOCK_BALANCE_SKEW)'

$(STAMPS)/5_4_eco: $(RESULTS)/5_3_fillcell.odb FORCE
	$(ECO_STAMP) --sections 'CORNERS ROUTING' $@ $< eco/load.tcl eco/extract.tcl eco/clock_balance.tcl eco/repair.tcl eco/route.tcl \
		$(foreach mode,$(MODES),$(MODE_SDC_$(mode)))

$(RESULTS)/5_4_eco.odb: $(STAMPS)/5_4_eco
	rm -rf $(ECO_WORK)/repair && mkdir -p $(ECO_WORK)/repair
	ECO_ODB=$(RESULTS)/5_3_fillcell.odb ECO_SPEF=$(ECO_WORK)/repair/routed.spef \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/extract.tcl RUN_LOG_NAME_STEM=eco_extract
	ECO_ODB=$(RESULTS)/5_3_fillcell.odb ECO_ODB_OUT=$(ECO_WORK)/repair/0.odb ECO_SPEF=$(ECO_WORK)/repair/routed.spef \
	  ECO_CORNER=SS ECO_MODE=func ECO_SDC="$(addprefix $(CURDIR)/,$(MODE_SDC_func))" CLOCK_BALANCE_SKEW=$(CLOCK_BALANCE_SKEW) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/clock_balance.tcl RUN_LOG_NAME_STEM=eco_clock_balance
	$(MODE_SDC_SHELL) database=$(ECO_WORK)/repair/0.odb; step=0; \
	for session in $(ECO_SESSIONS); do \
	  corner=$${session%%:*}; mode=$${session#*:}; step=$$((step + 1)); eval sdc=\$$sdc_$$mode; \
	  ECO_ODB=$$database ECO_ODB_OUT=$(ECO_WORK)/repair/$$step.odb ECO_SPEF=$(ECO_WORK)/repair/routed.spef \
	    ECO_CORNER=$$corner ECO_MODE=$$mode ECO_SDC="$$sdc" ECO_DESIGN=$$(case ' $(ECO_DESIGN_CORNERS) ' in *" $$corner "*) echo 1;; *) echo 0;; esac) \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/repair.tcl RUN_LOG_NAME_STEM=eco_repair_$${step}_$${mode}_$$corner || exit 1; \
	  database=$(ECO_WORK)/repair/$$step.odb; \
	done; \
	pins=$(ECO_WORK)/access_pins.txt; rm -f $$pins; \
	for attempt in 1 2 3; do \
	  ECO_ODB=$$database ECO_ODB_OUT=$(ECO_WORK)/repair/routed.odb \
	    ECO_DRC_REPORT=$(ECO_WORK)/eco_drc.rpt ECO_ACCESS_PINS=$$pins \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/route.tcl RUN_LOG_NAME_STEM=eco_route_$$attempt && break; \
	  test $$attempt -lt 3 && test -s $$pins || exit 1; \
	done
	mv $(ECO_WORK)/repair/routed.odb $@

# Setup, hold, slew and capacitance of the ECO's result in every mode at every corner, from
# its own extraction, and the routing markers that the ECO added to the detailed route's.
ECO_REPORT = $(ECO_WORK)/report
eco-report: $(RESULTS)/5_4_eco.odb
	rm -rf $(ECO_REPORT) && mkdir -p $(ECO_REPORT)
	ECO_ODB=$< ECO_SPEF=$(ECO_REPORT)/eco.spef $(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/extract.tcl RUN_LOG_NAME_STEM=eco_report_extract
	$(MODE_SDC_SHELL) for corner in $(ECO_CORNERS); do for mode in $(MODES); do eval sdc=\$$sdc_$$mode; \
	  echo "ECO_CORNER=$$corner ECO_MODE=$$mode ECO_SDC='$$sdc' ECO_TABLE=$(ECO_REPORT)/$${corner}_$$mode.tsv \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/report.tcl RUN_LOG_NAME_STEM=eco_report_$${mode}_$$corner"; \
	done; done | ECO_ODB=$< ECO_SPEF=$(ECO_REPORT)/eco.spef xargs -d '\n' -P 4 -n 1 sh -c 'eval "$$1" >/dev/null 2>&1 || echo "report failed: $$1"' report \
	  > $(ECO_REPORT)/failed.txt
	printf 'corner\tmode\tsetup\thold\tsetup_misses\thold_misses\tslew_pins\tcap_pins\n' > $(ECO_REPORT)/table.tsv
	cat $(foreach corner,$(ECO_CORNERS),$(foreach mode,$(MODES),$(ECO_REPORT)/$(corner)_$(mode).tsv)) >> $(ECO_REPORT)/table.tsv
	cat $(ECO_REPORT)/table.tsv
	status=0; \
	grep -h "FLW-099[67]" $(foreach corner,$(ECO_CORNERS),$(foreach mode,$(MODES),$(LOGS)/eco_report_$(mode)_$(corner).log)) && status=1; \
	test ! -s $(ECO_REPORT)/failed.txt || { sed 's/ECO_SDC=.* ECO_TABLE/ECO_TABLE/' $(ECO_REPORT)/failed.txt; status=1; }; \
	$(PYTHON) eco/markers.py $(FLOW_WORK)/reports/asap7/uakari_rpn/$(FLOW_VARIANT)/5_route_drc.rpt $(ECO_WORK)/eco_drc.rpt || status=1; \
	exit $$status

# The report must fail on a slack limit that no path meets, and the marker count on an ECO
# report with one marker added.
eco-selftest: $(RESULTS)/5_4_eco.odb
	test -f $(ECO_REPORT)/eco.spef || { echo "run eco-report first"; exit 1; }
	! ECO_ODB=$< ECO_SPEF=$(ECO_REPORT)/eco.spef ECO_CORNER=SS ECO_MODE=func ECO_SDC="$(addprefix $(CURDIR)/,$(MODE_SDC_func))" \
		ECO_TABLE=$(BAD)/eco_table.tsv ECO_SLACK_LIMIT=10000 \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/report.tcl RUN_LOG_NAME_STEM=eco_selftest_tight
	grep -q "FAIL setup .* hold .*slack limit 10000 ps" $(LOGS)/eco_selftest_tight.log || { echo "eco report missed the tighter limit"; exit 1; }
	mkdir -p $(BAD) && cp $(ECO_WORK)/eco_drc.rpt $(BAD)/eco_drc.rpt
	printf 'violation type: Short\n\tsrcs: net_a net_b\n\tbbox = ( 1.0, 1.0 ) - ( 1.1, 1.1 ) on Layer M3\n' >> $(BAD)/eco_drc.rpt
	! $(PYTHON) eco/markers.py $(FLOW_WORK)/reports/asap7/uakari_rpn/$(FLOW_VARIANT)/5_route_drc.rpt $(BAD)/eco_drc.rpt
	@echo "The ECO report and the marker count failed on their faults"

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

# CHECKS
# The CI runs the flow through global placement and fails if either check fails. Both run,
# so that one report shows every fault.
flow-ci: $(RESULTS)/3_3_place_gp.odb
	status=0; \
	CHECK_ODB=$< CHECK_SDC=$(SDC_FILE) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow || status=1; \
	CHECK_ODB=$< $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan || status=1; \
	exit $$status

check-floorplan: $(RESULTS)/3_place.odb
	CHECK_ODB=$< $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan

check-floorplan-final: $(RESULTS)/6_final.odb
	CHECK_ODB=$< $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan_final

# Both checks must fail on a copy of the placed design with one fault of each kind.
BAD = $(FLOW_WORK)/bad
LOGS = $(FLOW_WORK)/logs/asap7/uakari_rpn/$(FLOW_VARIANT)
check-selftest: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bad_floorplan.tcl RUN_LOG_NAME_STEM=bad_floorplan
	! CHECK_ODB=$(BAD)/3_3_place_gp.odb CHECK_SDC=$(BAD)/flow.sdc \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_bad
	for text in "sdc: .*no_such_port" "constrained: res_" "macros: u_kernel_store/u_bank1" "supply: "; do \
		grep -q "FAIL $$text" $(LOGS)/check_flow_bad.log || { echo "check_flow missed: $$text"; exit 1; }; done
	! CHECK_ODB=$(BAD)/3_3_place_gp.odb \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan_bad
	for text in "kernel-store pair 0" "ports dma_" "pin channels" "chain 0:" "row inside a macro halo"; do \
		grep -q "FAIL.*$$text" $(LOGS)/check_floorplan_bad.log || { echo "check_floorplan missed: $$text"; exit 1; }; done
	@echo "Each flow and floorplan check failed on its fault"

report-place: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place
	MODE_NAME=func MODE_SDC="$(CURDIR)/constraints/func.sdc $(CURDIR)/constraints/operation.sdc" \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_mode.tcl RUN_LOG_NAME_STEM=report_func
	MODE_NAME=bist MODE_SDC="$(CURDIR)/constraints/bist.sdc $(CURDIR)/constraints/operation.sdc" \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_mode.tcl RUN_LOG_NAME_STEM=report_bist
	MODE_NAME=shift MODE_SDC="$(CURDIR)/constraints/shift.sdc $(CURDIR)/constraints/test.sdc" \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_mode.tcl RUN_LOG_NAME_STEM=report_shift
	MODE_NAME=capture MODE_SDC="$(CURDIR)/constraints/capture.sdc $(CURDIR)/constraints/test.sdc" \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_mode.tcl RUN_LOG_NAME_STEM=report_capture
	LAYOUT_ODB=$< LAYOUT_PNG=$(FLOW_WORK)/uakari_rpn_$(FLOW_VARIANT)_placed.png LAYOUT_WIDTH=1600 \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init flow/layout_image.tcl

# The README's picture, committed, made from the placed database by this target.
doc-image: $(RESULTS)/3_place.odb
	mkdir -p doc/images
	LAYOUT_ODB=$< LAYOUT_PNG=$(CURDIR)/doc/images/placed.png LAYOUT_WIDTH=640 \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init flow/density_image.tcl

# The README's picture of the routed block, from the final database.
doc-image-routed: $(RESULTS)/6_final.odb
	mkdir -p doc/images
	LAYOUT_ODB=$< LAYOUT_PNG=$(CURDIR)/doc/images/routed.png LAYOUT_WIDTH=640 \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init flow/density_image.tcl

# HAND-OFF VIEWS
# The timing models and SPEF are written one corner a session.
VIEWS = $(FLOW_WORK)/views/$(FLOW_VARIANT)
VIEW_SDC = $(CURDIR)/constraints/func.sdc $(CURDIR)/constraints/operation.sdc
VIEW_CORNERS = slow typical fast
views: $(RESULTS)/6_final.gds
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_SDC="$(VIEW_SDC)" VIEWS_DIR=$(VIEWS) \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	cp $(foreach mode,func shift capture bist,constraints/$(mode).sdc) constraints/operation.sdc constraints/test.sdc $(VIEWS)/
	cp $(RESULTS)/scan_chains.csv $(VIEWS)/

# Each timing model against the block's own timing at its corner, and the LEF against the
# database. Every corner runs, so that one report shows every fault.
check-views: $(RESULTS)/6_final.odb
	status=0; for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_SDC="$(VIEW_SDC)" VIEWS_DIR=$(VIEWS) \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_views.tcl RUN_LOG_NAME_STEM=check_views_$$corner || status=1; \
	done; \
	exit $$status

# The check must fail on copies of the slow views with one fault of each kind, and on a
# corner whose files are missing.
views-selftest: $(RESULTS)/6_final.odb
	$(PYTHON) scripts/bad_views.py --views $(VIEWS) --out $(BAD)/views
	! VIEW_CORNER=slow VIEW_SDC="$(VIEW_SDC)" VIEWS_DIR=$(BAD)/views \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_views.tcl RUN_LOG_NAME_STEM=check_views_bad
	for text in "LEF pins at the west edge" "LEF layers of M1 to M8" "DMA stream setup: .*dma_tdata.5. rise" \
	    "register port output: arcs unmatched .*irq" "Liberty lines not read in .*_min.lib"; do \
		grep -q "FAIL $$text" $(LOGS)/check_views_bad.log || { echo "check_views missed: $$text"; exit 1; }; done
	! VIEW_CORNER=typical VIEW_SDC="$(VIEW_SDC)" VIEWS_DIR=$(BAD)/views \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_views.tcl RUN_LOG_NAME_STEM=check_views_missing
	grep -q "FAIL file .*uakari_rpn_typical.lib" $(LOGS)/check_views_missing.log || { echo "check_views missed the missing file"; exit 1; }
	@echo "The views check failed on each fault"

# The chain-to-phase map is a generated file, committed with its generator flow/scan_stitch.tcl.
chain-map: $(RESULTS)/3_place.odb
	cp $(RESULTS)/scan_chains.csv doc/scan_chains.csv

# MODEL, BENCH AND SIGN-OFF
SIGNOFF_CONFIG = signoff/uakari_rpn.toml
SIGNOFF_JOBS  ?= 4
CI_OUT         = build/ci

model-test:
	$(PYTHON) model/test_rpn_model.py
	$(PYTHON) tests/cases/gen_cases.py --check

signoff-function: macro-liberty
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function

signoff-early: $(RESULTS)/3_3_place_gp.odb macro-liberty
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early

# CLOCK TREE AND CELL MIX
# Insertion and skew in func mode, one corner a session, and the SLVT share and chains, on the
# routed database by default (CLOCK_STAGE=4_cts after the tree).
CLOCK_STAGE ?= 6_final
CLOCK_ODB    = $(RESULTS)/$(CLOCK_STAGE).odb
FUNC_SDC     = $(CURDIR)/constraints/func.sdc $(CURDIR)/constraints/operation.sdc

report-clock: $(CLOCK_ODB)
	status=0; for corner in slow fast; do \
	  CLOCK_ODB=$< CLOCK_CORNER=$$corner CLOCK_SDC="$(FUNC_SDC)" \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_clock.tcl RUN_LOG_NAME_STEM=report_clock_$$corner || status=1; \
	done; \
	exit $$status

check-cells: $(CLOCK_ODB)
	CHECK_ODB=$< CHAIN_MAP=$(RESULTS)/scan_chains.csv \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_cells.py RUN_LOG_NAME_STEM=check_cells

# Both must fail on a copy with one fault of each kind, on tighter limits and on a missing database.
clock-selftest: $(CLOCK_ODB)
	BAD_SOURCE=$< BAD_DIR=$(BAD) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bad_clock_cells.tcl RUN_LOG_NAME_STEM=bad_clock_cells
	! CHECK_ODB=$(BAD)/clock_cells.odb CHAIN_MAP=$(RESULTS)/scan_chains.csv \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_cells.py RUN_LOG_NAME_STEM=check_cells_bad
	for text in "SLVT share" "chain 5:" "chain 9: .*scan_clk1, scan_clk2" "chains per phase" "chain map"; do \
		grep -q "FAIL $$text" $(LOGS)/check_cells_bad.log || { echo "check_cells missed: $$text"; exit 1; }; done
	! CLOCK_ODB=$(BAD)/clock_cells.odb CLOCK_CORNER=slow CLOCK_SDC="$(FUNC_SDC)" \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_clock.tcl RUN_LOG_NAME_STEM=report_clock_bad
	grep -q "FAIL clk skew" $(LOGS)/report_clock_bad.log && \
		grep -q "clk latest .*u_template_store/u_bank1/u_macro/clk" $(LOGS)/report_clock_bad.log || \
		{ echo "report_clock missed the delayed macro clock"; exit 1; }
	! CLOCK_LIMITS="skew 1" CLOCK_ODB=$< CLOCK_CORNER=slow CLOCK_SDC="$(FUNC_SDC)" \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_clock.tcl RUN_LOG_NAME_STEM=report_clock_tight
	grep -q "FAIL clk skew .*limit 1 ps" $(LOGS)/report_clock_tight.log || { echo "report_clock missed the tighter limit"; exit 1; }
	! SLVT_LIMIT=0.01 CHECK_ODB=$< CHAIN_MAP=$(RESULTS)/scan_chains.csv \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_cells.py RUN_LOG_NAME_STEM=check_cells_tight
	grep -q "FAIL SLVT share .*limit 0.01%" $(LOGS)/check_cells_tight.log || { echo "check_cells missed the tighter limit"; exit 1; }
	! CLOCK_ODB=$(BAD)/missing.odb CLOCK_CORNER=slow CLOCK_SDC="$(FUNC_SDC)" \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_clock.tcl RUN_LOG_NAME_STEM=report_clock_missing
	! CHECK_ODB=$(BAD)/missing.odb $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_cells.py RUN_LOG_NAME_STEM=check_cells_missing
	@echo "Each clock and cell-mix check failed on its fault"

# SCAN AND RESET SIMULATION
# The shift run flushes all 16 chains of the final netlist with the four phases and writes
# the shift activity for the IR maps. The reset check is a four-state run on the RTL and on
# the same netlist.
SIM_WORK      = $(CURDIR)/build/sim
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_CHAINS   = $(RESULTS)/scan_chains.csv

$(SIM_WORK)/3_place.v: $(RESULTS)/3_place.odb
	mkdir -p $(SIM_WORK)
	NETLIST_ODB=$< NETLIST_OUT=$@ $(OPENROAD) -no_init -exit scripts/write_netlist.tcl

scan-shift: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(SIM_WORK)

scan-selftest: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(SIM_WORK) --selftest --swap

reset-check: $(SCAN_NETLIST)
	$(PYTHON) scripts/reset_check.py --work $(SIM_WORK)/reset
	$(PYTHON) scripts/reset_check.py --work $(SIM_WORK)/reset --netlist $(SCAN_NETLIST)

reset-selftest: $(SCAN_NETLIST)
	$(PYTHON) scripts/reset_check.py --work $(SIM_WORK)/reset --selftest
	$(PYTHON) scripts/reset_check.py --work $(SIM_WORK)/reset --netlist $(SCAN_NETLIST) --selftest

# Activity of the final netlist in func (correlation window of the workload run), capture
# (last of two capture cycles) and bist (one whole march), for the IR maps.
MODE_WORK = $(SIM_WORK)/modes
mode-activity: $(SCAN_NETLIST)
	$(PYTHON) scripts/mode_activity.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(MODE_WORK)

mode-selftest: $(SCAN_NETLIST)
	$(PYTHON) scripts/mode_activity.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(MODE_WORK) --selftest

# POWER AND IR MAPS
# Static drop of each rail in each mode, at 1.25 times the load and against 3% of the SS supply.
POWER_DIR      = build/power
MACRO_VIEWS    = $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
IR_ODB        ?= $(RESULTS)/6_final.odb
IR_MODES       = $(MODES)

macro-liberty:
	$(PYTHON) scripts/macro_liberty.py --out $(POWER_DIR) $(MACRO_VIEWS)

# The power.sources lines of the sign-off configuration, from the grid of the placed design.
bumps: $(RESULTS)/3_place.odb
	mkdir -p $(POWER_DIR)
	BUMPS_ODB=$< BUMPS_OUT=$(CURDIR)/$(POWER_DIR)/sources.toml \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/bumps.py RUN_LOG_NAME_STEM=bumps

# IR_ACTIVITY_<mode> names a VCD or SAIF file of that mode (IR_SCOPE_<mode> its instance path),
# and IR_SOURCES a file of power.sources lines to use before they stand in the configuration.
IR_ACTIVITY_func    = $(MODE_WORK)/func_activity.vcd
IR_ACTIVITY_shift   = $(SIM_WORK)/sim/shift_activity.vcd
IR_ACTIVITY_capture = $(MODE_WORK)/capture_activity.vcd
IR_ACTIVITY_bist    = $(MODE_WORK)/bist_activity.vcd
IR_SCOPE_func       = bench_activity/bench/dut
IR_SCOPE_shift      = scan_shift_tb/u_dut
IR_SCOPE_capture    = scan_capture_tb/u_dut
IR_SCOPE_bist       = bench_activity/bench/dut
ir-maps: macro-liberty $(IR_ODB) scan-shift mode-activity
	$(foreach mode,$(IR_MODES),MODE_NAME=$(mode) MODE_SDC="$(addprefix $(CURDIR)/,$(MODE_SDC_$(mode)))" \
		IR_ODB=$(abspath $(IR_ODB)) IR_LIB_DIR=$(CURDIR)/$(POWER_DIR) IR_OUT=$(CURDIR)/$(POWER_DIR)/maps \
		IR_CONFIG="$(CURDIR)/$(SIGNOFF_CONFIG) $(abspath $(IR_SOURCES))" IR_ACTIVITY="$(IR_ACTIVITY_$(mode))" IR_SCOPE="$(IR_SCOPE_$(mode))" \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ir_maps.tcl RUN_LOG_NAME_STEM=ir_$(mode) &&) true
	$(PYTHON) scripts/ir_report.py --maps $(POWER_DIR)/maps --modes $(IR_MODES) --supply 0.63 --scale 1.25 --limit 3

# FULL SIGN-OFF
# Rebuilds the block to GDS and its views, then runs the sign-off command and the project's own
# checks side by side, in two lanes. Every step runs, and the last line counts them.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_OUT   = build/signoff/full
SIGNOFF_FLAGS ?=
OWN_CHECKS  = check-floorplan-final scan-shift scan-selftest reset-check reset-selftest report-clock check-cells clock-selftest ir-maps \
  check-views views-selftest mode-selftest eco-report eco-selftest
LANE_DIR    = build/signoff/lanes
.PHONY: signoff-lane-command signoff-lane-own
signoff-lane-command signoff-lane-own:
	@mkdir -p $(LANE_DIR); rm -f $(LANE_DIR)/$@.count; passed=0; failed=0; \
	for step in $(if $(filter signoff-lane-command,$@),signoff-run,$(OWN_CHECKS)); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "step failed: $$step"; fi; \
	done > $(LANE_DIR)/$@.log 2>&1; \
	echo "$$passed $$failed" > $(LANE_DIR)/$@.count

signoff: views macro-liberty
	@rm -f $(LANE_DIR)/signoff-lane-command.count $(LANE_DIR)/signoff-lane-own.count
	-@$(MAKE) --no-print-directory -j2 signoff-lane-command signoff-lane-own
	@cat $(LANE_DIR)/signoff-lane-command.log $(LANE_DIR)/signoff-lane-own.log; \
	test -f $(LANE_DIR)/signoff-lane-command.count && test -f $(LANE_DIR)/signoff-lane-own.count || { echo "a sign-off lane did not finish"; exit 1; }; \
	read command_passed command_failed < $(LANE_DIR)/signoff-lane-command.count; \
	read own_passed own_failed < $(LANE_DIR)/signoff-lane-own.count; \
	echo "$$((command_passed + own_passed)) passed, $$((command_failed + own_failed)) failed"; \
	test $$((command_failed + own_failed)) -eq 0

signoff-run: $(RESULTS)/6_final.gds macro-liberty
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

# The test command of the README. The bench lane and the flow lane run side by side, every
# step runs, and the last line counts them.
CI_BENCH_STEPS = model-test signoff-function
CI_FLOW_STEPS  = flow-ci signoff-early check-selftest
.PHONY: ci-bench ci-flow
ci-bench ci-flow:
	@mkdir -p $(CI_OUT); rm -f $(CI_OUT)/$@.count; passed=0; failed=0; \
	for step in $(if $(filter ci-bench,$@),$(CI_BENCH_STEPS),$(CI_FLOW_STEPS)); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "step failed: $$step"; fi; \
	done > $(CI_OUT)/$@.log 2>&1; \
	echo "$$passed $$failed" > $(CI_OUT)/$@.count

ci:
	@rm -f $(CI_OUT)/ci-bench.count $(CI_OUT)/ci-flow.count
	-@$(MAKE) --no-print-directory -j2 ci-bench ci-flow
	@cat $(CI_OUT)/ci-bench.log $(CI_OUT)/ci-flow.log; \
	test -f $(CI_OUT)/ci-bench.count && test -f $(CI_OUT)/ci-flow.count || { echo "a CI lane did not finish"; exit 1; }; \
	read bench_passed bench_failed < $(CI_OUT)/ci-bench.count; \
	read flow_passed flow_failed < $(CI_OUT)/ci-flow.count; \
	echo "$$((bench_passed + flow_passed)) passed, $$((bench_failed + flow_failed)) failed"; \
	test $$((bench_failed + flow_failed)) -eq 0


FORCE:
