DESIGN := wgu
BUILD := build/$(DESIGN)
export BUILD_DIR := $(BUILD)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

ifneq ($(wildcard model/model.mk),)
include model/model.mk
endif

THREADS ?= 8

# The layout closes against the 1.1 GHz grade's core period, in ps. The 1.0 GHz grade reads the same layout.
CORE_PERIOD ?= 909
export CORE_PERIOD
PIN := taskset -c 0-$(shell echo $$(($(THREADS) - 1)))
OPENROAD ?= openroad -no_init -no_splash -threads $(THREADS) -exit
SIGNOFF ?= signoff
SIGNOFF_ARGS ?= -j $(THREADS)
MAGICK ?= magick

# The 1.1 GHz configuration reads design.json with the grade's clk_core period, so that its benches run at 0.909 ns.
GRADE_DESIGN := build/wgu_1100/design.json

.PHONY: grade-design
grade-design: $(GRADE_DESIGN)

$(GRADE_DESIGN): design.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py design.json 0.909 $@

FLOW_COMMON := flow/settings.tcl flow/setup.tcl
FLOORPLAN_SCRIPTS := $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pins_1.0.txt flow/pdn.tcl flow/scan.tcl
PLACE_SCRIPTS := $(FLOW_COMMON) flow/place.tcl flow/write_data.tcl flow/spares.tcl flow/scan.tcl

.PHONY: synth floorplan place cts route image layout-image check-floorplan report-paths ci-flow ci

# synthesis
synth: $(BUILD)/1_synth.v $(BUILD)/1_synth.sdc

# floorplan, power grid, pins and scan flops
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/floorplan.sum: $(BUILD)/1_synth.v $(BUILD)/1_synth.sdc content-stamps
	$(call content_stamp,$(BUILD)/1_synth.v $(BUILD)/1_synth.sdc $(FLOORPLAN_SCRIPTS),$(PNR_TOOL) -version)

