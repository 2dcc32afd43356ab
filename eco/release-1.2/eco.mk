# release 1.2: CTRL.FORWARD_DISABLE made in the metal layers alone on release 1.1.1's final database
# The RTL and test changes are a patch, applied to a copy of the sources. The patched RTL is synthesized for
# equivalence only, and the layout is the change script run on release 1.1.1's final database.
ECO_PATCH := eco/wgu_1_2.patch
ECO_SOURCE := build/eco/src
ECO_BUILD := build/wgu_1_2
ECO_DESIGN := build/eco/design.json
ECO_SOURCE_FILES := design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.m model/model.mk))
ECO_LAYOUT_SCRIPTS := $(FLOW_COMMON) flow/eco_1_2.tcl
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_SPARES := $(ECO_BUILD)/spares_used.txt

.PHONY: eco-source eco-synth eco-layout eco-checks eco-checks-fail

$(ECO_BUILD)/source.sum: content-stamps
	$(call content_stamp,$(ECO_PATCH) $(ECO_SOURCE_FILES) scripts/eco_design.py,patch --version | head -n 1)

# The copy fails when the patch does not apply exactly.
$(ECO_DESIGN): $(ECO_BUILD)/source.sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model design.json $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --batch --forward --no-backup-if-mismatch < $(ECO_PATCH)
	python3 scripts/eco_design.py $(ECO_SOURCE) $@

eco-source: $(ECO_DESIGN)

eco-synth: $(ECO_DESIGN)
	$(MAKE) BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/1_synth.sdc

# the change on release 1.1.1's final layout
$(ECO_BUILD)/layout.sum: $(BUILD)/6_final.def content-stamps
	$(call content_stamp,$(BUILD)/6_final.def $(ECO_LAYOUT_SCRIPTS),$(PNR_TOOL) -version; klayout -v)

# A recursive make for the patched synthesis names the 1.2 folder as its build, where this rule has no place.
ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.gds $(ECO_SPARES) &: \
  $(BUILD)/6_final.odb $(ECO_BUILD)/layout.sum
	BUILD_DIR=$(BUILD) ECO_DIR=$(ECO_BUILD) $(PIN) $(PNR_RUN) flow/eco_1_2.tcl 2>&1 | tee $(ECO_BUILD)/eco_1_2.log
	@if grep -q '$(PNR_NDR_MESSAGE)' $(ECO_BUILD)/eco_1_2.log; then \
	  echo "eco-layout: metal inside the spacing of a clock net's non-default rule"; rm -f $(ECO_BUILD)/6_final.odb; exit 1; \
	fi
endif

eco-layout: $(ECO_BUILD)/6_final.gds

# own checks of the 1.2 layout, with the used spares counted as logic
ECO_CHECKS := eco-check-floorplan=floorplan_1_2 eco-clock-report=clock_schedule_1_2 eco-hold-account=hold_account_1_2 \
  eco-macro-hold=macro_hold_1_2 eco-schedule-neighbors=schedule_neighbors_1_2 eco-vt-share=vt_share_1_2 \
  eco-hold-margin=hold_margin_1_2 eco-xcheck=reset_xcheck_1_2 eco-scan-flush=scan_flush_1_2 \
  eco-scan-ports=scan_ports_1_2 eco-spare-check=spare_cells_1_2

.PHONY: $(foreach entry,$(ECO_CHECKS),$(firstword $(subst =, ,$(entry))))

eco-check-floorplan: $(ECO_BUILD)/6_final.def
	CHECK_DEF=$< SPARES_USED=$(ECO_SPARES) BUILD_DIR=$(ECO_BUILD) $(PIN) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(ECO_BUILD)/check_floorplan.log

eco-clock-report: $(ECO_BUILD)/6_final.odb
	CLOCK_DB=$< SPARES_USED=$(ECO_SPARES) BUILD_DIR=$(ECO_BUILD) $(PIN) $(PNR_RUN) scripts/clock_report.tcl 2>&1 \
	  | tee $(ECO_BUILD)/clock_report.log

eco-hold-account: $(ECO_BUILD)/6_final.odb
	HOLD_DB=$< SPARES_USED=$(ECO_SPARES) BUILD_DIR=$(ECO_BUILD) $(PIN) $(PNR_RUN) scripts/hold_account.tcl 2>&1 \
	  | tee $(ECO_BUILD)/hold_account.log

eco-macro-hold: $(ECO_BUILD)/6_final.odb
	HOLD_DB=$< BUILD_DIR=$(ECO_BUILD) $(PIN) $(PNR_RUN) scripts/macro_hold.tcl 2>&1 | tee $(ECO_BUILD)/macro_hold.log

eco-schedule-neighbors: $(ECO_BUILD)/6_final.odb
	status=0; \
	for mode in func shift; do \
	  NEIGHBOR_DB=$< NEIGHBOR_MODE=$$mode BUILD_DIR=$(ECO_BUILD) $(PIN) $(PNR_RUN) scripts/schedule_neighbors.tcl 2>&1 \
	    | tee $(ECO_BUILD)/schedule_neighbors_$$mode.log || status=1; \
	done; \
	exit $$status

eco-vt-share: $(ECO_BUILD)/6_final.odb
	VT_DB=$< BUILD_DIR=$(ECO_BUILD) $(PIN) $(PNR_RUN) scripts/vt_share.tcl 2>&1 | tee $(ECO_BUILD)/vt_share.log

