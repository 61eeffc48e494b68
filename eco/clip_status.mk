# CLIP-STATUS ECO
# The frozen RTL, bench and model stay as released. The ECO's sources are a copy with the
# RTL patch and then the bench patch applied, described by eco/clip_status.json.
CLIP_DIR     = build/eco/clip_status
CLIP_DESIGN  = $(CLIP_DIR)/design
CLIP_PATCHES = eco/clip_status_rtl.patch eco/clip_status_bench.patch
CLIP_CONFIG  = signoff/uakari_rpn_clip.toml

.PHONY: clip-design clip-synth clip-cone clip-copy clip-place clip-scan clip-eco clip-check
clip-design:
	rm -rf $(CLIP_DESIGN) && mkdir -p $(CLIP_DESIGN)
	cp -r rtl tb model tests $(CLIP_DESIGN)/
	for patch in $(CLIP_PATCHES); do patch -p1 -s -d $(CLIP_DESIGN) < $$patch || exit 1; done

# SYNTHESIS OF THE PATCHED RTL
# The same configuration and hooks as the base flow, with only the sources taken from the copy.
CLIP_SYNTH_WORK = $(CURDIR)/$(CLIP_DIR)/flow
CLIP_SYNTH      = $(CLIP_DIR)/synth/1_2_yosys.v
CLIP_RTL_FILES  = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/clip_status.json"))["files"]))')
CLIP_STAMPS     = $(FLOW_WORK)/stamps/kg$(KG_CHANNELS)_clip

$(CLIP_STAMPS)/synth: FORCE
	$(STAMP) --sections 'SOURCES MACROS CORNERS SYNTHESIS' $@ $(CLIP_RTL_FILES) $(SDC_FILE) flow/synth_registers.tcl

$(CLIP_SYNTH): $(CLIP_STAMPS)/synth
	$(ORFS_SYNTH) WORK_HOME=$(CLIP_SYNTH_WORK) VERILOG_FILES="$(addprefix $(CURDIR)/,$(CLIP_RTL_FILES))" \
		do-yosys-canonicalize do-yosys
	mkdir -p $(dir $@)
	cp $(CLIP_SYNTH_WORK)/results/asap7/uakari_rpn/$(FLOW_VARIANT)/1_2_yosys.v $@

clip-synth: $(CLIP_SYNTH)

# FAN-IN CONES
# Registers whose D cone differs in structure from the released netlist's, and the new ones,
# with their cones down to register outputs and ports.
CLIP_VARIANT = $(FLOW_VARIANT)_clip
CLIP_RESULTS = $(FLOW_WORK)/results/asap7/uakari_rpn/$(CLIP_VARIANT)
CLIP_WORK    = $(FLOW_WORK)/eco/$(CLIP_VARIANT)
CLIP_ORFS    = $(ORFS) FLOW_VARIANT=$(CLIP_VARIANT)