$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def &: $(BUILD)/floorplan.sum
	$(PIN) $(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(BUILD)/2_floorplan.log

# placement, scan chains and placed timing
place: $(BUILD)/3_place.odb

$(BUILD)/place.sum: $(BUILD)/2_floorplan.odb content-stamps
	$(call content_stamp,$(BUILD)/floorplan.sum $(PLACE_SCRIPTS),$(PNR_TOOL) -version)

$(BUILD)/3_place.odb $(BUILD)/3_place.def $(BUILD)/3_place.sdc $(BUILD)/3_place.v &: $(BUILD)/place.sum
	$(PIN) $(PNR_RUN) flow/place.tcl 2>&1 | tee $(BUILD)/3_place.log

# later stages
ifneq ($(wildcard flow/stages.mk),)
include flow/stages.mk
else
cts route:
	@echo "$@: the stage is not written yet" >&2; exit 1
endif

# hand-off views from the final database
include flow/views.mk
include doc/docs.mk

# layout picture
image: $(BUILD)/$(DESIGN)_place.png

# Sixteen colours keep the picture small enough to commit.
$(BUILD)/$(DESIGN)_place.png: $(BUILD)/3_place.def scripts/layout_image.tcl
	LAYOUT_DEF=$< LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen $(PIN) $(OPENROAD) scripts/layout_image.tcl
	$(MAGICK) $@ -colors 16 $@

# picture of the final layout, as committed in doc/images
layout-image: $(BUILD)/$(DESIGN)_layout.png

$(BUILD)/$(DESIGN)_layout.png: $(BUILD)/6_final.def scripts/layout_image.tcl
	LAYOUT_DEF=$< LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen $(PIN) $(OPENROAD) scripts/layout_image.tcl
	$(MAGICK) $@ -colors 16 $@

# checks on the placed design
check-floorplan: $(BUILD)/3_place.def
	$(PIN) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log

report-paths: $(BUILD)/3_place.odb
	$(PIN) $(PNR_RUN) scripts/report_paths.tcl 2>&1 | tee $(BUILD)/report_paths.log

# the table of long clk_core paths on the placed database, in both modes
.PHONY: path-table
path-table: $(BUILD)/3_place.odb
	for mode in func shift; do \
	  PATHS_MODE=$$mode $(PIN) $(PNR_RUN) scripts/path_table.tcl 2>&1 | tee $(BUILD)/path_table_$$mode.log; \
	done

# IR feed points under the chip's M8 straps, from the final layout's M7 straps
.PHONY: feed-points
feed-points: signoff/$(DESIGN).feed_points.toml

signoff/$(DESIGN).feed_points.toml: $(BUILD)/6_final.def scripts/feed_points.py
	python3 scripts/feed_points.py $< $@

# the route stage's overflow count, on good and bad inputs
.PHONY: route-checks
route-checks:
	$(PIN) $(PNR_RUN) scripts/route_checks_test.tcl

# hold margin that the chip needs, from the sign-off figures at FF
.PHONY: hold-margin hold-margin-1000
hold-margin:
	python3 scripts/hold_margin.py build/signoff/$(DESIGN)_1100/report.json

hold-margin-1000:
	python3 scripts/hold_margin.py build/signoff/$(DESIGN)/report.json

# zero-delay cell and SRAM models for gate-level runs of the extra benches
GATE_MODELS := build/gate_models
GATE_MODEL_FILES := $(GATE_MODELS)/cells.sv $(GATE_MODELS)/fakeram_256x128.v
CELL_LIBERTY := $(wildcard $(foreach flavour,LVT RVT SLVT, \
  $(foreach family,AO INVBUF OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(flavour)_TT_nldm_*.lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_TT_nldm_*.lib))

.PHONY: gate-models
gate-models: $(GATE_MODEL_FILES)

$(GATE_MODELS)/cells.sv: scripts/cell_models.py $(CELL_LIBERTY)
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $@ $(CELL_LIBERTY)

# The kit's model ORs each write into the old word, so the copy writes the word alone.
FAKERAM_OR_WRITE := mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);

$(GATE_MODELS)/fakeram_256x128.v: $(PLATFORM_DIR)/verilog/fakeram_256x128.v
	@mkdir -p $(@D)
	grep -q '$(FAKERAM_OR_WRITE)' $<
	sed 's/$(FAKERAM_OR_WRITE)/mem[addr_in] <= (wd_in);/' $< > $@

# The gate-level runs of the extra benches must fail on a copy of the final netlist in which the hold bit of the read
# decision no longer follows CTRL.FORWARD_DISABLE, in a forward-off run that passes on the final netlist itself. The
# check on the final netlist may miss on runs of its own, because only its results are compared.
EXTRA_FAIL_DIR := build/extra_gatesim_fail

.PHONY: extra-gatesim-fail
extra-gatesim-fail:
	@mkdir -p $(EXTRA_FAIL_DIR)
	python3 scripts/forward_off_plant.py $(BUILD)/6_final.v $(EXTRA_FAIL_DIR)/6_final_planted.v
	$(MAKE) extra-gatesim || true
	@if $(MAKE) extra-gatesim EXTRA_NETLISTS=planted=$(EXTRA_FAIL_DIR)/6_final_planted.v EXTRA_SIM_DIR=$(EXTRA_FAIL_DIR); then \
	  echo "extra-gatesim-fail: every run passed on the planted netlist"; exit 1; fi
	python3 scripts/extra_benches.py compare $(EXTRA_FAIL_DIR)/results.json $(EXTRA_SIM_DIR)/results.json \
	  --bench wgu_forward_off_tb
	@echo "extra-gatesim-fail: the planted change is caught"

# full sign-off: every stage to GDS, then the sign-off command and the project's own checks
# Each own check has its key in signoff/pending. A miss under a listed key is a listed miss, any other is
# unlisted, and a listed key whose check passes must leave the list.
OWN_CHECKS := check-floorplan=floorplan clock-report=clock_schedule hold-account=hold_account \
  macro-hold=macro_hold schedule-neighbors=schedule_neighbors vt-share=vt_share hold-margin=hold_margin \
  xcheck=reset_xcheck scan-flush=scan_flush scan-ports=scan_ports spare-check=spare_cells \
  extra-gatesim=extra_gatesim

# Release 1.0's layout, rebuilt from its tag (commit 76d24be) in a folder of its own, is the start of the frozen check of ports,
# pin shapes and order and outline. Its stages are redone only when their inputs' content differs.
V10_SRC := build/v1.0/src
V10_COMMIT := 76d24be
V10_THREADS ?= $(THREADS)
V10_PIN ?= $(PIN)

.PHONY: v1.0-source v1.0-layout equivalence-1.0
v1.0-source:
	@if git rev-parse -q --verify 'v1.0^{commit}' >/dev/null && \
	  [ "$$(git rev-parse 'v1.0^{commit}')" != "$$(git rev-parse '$(V10_COMMIT)^{commit}')" ]; then \
	  echo "v1.0-layout: tag v1.0 is not commit $(V10_COMMIT)"; exit 1; \
	fi
	@if [ ! -f $(V10_SRC)/Makefile ]; then \
	  mkdir -p $(V10_SRC) && git archive $(V10_COMMIT) | tar -x -C $(V10_SRC); \
	fi

v1.0-layout: v1.0-source
	$(MAKE) -C $(V10_SRC) finish THREADS=$(V10_THREADS) PIN="$(V10_PIN)"

# The pin table of release 1.0, which the floorplan reproduces (a generated file, committed)
.PHONY: pin-table
pin-table: v1.0-layout
	python3 scripts/pin_table.py $(V10_SRC)/build/wgu/6_final.def flow/pins_1.0.txt

# The synthesized netlist against release 1.0's RTL: each clock gate must load its registers exactly where the
# multiplexers of release 1.0 did.
equivalence-1.0: v1.0-source
	$(MAKE) equivalence EQ_DIR=$(BUILD)/equivalence_v1.0 \
	  EQ_REF_FILES="$$(cd $(V10_SRC) && python3 -c 'import json; print(" ".join("$(V10_SRC)/" + f for f in json.load(open("design.json"))["files"]))')"

# One configuration's sign-off and its own checks: the configuration, a name for its log, and its checks.
define signoff_run
	@mkdir -p $(BUILD)/reports
	$(SIGNOFF) run $(1) $(SIGNOFF_ARGS) 2>&1 | tee $(BUILD)/reports/$(2).log || true
	verdict=$$(grep -oE '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(BUILD)/reports/$(2).log | tail -n 1); \
	listed=""; unlisted=""; stale=""; \
	for entry in $(3); do \
	  check=$${entry%%=*}; key=$${entry#*=}; \
	  if $(MAKE) $$check; then \
	    if grep -qE "^$$key[[:space:]]" signoff/pending; then stale="$$stale $$key"; fi; \
	  elif grep -qE "^$$key[[:space:]]" signoff/pending; then \
	    listed="$$listed $$key"; \
	  else \
	    unlisted="$$unlisted $$key"; \
	  fi; \
	done; \
	echo "$(2): the sign-off command ended with $${verdict:-no verdict}"; \
	echo "$(2): own checks missed, listed in signoff/pending:$${listed:- none}"; \
	echo "$(2): own checks missed, not listed:$${unlisted:- none}"; \
	echo "$(2): listed own keys whose check passed, to be removed:$${stale:- none}"; \
	if [ "$$verdict" = "SIGNOFF PASS" ] && [ -z "$$listed$$unlisted$$stale" ]; then \
	  echo "$(2): signed off, every own check passed"; \
	elif [ "$$verdict" != "SIGNOFF PASS" ] && [ "$$verdict" != "SIGNOFF OPEN" ] || [ -n "$$unlisted$$stale" ]; then \
	  echo "$(2): ends with misses that are not listed"; exit 1; \
	else \
	  echo "$(2): not signed off, every miss is listed in signoff/pending"; \
	fi
endef

# The layout is signed off at the 1.1 GHz grade with every own check, then at the 1.0 GHz grade, whose
# sign-off reads the same layout and whose own check is the hold margin that its report gives.
.PHONY: signoff signoff-1100 signoff-1000
signoff: signoff-1100 signoff-1000

signoff-1100: finish feed-points v1.0-layout $(GRADE_DESIGN)
	$(call signoff_run,signoff/$(DESIGN)_1100.toml,signoff_1100,$(OWN_CHECKS))

signoff-1000: finish feed-points v1.0-layout
	$(call signoff_run,signoff/$(DESIGN).toml,signoff,hold-margin-1000=hold_margin_1000)

# continuous integration: function checks, the flow through placement,
# equivalence of the placed netlist, constraints, floorplan and reset checks
ci-flow: place check-floorplan

ci: $(GRADE_DESIGN)
	$(SIGNOFF) run signoff/$(DESIGN)_1100.toml --only lock,design,bench,coverage,mutants
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench
	$(MAKE) xcheck
	$(MAKE) ci-flow
	$(MAKE) equivalence EQ_NETLIST=$(BUILD)/3_place.v EQ_DIR=$(BUILD)/equivalence_place
	$(MAKE) early EARLY_INPUT=$(BUILD)/3_place.def EARLY_CONFIG=signoff/$(DESIGN)_1100.toml
	$(MAKE) early EARLY_INPUT=$(BUILD)/3_place.def EARLY_CONFIG=signoff/$(DESIGN).toml
	$(MAKE) route-checks
	@echo "ci: 9 passed, 0 failed"