eco-hold-margin:
	python3 scripts/hold_margin.py build/signoff/$(DESIGN)-1.2/report.json

eco-xcheck: $(ECO_DESIGN)
	$(MAKE) xcheck RTL_FILES="$(ECO_RTL_FILES)" XCHECK_DIR=$(ECO_BUILD)/xcheck

eco-scan-flush: $(ECO_BUILD)/6_final.v
	$(MAKE) scan-flush SCAN_NETLIST=$< SCAN_DIR=$(ECO_BUILD)/scan SPARES_USED=$(ECO_SPARES)

eco-scan-ports: $(ECO_BUILD)/6_final.odb
	SCAN_PORT_DB=$< BUILD_DIR=$(ECO_BUILD) $(PIN) $(PNR_RUN) scripts/scan_port_check.tcl 2>&1 | tee $(ECO_BUILD)/scan_ports.log

eco-spare-check: $(ECO_BUILD)/6_final.odb
	SPARE_DB=$< SPARES_USED=$(ECO_SPARES) BUILD_DIR=$(ECO_BUILD) $(PIN) $(PNR_RUN) scripts/spare_check.tcl 2>&1 \
	  | tee $(ECO_BUILD)/spare_check.log

eco-checks:
	@failed=""; \
	for entry in $(ECO_CHECKS); do \
	  $(MAKE) $${entry%%=*} || failed="$$failed $${entry#*=}"; \
	done; \
	echo "eco-checks: missed:$${failed:- none}"; \
	[ -z "$$failed" ]

# Each check that reads the list of used spares must fail on a copy of the list with one used spare left
# off, since that spare then counts as a spare although it is wired to logic. The spare left off is the
# list's first flop, which the scan flush counts too.
ECO_SPARES_SHORT := $(ECO_BUILD)/spares_used_short.txt
ECO_LIST_CHECKS := eco-check-floorplan eco-clock-report eco-hold-account eco-scan-flush eco-spare-check

eco-checks-fail: $(ECO_SPARES)
	awk '/_SDF[HL]x[0-9]+_[0-9]+ / && !dropped { dropped = 1; next } { print }' $(ECO_SPARES) > $(ECO_SPARES_SHORT)
	test $$(wc -l < $(ECO_SPARES_SHORT)) -eq $$(($$(wc -l < $(ECO_SPARES)) - 1))
	@passed=""; \
	for check in $(ECO_LIST_CHECKS); do \
	  if $(MAKE) $$check ECO_SPARES=$(ECO_SPARES_SHORT) > $(ECO_BUILD)/$$check-short.log 2>&1; then \
	    passed="$$passed $$check"; \
	  else \
	    echo "eco-checks-fail: $$check fails on the short list, as it must"; \
	  fi; \
	done; \
	if [ -n "$$passed" ]; then echo "eco-checks-fail: passed on the short list:$$passed"; exit 1; fi

# hand-off views of the 1.2 layout, by the same rules in its own folder
# The views' rules take the 1.2 layout as it stands and never the stages of release 1.1.1, whose names the
# folder shares.
ECO_VIEW_INPUTS := 6_final.odb 6_final.def 6_final.v 6_final.gds 5_1_eco.odb clock_report.log

.PHONY: eco-views eco-views-lef-equal

$(ECO_BUILD)/clock_report.log: $(ECO_BUILD)/6_final.odb
	$(MAKE) eco-clock-report || grep -q '^clock report: [0-9]* misses$$' $@

eco-views: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/clock_report.log
	$(MAKE) views BUILD=$(ECO_BUILD) $(foreach file,$(ECO_VIEW_INPUTS),-o $(ECO_BUILD)/$(file))
	$(MAKE) eco-views-lef-equal

# The pins of the 1.2 abstract must equal release 1.1.1's, line for line.
eco-views-lef-equal:
	awk '/^ *PIN /,/^ *END /' $(BUILD)/views/$(DESIGN).lef > $(ECO_BUILD)/views_pins_1_1_1.txt
	awk '/^ *PIN /,/^ *END /' $(ECO_BUILD)/views/$(DESIGN).lef > $(ECO_BUILD)/views_pins_1_2.txt
	test -s $(ECO_BUILD)/views_pins_1_2.txt
	cmp $(ECO_BUILD)/views_pins_1_1_1.txt $(ECO_BUILD)/views_pins_1_2.txt \
	  || { echo "eco-views: the pins of the 1.2 abstract differ from release 1.1.1's"; exit 1; }
	@echo "eco-views: the pins of the 1.2 abstract equal release 1.1.1's ($$(grep -c ' PIN ' $(ECO_BUILD)/views_pins_1_2.txt) pins)"

# the spares that the change used, and each changed net's routed length by layer
.PHONY: eco-report
eco-report: $(ECO_BUILD)/6_final.odb
	ECO_DIR=$(ECO_BUILD) $(PIN) $(PNR_RUN) scripts/eco_report.tcl 2>&1 | tee $(ECO_BUILD)/eco_report.log

# the protocol models of the patched copy, with the counterexamples of earlier rules
.PHONY: eco-model
eco-model: $(ECO_DESIGN)
	$(MAKE) -f $(ECO_SOURCE)/model/model.mk model model-counterexamples MODEL_BUILD=$(ECO_BUILD)/model
