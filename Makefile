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

.PHONY: all synth floorplan place flow-ci check-floorplan check-selftest report-place FORCE \
	ci model-test signoff-function signoff-early doc-image
all: place

# FLOW STAGES
# A stage reruns when its stamp changes, which happens only when the content of its
# predecessor's database, its own scripts or its config sections change.
define stage
$(RESULTS)/$(1).odb: $(STAMPS)/$(1)
	$$(ORFS) do-$(1)
$(STAMPS)/$(1): $(RESULTS)/$(2).odb FORCE
	$$(STAMP) --sections '$(4)' $$@ $(RESULTS)/$(2).odb $(3)
endef

$(RESULTS)/1_synth.odb: $(STAMPS)/1_synth
	$(ORFS_SYNTH) do-yosys-canonicalize do-yosys do-1_synth
$(STAMPS)/1_synth: FORCE
	$(STAMP) --sections 'SOURCES MACROS CORNERS SYNTHESIS' $@ $(RTL_FILES) $(SDC_FILE)

$(eval $(call stage,2_1_floorplan,1_synth,flow/floorplan.tcl flow/pins.tcl flow/scan_replace.tcl,MACROS CORNERS FLOORPLAN ROUTING))
$(eval $(call stage,2_2_floorplan_macro,2_1_floorplan,flow/macro_place.tcl,MACROS FLOORPLAN))
$(eval $(call stage,2_3_floorplan_tapcell,2_2_floorplan_macro,flow/tapcell.tcl,FLOORPLAN))
$(eval $(call stage,2_4_floorplan_pdn,2_3_floorplan_tapcell,flow/pdn.tcl,FLOORPLAN))
$(eval $(call stage,3_1_place_gp_skip_io,2_floorplan,,PLACEMENT))
$(eval $(call stage,3_2_place_iop,3_1_place_gp_skip_io,,PLACEMENT))
$(eval $(call stage,3_3_place_gp,3_2_place_iop,flow/scan_stitch.tcl,CORNERS PLACEMENT ROUTING))
$(eval $(call stage,3_4_place_resized,3_3_place_gp,,CORNERS PLACEMENT))
$(eval $(call stage,3_5_place_dp,3_4_place_resized,flow/place_repair.tcl,CORNERS PLACEMENT))

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_4_floorplan_pdn.odb
	$(ORFS) do-2_floorplan do-2_floorplan.sdc
$(RESULTS)/3_place.odb: $(RESULTS)/3_5_place_dp.odb
	$(ORFS) do-3_place do-3_place.sdc

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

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

# MODEL, BENCH AND SIGN-OFF
SIGNOFF_CONFIG = signoff/uakari_rpn.toml
SIGNOFF_JOBS  ?= 4
CI_OUT         = build/ci

model-test:
	$(PYTHON) model/test_rpn_model.py
	$(PYTHON) tests/cases/gen_cases.py --check

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function

signoff-early: $(RESULTS)/3_3_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early

# The test command of the README. Every step runs, and the last line counts them.
CI_STEPS = model-test signoff-function flow-ci signoff-early check-selftest
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

FORCE:
