# Lane build and checks
SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Locations
BUILD_DIR ?= build
RTL_DIR ?= rtl
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

STAGES := $(BUILD_DIR)/flow
REPORTS := $(BUILD_DIR)/flow/reports
LOGS := $(BUILD_DIR)/flow/logs

# Synthesis through ORFS
# The platform overwrites DONT_USE_CELLS from a design config, so it is given here. DFFHQx4 has
# no scan twin, and the flops it would take must map to DFFHQN for the scan swap.
ORFS_WORK := $(abspath $(BUILD_DIR))/orfs
SYNTH_RESULTS := $(ORFS_WORK)/results/asap7/demod_lane/base
SYNTH_VARS := $(ORFS_WORK)/objects/asap7/demod_lane/base/vars.tcl
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
  RTL_DIR=$(abspath $(RTL_DIR)) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))

.PHONY: FORCE

# Record input content
# A stage reruns when the sha256 sums of its inputs change, never on dates alone: the stamp is
# rewritten only when the sums differ.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# Synthesis
$(STAGES)/1_synth.sha: $(RTL_FILES) flow/config.mk flow/synth_canonicalize.tcl flow/sdc/func.sdc flow/sdc/common.sdc FORCE
	$(stamp)

$(SYNTH_RESULTS)/1_2_yosys.v $(SYNTH_VARS) &: $(STAGES)/1_synth.sha
	@mkdir -p $(LOGS)
	@echo "== 1_synth: $(words $(RTL_FILES)) RTL files from $(RTL_DIR)"
	@{ $(ORFS) clean_synth && $(ORFS) synth && $(ORFS) vars; } > $(LOGS)/1_synth.log 2>&1 \
	  || { tail -n 40 $(LOGS)/1_synth.log; echo "1_synth failed, log in $(LOGS)/1_synth.log"; exit 1; }
	@awk '/design hierarchy/ {found = 1} found && $$3 == "demod_lane" {print "synthesis: " $$1 " cells"; exit}' \
	  $(ORFS_WORK)/reports/asap7/demod_lane/base/synth_stat.txt
	@grep "Chip area for top module" $(ORFS_WORK)/reports/asap7/demod_lane/base/synth_stat.txt | sed 's/^ */synthesis: /'
	@touch $(SYNTH_RESULTS)/1_2_yosys.v

.PHONY: synth
synth: $(SYNTH_RESULTS)/1_2_yosys.v

# Own stages
# Each stage reads the database of the one before and writes its own.
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
COMMON := flow/scripts/common.tcl flow/settings.tcl
SLICE_PATTERNS ?= flow/slice_table.tcl
export SYNTH_VARS REPORTS SLICE_PATTERNS
export NETLIST := $(SYNTH_RESULTS)/1_2_yosys.v
export FUNC_SDC := flow/sdc/func.sdc
export SHIFT_SDC := flow/sdc/shift.sdc
SDC_FILES := flow/sdc/func.sdc flow/sdc/shift.sdc flow/sdc/common.sdc

# Run one stage: name, input database, output database, script, extra environment
# The log keeps everything. The terminal gets the stage's own progress lines and, on a failure,
# the end of the log.
define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "== $(1)"
	@$(5) DB_IN=$(2) DB_OUT=$(3) $(OPENROAD) $(4) > $(LOGS)/$(1).log 2>&1 \
	  || { tail -n 40 $(LOGS)/$(1).log; echo "$(1) failed, log in $(LOGS)/$(1).log"; exit 1; }
	@grep -E '^[a-z ]+: ' $(LOGS)/$(1).log || true
endef

# Make a stage's rules: name, script, input database, other inputs
define stage
$(STAGES)/$(1).sha: $(3) $(2) $(COMMON) $(4) FORCE
	$$(stamp)

$(STAGES)/$(1).odb: $(STAGES)/$(1).sha
	$$(call run_stage,$(1),$(3),$$@,$(2))
endef

$(eval $(call stage,2_1_floorplan,flow/scripts/floorplan.tcl,$(NETLIST),$(SYNTH_VARS)))
$(eval $(call stage,2_2_pins,flow/scripts/pins.tcl,$(STAGES)/2_1_floorplan.odb))
$(eval $(call stage,2_3_macros,flow/scripts/macros.tcl,$(STAGES)/2_2_pins.odb))
$(eval $(call stage,2_4_grid,flow/scripts/grid.tcl,$(STAGES)/2_3_macros.odb))
$(eval $(call stage,2_5_scan_swap,flow/scripts/scan_swap.tcl,$(STAGES)/2_4_grid.odb))
$(eval $(call stage,2_6_slices,flow/scripts/slices.tcl,$(STAGES)/2_5_scan_swap.odb,$(SLICE_PATTERNS)))
$(eval $(call stage,3_1_global_place,flow/scripts/global_place.tcl,$(STAGES)/2_6_slices.odb,$(SDC_FILES)))
$(eval $(call stage,3_2_scan_stitch,flow/scripts/scan_stitch.tcl,$(STAGES)/3_1_global_place.odb))
$(eval $(call stage,3_3_detail_place,flow/scripts/detail_place.tcl,$(STAGES)/3_2_scan_stitch.odb,$(SDC_FILES) flow/scripts/scan_enable_tree.tcl))

# Timing after placement
$(STAGES)/3_4_timing.sha: $(STAGES)/3_3_detail_place.odb flow/scripts/timing.tcl $(COMMON) $(SDC_FILES) FORCE
	$(stamp)

$(REPORTS)/3_4_timing_func.rpt $(REPORTS)/3_4_timing_shift.rpt &: $(STAGES)/3_4_timing.sha
	$(call run_stage,3_4_timing_func,$(STAGES)/3_3_detail_place.odb,,flow/scripts/timing.tcl,MODE=func SDC=$(FUNC_SDC))
	$(call run_stage,3_4_timing_shift,$(STAGES)/3_3_detail_place.odb,,flow/scripts/timing.tcl,MODE=shift SDC=$(SHIFT_SDC))

# Picture of the placed lane
$(REPORTS)/3_3_layout.png: $(STAGES)/3_3_detail_place.odb flow/scripts/image.tcl
	$(call run_stage,3_3_layout,$<,,flow/scripts/image.tcl,QT_QPA_PLATFORM=offscreen IMAGE=$@)

.PHONY: floorplan place flow-ci
floorplan: $(STAGES)/2_4_grid.odb
flow-ci: $(STAGES)/3_1_global_place.odb
place: $(REPORTS)/3_4_timing_func.rpt $(REPORTS)/3_4_timing_shift.rpt $(REPORTS)/3_3_layout.png

# Clock tree, routing, final layout and hand-off views
include flow/backend.mk

# Full sign-off from a clean checkout
# The command runs first, and the project's own checks after it, so that each of their failures
# is seen too. RECORD=1 writes the command's figures to runs/signoff.csv.
.PHONY: signoff
signoff: final views
	@mkdir -p $(BUILD_DIR)/signoff_logs
	@status=0; \
	echo "== signoff run signoff/demod_lane.toml, log in $(BUILD_DIR)/signoff_logs/demod_lane.log"; \
	signoff run signoff/demod_lane.toml -j $(NUM_CORES) $(if $(RECORD),--record) > $(BUILD_DIR)/signoff_logs/demod_lane.log 2>&1 \
	  || status=1; \
	cat $(BUILD_DIR)/signoff_logs/demod_lane.log; \
	echo "== project checks"; \
	$(MAKE) -k --no-print-directory check-floorplan check-slices-final check-vt clock-report worst-paths four-state \
	  four-state-synth four-state-final scan-shift views-check || status=1; \
	exit $$status

# Die, ports and pins of release 1.3
# signoff/release_1_3_pins.def holds them for the drop-in check. It is written from release 1.3's
# final database, which that release's commit rebuilds in build/eco/flow/6_final.odb.
.PHONY: frozen-pins
frozen-pins:
	@[[ -n "$(RELEASE_DB)" ]] || { echo "give RELEASE_DB, the final database of release 1.3"; exit 1; }
	@mkdir -p $(BUILD_DIR)
	@RELEASE_DB=$(RELEASE_DB) OUT=$(BUILD_DIR)/release_1_3_pins.def $(OPENROAD) scripts/frozen_pins/write_pins_def.tcl \
	  2>&1 | grep -v '^\[INFO'
	@{ echo "# Generated by scripts/frozen_pins/write_pins_def.tcl from the final database of release 1.3 (run E6, commit 0b3e057). Do not edit."; \
	  cat $(BUILD_DIR)/release_1_3_pins.def; } > signoff/release_1_3_pins.def

# Power breakdown of a sign-off run, by kind of cell and by unit
.PHONY: power-breakdown
power-breakdown:
	@python3 scripts/power_breakdown/breakdown.py $(BUILD_DIR)/signoff/demod_lane

# Power estimate of a placed or routed stage
# ACTIVITY is a sign-off run's activity file, whose register and cell names the stage shares.
# GATE_DUTY may list clock gates that the run did not have, each with its enable's duty.
POWER_STAGE ?= 5_1_global_route
.PHONY: power-estimate
power-estimate: $(STAGES)/$(POWER_STAGE).odb
	@[[ -f "$(ACTIVITY)" ]] || { echo "give ACTIVITY, the activity.tcl of a sign-off run"; exit 1; }
	$(call run_stage,power_estimate_$(POWER_STAGE),$<,,flow/scripts/power_estimate.tcl,ACTIVITY=$(ACTIVITY) GATE_DUTY=$(GATE_DUTY))

# Floorplan and scan check
PLACED := $(STAGES)/3_2_scan_stitch.odb
.PHONY: check-floorplan
check-floorplan: $(PLACED) $(STAGES)/2_1_floorplan.odb
	@echo "== check-floorplan on $(PLACED)"
	@FLOORPLAN_DB=$(STAGES)/2_1_floorplan.odb PLACED_DB=$(PLACED) LIMITS=signoff/demod_lane.limits.toml \
	  SETTINGS=flow/settings.tcl $(OPENROAD) scripts/flow_checks/check_floorplan.tcl 2>&1 | grep -v '^\[INFO'

# Slice check
.PHONY: check-slices
check-slices: $(PLACED)
	@echo "== check-slices on $(PLACED)"
	@DB_IN=$(PLACED) SLICE_PATTERNS=flow/slice_table.tcl $(OPENROAD) flow/scripts/check_slices.tcl 2>&1 | grep -v '^\[INFO'

# Slices after the clock tree, repair and routing
.PHONY: check-slices-final
check-slices-final: $(STAGES)/6_final.odb
	@echo "== check-slices on $<"
	@DB_IN=$< SLICE_PATTERNS=flow/slice_table.tcl $(OPENROAD) flow/scripts/check_slices.tcl 2>&1 | grep -v '^\[INFO'

# SLVT share of the final cells
.PHONY: check-vt
check-vt: $(STAGES)/6_final.odb
	@echo "== check-vt on $<"
	@DB_IN=$< $(OPENROAD) scripts/flow_checks/check_vt.tcl 2>&1 | grep -v '^\[INFO'

# Worst setup paths at SS and hold paths at FF on the final layout
.PHONY: worst-paths
worst-paths: $(FINAL).odb $(FINAL).spef
	@scripts/worst_paths/run.sh $(FINAL).odb $(FINAL).spef $(REPORTS)/6_final_worst_paths.rpt

# Scan shift through every chain of the final netlist
.PHONY: scan-shift
scan-shift: $(STAGES)/6_final.odb
	scripts/scan_shift/run.sh $< --report $(REPORTS)/3_2_scan_chains.rpt --build $(BUILD_DIR)/scan_shift

# Broken inputs
# Each project check is fed a deliberately broken input and must fail on it.
.PHONY: check-broken
check-broken: $(PLACED) $(STAGES)/2_1_floorplan.odb
	@STAGES=$(STAGES) OPENROAD="$(OPENROAD)" scripts/flow_checks/break_checks.sh

# Broken final databases
# Each check of the final layout is fed a broken copy of it and must fail on it.
.PHONY: check-broken-final
check-broken-final: $(STAGES)/6_final.odb $(STAGES)/6_final.spef
	@STAGES=$(STAGES) OPENROAD="$(OPENROAD)" scripts/flow_checks/break_final.sh

# Early sign-off on the placed lane
.PHONY: early
early: $(PLACED)
	signoff run signoff/demod_lane.toml --early $(PLACED)

# Four-state reset check on the RTL, the synthesized and the final netlist
.PHONY: four-state four-state-synth four-state-final
four-state:
	tests/four_state/run.sh --build $(BUILD_DIR)/four_state

four-state-synth: $(SYNTH_RESULTS)/1_2_yosys.v
	tests/four_state/run.sh --netlist $< --build $(BUILD_DIR)/four_state_synth

four-state-final: $(STAGES)/6_final.v
	tests/four_state/run.sh --netlist $< --build $(BUILD_DIR)/four_state_final

# Continuous integration
.PHONY: ci

# The sign-off subset and the model tests run beside the flow, and each half of NUM_CORES goes to
# one side. Synthesis and the placer's rebuffering run on one thread, so the flow gains little from
# more. Both sides run to their end and CI fails when either fails. The flow prints as it runs,
# and the other side's log follows as one block, so that failure messages never interleave.
ci:
	@mkdir -p $(BUILD_DIR)/ci
	@flow_threads=$$(( ($(NUM_CORES) + 1) / 2 )); \
	check_jobs=$$(( $(NUM_CORES) - flow_threads > 0 ? $(NUM_CORES) - flow_threads : 1 )); \
	checks_log=$(BUILD_DIR)/ci/checks.log; \
	start=$$(date +%s); \
	echo "ci: sign-off subset and model tests at -j $$check_jobs, log in $$checks_log"; \
	echo "ci: flow through placement at $$flow_threads threads"; \
	{ \
	  status=0; \
	  signoff run signoff/demod_lane.toml --only lock,design,bench,coverage,mutants -j $$check_jobs || status=1; \
	  python3 tests/test_model.py || status=1; \
	  $(MAKE) --no-print-directory four-state || status=1; \
	  echo "checks: finished after $$(( $$(date +%s) - start )) s"; \
	  exit $$status; \
	} > $$checks_log 2>&1 & \
	checks=$$!; \
	flow_status=0; \
	if $(MAKE) --no-print-directory flow-ci NUM_CORES=$$flow_threads; then \
	  $(MAKE) --no-print-directory -k early check-floorplan check-slices NUM_CORES=$$flow_threads || flow_status=1; \
	else \
	  flow_status=1; \
	  echo "ci: placement failed, so early sign-off, check-floorplan and check-slices did not run"; \
	fi; \
	flow_seconds=$$(( $$(date +%s) - start )); \
	checks_status=0; \
	wait $$checks || checks_status=1; \
	echo "== sign-off subset, model tests and four-state simulation"; \
	cat $$checks_log; \
	echo "ci: flow and its checks $$([ $$flow_status = 0 ] && echo passed || echo FAILED) after $$flow_seconds s"; \
	echo "ci: sign-off subset and tests $$([ $$checks_status = 0 ] && echo passed || echo FAILED), log in $$checks_log"; \
	echo "ci: $$(( $$(date +%s) - start )) s in all"; \
	exit $$(( flow_status | checks_status ))

# Hand-off views read back
# The sessions run on one thread each, VIEWS_JOBS of them side by side.
.PHONY: views-check views-check-broken
views-check: views
	@VIEWS_JOBS=$(VIEWS_JOBS) scripts/views_check/run.sh $(STAGES) --out $(BUILD_DIR)/views_check

# A view with one table point moved must fail the read-back
# It reuses the flat figures of the last views-check.
views-check-broken: views
	@VIEWS_JOBS=$(VIEWS_JOBS) scripts/views_check/break_view.sh $(STAGES) --out $(BUILD_DIR)/views_check
