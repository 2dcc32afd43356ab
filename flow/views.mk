VIEWS := $(BUILD)/views
CHIP := $(BUILD)/views_chip
FINAL_DB := $(BUILD)/6_final.odb
SIGNOFF_SDC := /opt/signoff/sdc.tcl
VIEW_MODES := func shift
VIEW_CORNERS := ss ff

# The timing models, hand-off constraints and chip sessions follow the clk_core period, so each grade has its
# own (grade_periods in flow/settings.tcl). The abstract, parasitics, netlist, schedule and GDS serve both.
VIEW_GRADES := 1100 1000
VIEW_SCENES := $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(addprefix $(grade)_$(mode)_,$(VIEW_CORNERS))))
grade_scenes = $(filter $(1)_%,$(VIEW_SCENES))

.PHONY: views views-lef views-spef views-liberty views-netlist views-sdc views-schedule views-gds views-check \
  views-check-shifted views-check-shifted-latency views-check-shifted-hold views-table $(addprefix views-,$(VIEW_GRADES)) \
  $(addprefix views-check-,$(VIEW_GRADES))
.PRECIOUS: $(BUILD)/view_spef_%.sum $(BUILD)/view_liberty_%.sum $(BUILD)/view_sdc_%.sum \
  $(BUILD)/view_sdc_check_%.sum $(BUILD)/view_schedule_%.sum $(BUILD)/view_chip_%.sum \
  $(VIEWS)/$(DESIGN)_%.sdc $(BUILD)/views_model_%.sdc

views: views-lef views-spef views-liberty views-netlist views-sdc views-schedule views-gds views-check

# A tool run stops the target on a failed check, a crash or any error in its log.
define view_run
	$(PIN) $(PNR_RUN) $(1) 2>&1 | tee $(2)
	@! grep -E '^(\[ERROR|Error)' $(2)
endef

# grade, mode and corner of a scene such as 1100_func_ss
scene_grade = $(word 1,$(subst _, ,$(1)))
scene_mode = $(word 2,$(subst _, ,$(1)))
scene_corner = $(word 3,$(subst _, ,$(1)))
scene_env = VIEW_GRADE=$(call scene_grade,$(1)) VIEW_MODE=$(call scene_mode,$(1)) VIEW_CORNER=$(call scene_corner,$(1))

# The large inputs are summed once. A corner's parasitics follow from their own stamp, which stands for
# them in the stamps of later views.
DB_STAMP := $(BUILD)/view_db.sum
spef_stamp = $(BUILD)/view_spef_$(call scene_corner,$(1)).sum

$(DB_STAMP): $(FINAL_DB) content-stamps
	$(call content_stamp,$(FINAL_DB),true)

.SECONDEXPANSION:

# abstract
views-lef: $(VIEWS)/$(DESIGN).lef

$(BUILD)/view_lef.sum: $(DB_STAMP) content-stamps
	$(call content_stamp,$(DB_STAMP) $(FLOW_COMMON) flow/view_lef.tcl,$(PNR_TOOL) -version)

$(VIEWS)/$(DESIGN).lef: $(BUILD)/view_lef.sum
	$(call view_run,flow/view_lef.tcl,$(BUILD)/view_lef.log)

# parasitics by corner
views-spef: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)

$(BUILD)/view_spef_%.sum: $(DB_STAMP) content-stamps
	$(call content_stamp,$(DB_STAMP) $(FLOW_COMMON) flow/view_spef.tcl $(PLATFORM_DIR)/rcx_patterns.rules,$(PNR_TOOL) -version)

$(VIEWS)/$(DESIGN)_%.spef: $(BUILD)/view_spef_%.sum
	VIEW_CORNER=$* $(call view_run,flow/view_spef.tcl,$(BUILD)/view_spef_$*.log)

# timing models by mode and corner, each in a session of its own
# The models are written from the constraints without their driving cell, which would otherwise be counted
# into every arc.
views-liberty: $(foreach scene,$(VIEW_SCENES),$(VIEWS)/$(DESIGN)_$(scene).lib)

$(BUILD)/views_model_%.sdc: constraints/wgu_%.sdc
	grep -q '^set_driving_cell' $<
	grep -v '^set_driving_cell' $< > $@

$(BUILD)/view_liberty_%.sum: $(DB_STAMP) $$(VIEWS)/$(DESIGN)_$$(call scene_corner,$$*).spef \
  $$(BUILD)/views_model_$$(call scene_mode,$$*).sdc content-stamps
	$(call content_stamp,$(DB_STAMP) $(call spef_stamp,$*) $(BUILD)/views_model_$(call scene_mode,$*).sdc $(SIGNOFF_SDC) \
	  $(FLOW_COMMON) flow/view_common.tcl flow/view_liberty.tcl,$(PNR_TOOL) -version; echo "grade $(call scene_grade,$*)")

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/view_liberty_%.sum
	$(call scene_env,$*) $(call view_run,flow/view_liberty.tcl,$(BUILD)/view_liberty_$*.log)