$(CLIP_WORK)/base_signatures.txt: $(RESULTS)/1_2_yosys.v eco/clip_cone.tcl
	mkdir -p $(CLIP_WORK)
	CLIP_NETLIST=$< CLIP_SIGNATURES=$@.tmp \
		$(CLIP_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/clip_cone.tcl RUN_LOG_NAME_STEM=clip_base_signatures
	mv $@.tmp $@

$(CLIP_WORK)/cone.txt: $(CLIP_SYNTH) $(RESULTS)/1_2_yosys.v $(CLIP_WORK)/base_signatures.txt eco/clip_cone.tcl
	CLIP_NETLIST=$(CURDIR)/$< CLIP_SIGNATURES=$(CLIP_WORK)/signatures.txt CLIP_BASE_SIGNATURES=$(CLIP_WORK)/base_signatures.txt \
		CLIP_BASE_NETLIST=$(RESULTS)/1_2_yosys.v CLIP_CONE=$@.tmp $(CLIP_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/clip_cone.tcl RUN_LOG_NAME_STEM=clip_cone
	mv $@.tmp $@

clip-cone: $(CLIP_WORK)/cone.txt

# CONE COPY
# The cones are copied into the routed database of the release, and the old D logic of the
# changed registers is swept.
CLIP_START = $(RESULTS)/6_final.odb

$(CLIP_RESULTS)/clip_1_copy.odb: $(CLIP_START) $(CLIP_WORK)/cone.txt eco/clip_copy.tcl
	mkdir -p $(CLIP_RESULTS)
	CLIP_ODB=$(CLIP_START) CLIP_CONE=$(CLIP_WORK)/cone.txt CLIP_SWEPT=$(CLIP_WORK)/swept.txt CLIP_ODB_OUT=$@ \
		$(CLIP_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/clip_copy.tcl RUN_LOG_NAME_STEM=clip_1_copy

clip-copy: $(CLIP_RESULTS)/clip_1_copy.odb

# PLACEMENT OF THE NEW CELLS
$(CLIP_RESULTS)/clip_2_place.odb: $(CLIP_RESULTS)/clip_1_copy.odb eco/clip_place.tcl
	CLIP_ODB=$< CLIP_CONE=$(CLIP_WORK)/cone.txt CLIP_ODB_OUT=$@ \
		$(CLIP_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/clip_place.tcl RUN_LOG_NAME_STEM=clip_2_place

clip-place: $(CLIP_RESULTS)/clip_2_place.odb

# SCAN
# The new flops join the chains of their clock groups, and the chain map follows.
$(CLIP_RESULTS)/clip_3_scan.odb: $(CLIP_RESULTS)/clip_2_place.odb $(RESULTS)/scan_chains.csv eco/clip_scan.tcl
	CLIP_ODB=$< CLIP_CONE=$(CLIP_WORK)/cone.txt CLIP_CHAINS=$(RESULTS)/scan_chains.csv \
		CLIP_CHAINS_OUT=$(CLIP_RESULTS)/scan_chains.csv CLIP_ODB_OUT=$@ \
		$(CLIP_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/clip_scan.tcl RUN_LOG_NAME_STEM=clip_3_scan

clip-scan: $(CLIP_RESULTS)/clip_3_scan.odb

# REPAIR, ROUTE AND FINISH
# The scan step's database becomes the ECO variant's 5_3_fillcell.odb, and the base flow's own
# stages from the ECO repair to the GDS run on it. make -o keeps the sub-make from rebuilding
# that database through the base flow's stage chain. The detailed route's report of the
# release is the reference for the markers that the ECO adds, and the floorplan check reads
# the release's synthesized area.
CLIP_REPORTS = $(FLOW_WORK)/reports/asap7/uakari_rpn/$(CLIP_VARIANT)
CLIP_MAKE    = $(MAKE) --no-print-directory FLOW_VARIANT=$(CLIP_VARIANT) -o $(CLIP_RESULTS)/5_3_fillcell.odb

$(CLIP_RESULTS)/5_3_fillcell.odb: $(CLIP_RESULTS)/clip_3_scan.odb
	cp $< $@
	cp $(RESULTS)/6_final.sdc $(CLIP_RESULTS)/5_1_grt.sdc
	cp $(RESULTS)/1_synth.odb $(CLIP_RESULTS)/
	mkdir -p $(CLIP_REPORTS)
	cp $(FLOW_WORK)/reports/asap7/uakari_rpn/$(FLOW_VARIANT)/5_route_drc.rpt $(CLIP_REPORTS)/

clip-eco: $(CLIP_RESULTS)/5_3_fillcell.odb
	$(CLIP_MAKE) $(CLIP_RESULTS)/6_final.gds

# OWN CHECKS OF THE ECO
# The checks of the Makefile that judge a routed database, run on the ECO's. Every step runs,
# and the last line counts them.
CLIP_CHECKS = check-floorplan-final check-cells report-clock eco-report scan-shift reset-check
clip-check:
	@passed=0; failed=0; \
	for step in $(CLIP_CHECKS); do \
	  echo "== $$step"; \
	  if $(CLIP_MAKE) -o $(CLIP_RESULTS)/6_final.odb -o $(CLIP_RESULTS)/5_4_eco.odb $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
