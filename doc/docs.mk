.PHONY: docs docs-names docs-schedule docs-hold floorplan-image schedule-neighbors

# no schedule offset next to a port register or return flop, in either mode
schedule-neighbors: $(BUILD)/6_final.odb
	status=0; \
	for mode in func shift; do \
	  NEIGHBOR_DB=$< NEIGHBOR_MODE=$$mode $(PIN) $(PNR_RUN) scripts/schedule_neighbors.tcl 2>&1 \
	    | tee $(BUILD)/schedule_neighbors_$$mode.log || status=1; \
	done; \
	exit $$status

# generated documents
docs: docs-schedule docs-hold floorplan-image

# The documents name the run and the commit of the layout that they are made from, which make cannot see,
# so they are written again at every call.
docs-names:
	@test -n "$(RUN)" -a -n "$(COMMIT)" || \
	  { echo "docs: name the layout, as in make docs RUN=views-handoff COMMIT=9bbdc31" >&2; exit 1; }

# A report that lists its misses goes into the documents as it is. One that ends without its summary fails
# the target. The clock report's own rule is in flow/views.mk.
$(BUILD)/macro_hold.log: $(BUILD)/6_final.odb scripts/macro_hold.tcl $(FLOW_COMMON)
	HOLD_DB=$< $(PIN) $(PNR_RUN) scripts/macro_hold.tcl 2>&1 | tee $@ || grep -q '^macro hold: [0-9]* misses$$' $@

$(BUILD)/hold_account.log: $(BUILD)/6_final.odb scripts/hold_account.tcl $(FLOW_COMMON)
	HOLD_DB=$< $(PIN) $(PNR_RUN) scripts/hold_account.tcl 2>&1 | tee $@ || \
	  grep -q '^hold account: hold buffers take .* over the budget$$' $@

$(BUILD)/schedule_neighbors_%.log: $(BUILD)/6_final.odb constraints/wgu_%.sdc scripts/schedule_neighbors.tcl \
  $(FLOW_COMMON)
	NEIGHBOR_DB=$< NEIGHBOR_MODE=$* $(PIN) $(PNR_RUN) scripts/schedule_neighbors.tcl 2>&1 | tee $@ || \
	  grep -q '^schedule neighbors: [0-9]* misses$$' $@

docs-schedule: docs-names $(BUILD)/clock_report.log $(BUILD)/macro_hold.log
	python3 scripts/schedule_doc.py --run '$(RUN)' --commit '$(COMMIT)' --settings flow/settings.tcl \
	  --clock-report $(BUILD)/clock_report.log --macro-hold $(BUILD)/macro_hold.log --output doc/schedule.rst

docs-hold: docs-names $(BUILD)/hold_account.log $(BUILD)/clock_report.log $(BUILD)/schedule_neighbors_func.log \
  $(BUILD)/schedule_neighbors_shift.log
	python3 scripts/hold_account_doc.py --run '$(RUN)' --commit '$(COMMIT)' \
	  --hold-account $(BUILD)/hold_account.log --clock-report $(BUILD)/clock_report.log \
	  --neighbors $(BUILD)/schedule_neighbors_func.log $(BUILD)/schedule_neighbors_shift.log \
	  --output doc/hold_account.rst

# floorplan picture for the README
# The layout viewer sets colours and highlights only with its window open, which the offscreen platform
# allows without a display. An error in the script stops the viewer with exit 1.
floorplan-image: $(BUILD)/$(DESIGN)_floorplan.png

$(BUILD)/$(DESIGN)_floorplan.png: $(BUILD)/6_final.def scripts/floorplan_image.tcl flow/settings.tcl
	@rm -f $@
	FLOORPLAN_DEF=$< FLOORPLAN_IMAGE=$@ QT_QPA_PLATFORM=offscreen $(PIN) $(OPENROAD) -gui -no_settings \
	  scripts/floorplan_image.tcl
	$(MAGICK) $@ -colors 16 $@
	$(MAGICK) identify -format '$@: %w x %h pixels, %k colours, %b\n' $@