# routed netlist
views-netlist: $(VIEWS)/$(DESIGN).v

$(BUILD)/view_netlist.sum: $(BUILD)/6_final.v content-stamps
	$(call content_stamp,$(BUILD)/6_final.v,true)

$(VIEWS)/$(DESIGN).v: $(BUILD)/view_netlist.sum
	@mkdir -p $(@D)
	cp $(BUILD)/6_final.v $@

# hand-off constraints by mode and corner, with the budgets against far-end clocks
# Each session also records the port slacks of the committed constraints, and the check reads the hand-off
# constraints back on the netlist and holds them to that record. It writes the flat timing of the netlist,
# which the chip session is compared with.
views-sdc: $(foreach scene,$(VIEW_SCENES),$(VIEWS)/$(DESIGN)_$(scene).sdc $(CHIP)/$(scene)_flat.txt)

$(BUILD)/view_sdc_%.sum: $(DB_STAMP) $$(VIEWS)/$(DESIGN)_$$(call scene_corner,$$*).spef \
  constraints/wgu_$$(call scene_mode,$$*).sdc content-stamps
	$(call content_stamp,$(DB_STAMP) $(call spef_stamp,$*) constraints/wgu_$(call scene_mode,$*).sdc $(SIGNOFF_SDC) \
	  $(FLOW_COMMON) flow/view_common.tcl flow/view_sdc.tcl,$(PNR_TOOL) -version; echo "grade $(call scene_grade,$*)")

$(VIEWS)/$(DESIGN)_%.sdc: $(BUILD)/view_sdc_%.sum
	$(call scene_env,$*) $(call view_run,flow/view_sdc.tcl,$(BUILD)/view_sdc_$*.log)

$(BUILD)/view_sdc_check_%.sum: $(VIEWS)/$(DESIGN)_%.sdc $(VIEWS)/$(DESIGN).v \
  $$(VIEWS)/$(DESIGN)_$$(call scene_corner,$$*).spef content-stamps
	$(call content_stamp,$(VIEWS)/$(DESIGN)_$*.sdc $(BUILD)/view_sdc_$*.ports $(BUILD)/view_netlist.sum \
	  $(call spef_stamp,$*) $(FLOW_COMMON) flow/view_common.tcl flow/view_sdc_check.tcl,$(PNR_TOOL) -version)

$(CHIP)/%_flat.txt: $(BUILD)/view_sdc_check_%.sum
	$(call scene_env,$*) $(call view_run,flow/view_sdc_check.tcl,$(BUILD)/view_sdc_check_$*.log)

# skew schedule, measured on the views and held to the clock report
# The clock report is run again when the database after the ECO stage is newer than its log. Its own misses
# of targets are no fault here, but a run that ends without its summary is.
views-schedule: $(VIEWS)/$(DESIGN)_schedule.txt

$(BUILD)/clock_report.log: $(BUILD)/5_1_eco.odb
	$(MAKE) clock-report || grep -q '^clock report: [0-9]* misses$$' $@

$(BUILD)/view_schedule_%.sum: $(DB_STAMP) $(VIEWS)/$(DESIGN)_%.spef content-stamps
	$(call content_stamp,$(DB_STAMP) $(BUILD)/view_spef_$*.sum constraints/wgu_func.sdc $(FLOW_COMMON) \
	  flow/view_schedule.tcl,$(PNR_TOOL) -version)

$(BUILD)/view_schedule_%.txt: $(BUILD)/view_schedule_%.sum
	VIEW_CORNER=$* $(call view_run,flow/view_schedule.tcl,$(BUILD)/view_schedule_$*.log)

$(VIEWS)/$(DESIGN)_schedule.txt: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/view_schedule_$(corner).txt) \
  $(BUILD)/clock_report.log flow/settings.tcl flow/view_schedule_table.tcl
	tclsh flow/view_schedule_table.tcl 2>&1 | tee $(BUILD)/view_schedule.log

# layout
views-gds: $(VIEWS)/$(DESIGN).gds

$(BUILD)/view_gds.sum: $(BUILD)/6_final.gds $(BUILD)/6_final.def content-stamps
	$(call content_stamp,$(BUILD)/6_final.gds $(BUILD)/6_final.def flow/view_gds.py,klayout -v)

$(VIEWS)/$(DESIGN).gds: $(BUILD)/view_gds.sum
	@mkdir -p $(@D)
	klayout -b -r flow/view_gds.py -rd design=$(DESIGN) -rd gds=$(BUILD)/6_final.gds -rd def_file=$(BUILD)/6_final.def \
	  -rd allow_empty='fake.*' 2>&1 | tee $(BUILD)/view_gds.log
	cp $(BUILD)/6_final.gds $@

