# Clock tree, routing and hand-off views

# Check the sliced registers on a stage's database
# A stage whose registers left their sites loses its database, so make stops there.
define check_slices
	@DB_IN=$(2) $(OPENROAD) flow/scripts/check_slices.tcl > $(LOGS)/$(1)_slices.log 2>&1 \
	  || { grep '^slices: ' $(LOGS)/$(1)_slices.log | tail -n 25; rm -f $(2); echo "$(1) slice check failed"; exit 1; }
	@grep -E '^slices: [0-9]+ sliced' $(LOGS)/$(1)_slices.log
endef

# Make a stage's rules with run time and slice check: name, script, input database, other inputs,
# extra environment
define back_stage
$(STAGES)/$(1).sha: $(3) $(2) $(COMMON) $(4) FORCE
	$$(stamp)

$(STAGES)/$(1).odb: $(STAGES)/$(1).sha flow/scripts/check_slices.tcl $(SLICE_PATTERNS)
	@mkdir -p $(LOGS) && date +%s > $(LOGS)/$(1).start
	$$(call run_stage,$(1),$(3),$$@,$(2),$(5))
	@echo "runtime: $(1) took $$$$(( $$$$(date +%s) - $$$$(cat $(LOGS)/$(1).start) )) s"
	$$(call check_slices,$(1),$$@)
endef

# Stages
$(eval $(call back_stage,4_1_cts,flow/scripts/cts.tcl,$(STAGES)/3_3_detail_place.odb,$(SDC_FILES)))
$(eval $(call back_stage,4_2_repair,flow/scripts/repair.tcl,$(STAGES)/4_1_cts.odb,$(SDC_FILES)))
$(eval $(call back_stage,4_3_scan_enable,flow/scripts/scan_enable_hold.tcl,$(STAGES)/4_2_repair.odb,$(SDC_FILES)))
$(eval $(call back_stage,5_1_global_route,flow/scripts/global_route.tcl,$(STAGES)/4_3_scan_enable.odb,$(SDC_FILES)))
$(eval $(call back_stage,5_2_fill,flow/scripts/fill.tcl,$(STAGES)/5_1_global_route.odb))
$(eval $(call back_stage,5_3_detail_route,flow/scripts/detail_route.tcl,$(STAGES)/5_2_fill.odb))
$(eval $(call back_stage,5_4_eco,flow/scripts/eco.tcl,$(STAGES)/5_3_detail_route.odb,$(SDC_FILES)))
$(eval $(call back_stage,5_5_trim,flow/scripts/trim.tcl,$(STAGES)/5_4_eco.odb,$(SDC_FILES)))
$(eval $(call back_stage,5_6_setup_swap,flow/scripts/setup_swap.tcl,$(STAGES)/5_5_trim.odb,$(SDC_FILES)))
$(eval $(call back_stage,5_7_port_skew,flow/scripts/port_skew.tcl,$(STAGES)/5_6_setup_swap.odb,$(SDC_FILES)))
$(eval $(call back_stage,6_final,flow/scripts/final.tcl,$(STAGES)/5_7_port_skew.odb,$(SDC_FILES),MODE=func SDC=$(FUNC_SDC)))

# Final files written beside the database
FINAL := $(STAGES)/6_final
$(FINAL).def $(FINAL).v $(FINAL).lef $(FINAL).spef $(FINAL).sdc: $(FINAL).odb

# Shift timing on the final layout
$(REPORTS)/6_final_shift.rpt: $(FINAL).odb $(FINAL).spef flow/scripts/final.tcl $(SDC_FILES)
	$(call run_stage,6_final_shift,$(FINAL).odb,,flow/scripts/final.tcl,MODE=shift SDC=$(SHIFT_SDC))

# Stream the GDS
# The layer technology lists its LEFs relative to the DEF's folder, so it is written there;
# streamed from elsewhere, the GDS would lose its vias with only a warning. The register files
# have no layout, so the merge is allowed to leave them empty.
KIT_VARS := $(dir $(SYNTH_VARS))vars.sh
$(FINAL).gds: $(FINAL).odb $(KIT_VARS)
	@echo "== 6_gds"
	@set +u && source $(KIT_VARS) && set -u && \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(STAGES)/klayout.lyt --lef-files $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS --reference-dir $(STAGES) && \
	  klayout -zz -rd design_name=demod_lane -rd in_def=$(FINAL).def -rd in_files="$$GDS_FILES" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(STAGES)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_gds.log 2>&1 \
	  || { tail -n 20 $(LOGS)/6_gds.log; echo "6_gds failed, log in $(LOGS)/6_gds.log"; exit 1; }
	@grep -E '^\[(ERROR|WARNING)\]' $(LOGS)/6_gds.log || true
	@echo "gds: $@, $$(stat -c %s $@) bytes"

