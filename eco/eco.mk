# Release 1.3: spectrum inversion as an ECO on release 1.2's routed lane

ECO_DIR := $(BUILD_DIR)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_STAGES := $(ECO_DIR)/flow
ECO_REPORTS := $(ECO_STAGES)/reports
ECO_LOGS := $(ECO_STAGES)/logs
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_SYNTH := $(abspath $(ECO_DIR))/orfs/results/asap7/demod_lane/base/1_2_yosys.v
ECO_FINAL := $(ECO_STAGES)/6_final
ECO_PREFIX := spectrum_eco

# Patched copy of the RTL and bench
# The release's rtl/ and tb/ stay as they are, so make still rebuilds release 1.2.
$(ECO_SRC)/patched.sha: $(RTL_FILES) $(wildcard tb/*.sv) $(ECO_PATCHES) FORCE
	$(stamp)

$(ECO_SRC)/patched: $(ECO_SRC)/patched.sha
	@echo "== eco_src: rtl/ and tb/ patched into $(ECO_SRC)"
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb && cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; done
	@touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched

# Resynthesis of the patched RTL, with the release's settings
# The synthesis rule runs again on the patched copy in a build folder of its own, and redoes
# synthesis only when the patched files' content changes.
$(ECO_SYNTH): $(ECO_SRC)/patched FORCE
	@$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO_DIR) RTL_DIR=$(ECO_SRC)/rtl

# Run one ECO stage: name, input database, output database, script, extra environment
define eco_stage
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS) && date +%s > $(ECO_LOGS)/$(1).start
	@echo "== $(1)"
	@$(5) REPORTS=$(ECO_REPORTS) DB_IN=$(2) DB_OUT=$(3) $(OPENROAD) $(4) > $(ECO_LOGS)/$(1).log 2>&1 \
	  || { tail -n 40 $(ECO_LOGS)/$(1).log; echo "$(1) failed, log in $(ECO_LOGS)/$(1).log"; exit 1; }
	@grep -E '^[a-z ]+: ' $(ECO_LOGS)/$(1).log || true
	@echo "runtime: $(1) took $$(( $$(date +%s) - $$(cat $(ECO_LOGS)/$(1).start) )) s"
endef

# Patch between the netlists
# Both netlists are read into Yosys with the kit's cells as black boxes and written as JSON.
ECO_LIBS = $(shell sed -n 's/^set env(WC_NLDM_LIB_FILES) "\(.*\)"$$/\1/p' $(SYNTH_VARS) | sed 's|$$::env(FLOW_HOME)|$(FLOW_HOME)|g')
ECO_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

$(ECO_STAGES)/eco_0_patch.sha: $(NETLIST) $(ECO_SYNTH) eco/netlist_patch.py FORCE
	$(stamp)

$(ECO_STAGES)/eco_0_patch.tcl: $(ECO_STAGES)/eco_0_patch.sha
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@echo "== eco_0_patch"
	@[[ -n "$(ECO_LIBS)" ]] || { echo "no slow-corner libraries in $(SYNTH_VARS)"; exit 1; }
	@for side in release:$(NETLIST) patched:$(ECO_SYNTH); do \
	  yosys -q -l $(ECO_LOGS)/eco_0_json_$${side%%:*}.log -p "$(foreach lib,$(ECO_LIBS) $(ECO_MACRO_LIBS),read_liberty -lib $(lib);) \
	    read_verilog $${side#*:}; hierarchy -top demod_lane; write_json $(ECO_STAGES)/$${side%%:*}.json" > /dev/null \
	    || { echo "yosys could not read $${side#*:}"; exit 1; }; \
	done
	@python3 eco/netlist_patch.py $(ECO_STAGES)/release.json $(ECO_STAGES)/patched.json --prefix $(ECO_PREFIX) \
	  --liberty $(ECO_LIBS) --out $@ --report $(ECO_REPORTS)/eco_0_endpoints.rpt

# Functional change on the routed lane
$(ECO_STAGES)/eco_1_functional.sha: $(STAGES)/6_final.odb $(REPORTS)/3_2_scan_chains.rpt $(ECO_STAGES)/eco_0_patch.tcl \
  eco/functional.tcl $(COMMON) FORCE
	$(stamp)

$(ECO_STAGES)/eco_1_functional.odb: $(ECO_STAGES)/eco_1_functional.sha
	$(call eco_stage,eco_1_functional,$(STAGES)/6_final.odb,$@,eco/functional.tcl,ECO_PATCH=$(ECO_STAGES)/eco_0_patch.tcl \
	  ECO_PREFIX=$(ECO_PREFIX) CHAINS_IN=$(REPORTS)/3_2_scan_chains.rpt)

# Timing and transition repair, with the release's ECO script
$(ECO_STAGES)/eco_2_repair.sha: $(ECO_STAGES)/eco_1_functional.odb flow/scripts/eco.tcl $(COMMON) $(SDC_FILES) FORCE
	$(stamp)

$(ECO_STAGES)/eco_2_repair.odb: $(ECO_STAGES)/eco_2_repair.sha
	$(call eco_stage,eco_2_repair,$(ECO_STAGES)/eco_1_functional.odb,$@,flow/scripts/eco.tcl)

# Crossing offset trim at SS, TT and FF
$(ECO_STAGES)/eco_3_trim.sha: $(ECO_STAGES)/eco_2_repair.odb eco/trim.tcl $(COMMON) $(SDC_FILES) FORCE
	$(stamp)

$(ECO_STAGES)/eco_3_trim.odb: $(ECO_STAGES)/eco_3_trim.sha
	$(call eco_stage,eco_3_trim,$(ECO_STAGES)/eco_2_repair.odb,$@,eco/trim.tcl)

# Final database, netlist, parasitics and constraints, with the release's final script
$(ECO_STAGES)/6_final.sha: $(ECO_STAGES)/eco_3_trim.odb flow/scripts/final.tcl $(COMMON) $(SDC_FILES) FORCE
	$(stamp)

# The release's rules count the final database as old in the ECO's folder (ECO_MAKE below), so
# the GDS and picture of an earlier ECO run are removed here, or they would be kept.
$(ECO_FINAL).odb: $(ECO_STAGES)/6_final.sha
	@rm -f $(ECO_FINAL).gds $(ECO_REPORTS)/6_final_layout.png
	$(call eco_stage,6_final,$(ECO_STAGES)/eco_3_trim.odb,$@,flow/scripts/final.tcl,MODE=func SDC=$(FUNC_SDC))
	@ln -sfn $(abspath $(STAGES))/2_1_floorplan.odb $(ECO_STAGES)/2_1_floorplan.odb

# Picture of the ECO'd lane with the ECO's cells marked
# A cell that a later stage of the ECO removed again is not in the final database, so only the
# functional stage's list is read. The repair stage's cells are listed in its own report.
$(ECO_REPORTS)/eco_layout.png: $(ECO_FINAL).odb eco/image_boxes.tcl eco/image.py
	@echo "== eco_layout"
	@DB_IN=$(ECO_FINAL).odb CHANGES="$(ECO_REPORTS)/eco_1_changes.rpt" BOXES=$(ECO_REPORTS)/eco_boxes.txt \
	  $(OPENROAD) eco/image_boxes.tcl > $(ECO_LOGS)/eco_layout.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/eco_layout.log; echo "eco_layout failed"; exit 1; }
	@QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) eco/image.py $(ECO_REPORTS)/eco_boxes.txt $@

# Views and project checks of the ECO'd lane
# The release's rules run again with the ECO's build folder. The final database counts as old
# there, so none of the release's stages is redone in that folder.
ECO_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) RTL_DIR=$(ECO_SRC)/rtl -o $(ECO_FINAL).odb \
  -o $(ECO_STAGES)/2_1_floorplan.odb

.PHONY: eco eco-views eco-checks
eco: $(ECO_FINAL).odb $(ECO_REPORTS)/eco_layout.png
	@$(ECO_MAKE) final

eco-views: eco
	@$(ECO_MAKE) views

eco-checks: eco-views
	@status=0; \
	$(ECO_MAKE) -k check-floorplan check-slices-final check-vt clock-report worst-paths four-state-synth four-state-final \
	  scan-shift views-check PLACED=$(ECO_FINAL).odb || status=1; \
	tests/four_state/run.sh $(addprefix --replace ,$(wildcard $(ECO_SRC)/rtl/*.sv)) --build $(ECO_DIR)/four_state || status=1; \
	exit $$status

# Broken inputs of the functional stage
# Each case breaks one input of the stage and must make it stop with its own message.
.PHONY: eco-broken
eco-broken: $(STAGES)/6_final.odb $(REPORTS)/3_2_scan_chains.rpt $(ECO_STAGES)/eco_0_patch.tcl
	@RELEASE_DB=$(STAGES)/6_final.odb ECO_PATCH=$(ECO_STAGES)/eco_0_patch.tcl CHAINS_IN=$(REPORTS)/3_2_scan_chains.rpt \
	  ECO_PREFIX=$(ECO_PREFIX) WORK_ROOT=$(ECO_DIR) OPENROAD="$(OPENROAD)" eco/break_functional.sh