# chip session: a top of the block's abstract and model in the hand-off constraints, against flat timing
# of the netlist and its parasitics in the same constraints, for each grade
views-check: $(addprefix views-check-,$(VIEW_GRADES))

$(addprefix views-check-,$(VIEW_GRADES)): views-check-%: $(BUILD)/views_check_%.txt

$(addprefix views-,$(VIEW_GRADES)): views-%: views-lef views-spef views-netlist views-schedule views-gds \
  $$(foreach scene,$$(call grade_scenes,$$*),$$(VIEWS)/$$(DESIGN)_$$(scene).lib $$(VIEWS)/$$(DESIGN)_$$(scene).sdc) \
  $(BUILD)/views_check_%.txt

$(CHIP)/$(DESIGN)_top.v: $(VIEWS)/$(DESIGN).lef flow/view_top.tcl
	tclsh flow/view_top.tcl

$(BUILD)/view_chip_%.sum: $(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.sdc $(VIEWS)/$(DESIGN).lef \
  $(CHIP)/$(DESIGN)_top.v content-stamps
	$(call content_stamp,$(filter-out content-stamps,$^) $(FLOW_COMMON) flow/view_common.tcl flow/view_chip.tcl,$(PNR_TOOL) -version)

$(CHIP)/%_model.txt: $(BUILD)/view_chip_%.sum
	$(call scene_env,$*) $(call view_run,flow/view_chip.tcl,$(BUILD)/view_chip_$*.log)

$(BUILD)/views_check_%.txt: $$(foreach scene,$$(call grade_scenes,$$*),$$(CHIP)/$$(scene)_model.txt $$(CHIP)/$$(scene)_flat.txt) \
  $(BUILD)/clock_report.log flow/view_common.tcl flow/view_compare.tcl
	VIEW_GRADE=$* tclsh flow/view_compare.tcl > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# tables of the integration notes: chip sessions and far-end targets of each grade, then the models'
# minimum periods and clock tree arcs
views-table: $(foreach grade,$(VIEW_GRADES),$(BUILD)/views_check_$(grade).txt) \
  $(foreach scene,$(VIEW_SCENES),$(VIEWS)/$(DESIGN)_$(scene).lib)
	@for grade in $(VIEW_GRADES); do VIEW_FORMAT=rst VIEW_GRADE=$$grade tclsh flow/view_compare.tcl || exit 1; done
	@VIEW_GRADES="$(VIEW_GRADES)" tclsh flow/view_model_table.tcl

# The comparison is seen to fail on a model with one arc shifted: a setup arc beyond the input bound, the
# clock tree delay beyond the latency bound, and a hold arc by less than the input bound but beyond the
# hold optimism bound. Each target passes only when the comparison fails, and only with the miss named.
SHIFT_GRADE ?= 1100
SHIFT_SCENE ?= $(SHIFT_GRADE)_func_ss

# scene, pin, arc type, shift in ps, the miss that must be reported
define shifted_check
	SHIFT_MODEL=$(VIEWS)/$(DESIGN)_$(1).lib SHIFT_OUTPUT=$(CHIP)/shifted.lib SHIFT_PIN='$(2)' \
	  SHIFT_ARC=$(3) SHIFT_PS=$(4) tclsh flow/view_shift_arc.tcl
	$(call scene_env,$(1)) VIEW_MODEL=$(CHIP)/shifted.lib VIEW_RESULT=$(CHIP)/shifted_model.txt \
	  $(call view_run,flow/view_chip.tcl,$(BUILD)/view_chip_shifted.log)
	status=0; VIEW_GRADE=$(call scene_grade,$(1)) VIEW_REPLACED='$(1) $(CHIP)/shifted_model.txt' \
	  tclsh flow/view_compare.tcl > $(BUILD)/views_check_shifted.txt 2>&1 || status=$$?; \
	grep '^MISS\|^compare:' $(BUILD)/views_check_shifted.txt; \
	test $$status -eq 1 && grep -q '^MISS $(1) $(5)' $(BUILD)/views_check_shifted.txt && \
	  ! grep -v '^MISS $(1) $(5)' $(BUILD)/views_check_shifted.txt | grep -q '^MISS'
endef

views-check-shifted: $(BUILD)/views_check_$(SHIFT_GRADE).txt
	$(call shifted_check,$(SHIFT_SCENE),host_wr_valid,setup_rising,30,host_\* input setup:)

views-check-shifted-latency: $(BUILD)/views_check_$(SHIFT_GRADE).txt
	$(call shifted_check,$(SHIFT_SCENE),clk_core,max_clock_tree_path,5,clk_core latest)

views-check-shifted-hold: $(BUILD)/views_check_$(SHIFT_GRADE).txt
	$(call shifted_check,$(SHIFT_SCENE),host_wr_valid,hold_rising,-6,host_\* input hold optimism:)