# Liberty views, one session per corner and mode
# The drivers session of a corner derives the index points from the kit's buffers. Each table
# session then times the lane at every point with its mode's constraints, as sign-off reads them,
# and writes the timing model that gives the view its ports. The view is
# written from both in OpenSTA, which also reads it back. Every session runs on one thread, and the
# views target runs VIEWS_JOBS of them side by side.
VIEWS_JOBS ?= 3
VIEW_OPENROAD := openroad -no_init -no_splash -exit -threads 1
VIEW_STA := sta -no_init -no_splash -exit -threads 1
VIEW_CORNERS := ss tt ff
FUNC_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(STAGES)/demod_lane_$(corner).lib)
SHIFT_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(STAGES)/demod_lane_shift_$(corner).lib)

# Run one view session: name, script, extra environment
define view_session
	@mkdir -p $(LOGS) $(REPORTS) && date +%s > $(LOGS)/$(1).start
	@echo "== $(1)"
	@$(3) DB_IN=$(FINAL).odb $(2) > $(LOGS)/$(1).log 2>&1 \
	  || { tail -n 40 $(LOGS)/$(1).log; echo "$(1) failed, log in $(LOGS)/$(1).log"; exit 1; }
	@grep -E '^views: ' $(LOGS)/$(1).log || true
	@echo "runtime: $(1) took $$(( $$(date +%s) - $$(cat $(LOGS)/$(1).start) )) s"
endef

$(STAGES)/views.sha: $(FINAL).odb $(FINAL).sdc $(FINAL).spef $(FINAL).v flow/scripts/views.tcl \
  flow/scripts/views_liberty.tcl flow/backend.mk $(COMMON) $(SDC_FILES) FORCE
	$(stamp)

$(REPORTS)/6_views_%_drivers.tsv: $(STAGES)/views.sha
	$(call view_session,6_views_$*_drivers,$(VIEW_OPENROAD) flow/scripts/views.tcl,VIEW_CORNER=$* VIEW_MODE=drivers)

$(FUNC_VIEWS): $(STAGES)/demod_lane_%.lib: $(STAGES)/views.sha $(REPORTS)/6_views_%_drivers.tsv
	$(call view_session,6_views_func_$*,$(VIEW_OPENROAD) flow/scripts/views.tcl,VIEW_CORNER=$* VIEW_MODE=func VIEW_SDC=$(FUNC_SDC))
	$(call view_session,6_views_func_$*_liberty,$(VIEW_STA) flow/scripts/views_liberty.tcl,VIEW_CORNER=$* VIEW_MODE=func VIEW_OUT=$@)

$(SHIFT_VIEWS): $(STAGES)/demod_lane_shift_%.lib: $(STAGES)/views.sha $(REPORTS)/6_views_%_drivers.tsv
	$(call view_session,6_views_shift_$*,$(VIEW_OPENROAD) flow/scripts/views.tcl,VIEW_CORNER=$* VIEW_MODE=shift VIEW_SDC=$(SHIFT_SDC))
	$(call view_session,6_views_shift_$*_liberty,$(VIEW_STA) flow/scripts/views_liberty.tcl,VIEW_CORNER=$* VIEW_MODE=shift VIEW_OUT=$@)

.PHONY: view-libs
view-libs: $(FUNC_VIEWS) $(SHIFT_VIEWS)

# Picture of the routed lane
$(REPORTS)/6_final_layout.png: $(FINAL).odb flow/scripts/views_image.tcl
	$(call run_stage,6_layout,$<,,flow/scripts/views_image.tcl,QT_QPA_PLATFORM=offscreen IMAGE=$@)

# Clock skew and insertion at the port and crossing registers
.PHONY: clock-report
clock-report: $(FINAL).odb $(FINAL).spef
	@OPENROAD="$(OPENROAD)" scripts/clock_report/run.sh $(FINAL).odb

.PHONY: route eco final views
route: $(STAGES)/5_3_detail_route.odb
eco: $(STAGES)/5_4_eco.odb
final: $(FINAL).gds $(REPORTS)/6_final_shift.rpt $(REPORTS)/6_final_layout.png
# The final database is made by then, so the inner make takes it as it is.
views: $(FINAL).gds $(FINAL).lef $(FINAL).v $(FINAL).spef $(FINAL).sdc
	@date +%s > $(BUILD_DIR)/views.start
	@$(MAKE) --no-print-directory -j $(VIEWS_JOBS) -o $(FINAL).odb view-libs
	@echo "runtime: views took $$(( $$(date +%s) - $$(cat $(BUILD_DIR)/views.start) )) s at $(VIEWS_JOBS) sessions"
