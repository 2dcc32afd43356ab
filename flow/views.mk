VIEWS := $(BUILD)/views
FINAL_DB := $(BUILD)/6_final.odb

.PHONY: views views-lef views-spef
.PRECIOUS: $(BUILD)/view_spef_%.sum

views: views-lef views-spef

# A tool run stops the target on a failed check, a crash or any error in its log.
define view_run
	$(PIN) $(PNR_RUN) $(1) 2>&1 | tee $(2)
	@! grep -E '^(\[ERROR|Error)' $(2)
endef

# abstract
views-lef: $(VIEWS)/$(DESIGN).lef

$(BUILD)/view_lef.sum: $(FINAL_DB) content-stamps
	$(call content_stamp,$(FINAL_DB) $(FLOW_COMMON) flow/view_lef.tcl,$(PNR_TOOL) -version)

$(VIEWS)/$(DESIGN).lef: $(BUILD)/view_lef.sum
	$(call view_run,flow/view_lef.tcl,$(BUILD)/view_lef.log)

# parasitics by corner
views-spef: $(VIEWS)/$(DESIGN)_ss.spef $(VIEWS)/$(DESIGN)_ff.spef

$(BUILD)/view_spef_%.sum: $(FINAL_DB) content-stamps
	$(call content_stamp,$(FINAL_DB) $(FLOW_COMMON) flow/view_spef.tcl $(PLATFORM_DIR)/rcx_patterns.rules,$(PNR_TOOL) -version)

$(VIEWS)/$(DESIGN)_%.spef: $(BUILD)/view_spef_%.sum
	VIEW_CORNER=$* $(call view_run,flow/view_spef.tcl,$(BUILD)/view_spef_$*.log)
