CTS_SCRIPTS := $(FLOW_COMMON) flow/cts.tcl tools/hooks/cts.tcl
ROUTE_SCRIPTS := $(FLOW_COMMON) flow/route.tcl flow/route_checks.tcl tools/hooks/route.tcl
ECO_SCRIPTS := $(FLOW_COMMON) flow/eco.tcl flow/route_checks.tcl tools/hooks/eco.tcl
FINISH_SCRIPTS := $(FLOW_COMMON) flow/finish.tcl

.PHONY: cts route eco finish clock-report hold-account macro-hold vt-share

$(BUILD)/cts.sum: content-stamps
	$(call content_stamp,$(CTS_SCRIPTS) $(BUILD)/1_synth.sdc,$(PNR_TOOL) -version)

$(BUILD)/route.sum: content-stamps
	$(call content_stamp,$(ROUTE_SCRIPTS) $(BUILD)/1_synth.sdc,$(PNR_TOOL) -version)

$(BUILD)/eco.sum: content-stamps
	$(call content_stamp,$(ECO_SCRIPTS) $(BUILD)/1_synth.sdc,$(PNR_TOOL) -version)

$(BUILD)/finish.sum: content-stamps
	$(call content_stamp,$(FINISH_SCRIPTS),$(PNR_TOOL) -version; klayout -v)

# clock trees, macro clock schedule and repair
cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.odb $(BUILD)/4_cts.def $(BUILD)/4_cts.sdc &: $(BUILD)/3_place.odb $(BUILD)/cts.sum
	$(PIN) $(PNR_RUN) flow/cts.tcl 2>&1 | tee $(BUILD)/4_cts.log

# global and detailed routing
route: $(BUILD)/5_route.odb

$(BUILD)/5_route.odb $(BUILD)/5_route.def $(BUILD)/5_route.spef &: $(BUILD)/4_cts.odb $(BUILD)/route.sum
	$(PIN) $(PNR_RUN) flow/route.tcl 2>&1 | tee $(BUILD)/5_route.log

# macro clock buffers trimmed and hold repaired on the routed database
eco: $(BUILD)/5_1_eco.odb

$(BUILD)/5_1_eco.odb $(BUILD)/5_1_eco.def $(BUILD)/5_1_eco.spef &: $(BUILD)/5_route.odb $(BUILD)/5_route.spef $(BUILD)/eco.sum
	$(PIN) $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(BUILD)/5_1_eco.log

# fill, final checks, netlist and GDS
finish: $(BUILD)/6_final.gds

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.gds &: $(BUILD)/5_1_eco.odb $(BUILD)/finish.sum
	$(PIN) $(PNR_RUN) flow/finish.tcl 2>&1 | tee $(BUILD)/6_final.log

# targets measured on the layout
clock-report: $(BUILD)/5_1_eco.odb
	CLOCK_DB=$< $(PIN) $(PNR_RUN) scripts/clock_report.tcl 2>&1 | tee $(BUILD)/clock_report.log

hold-account: $(BUILD)/6_final.odb
	HOLD_DB=$< $(PIN) $(PNR_RUN) scripts/hold_account.tcl 2>&1 | tee $(BUILD)/hold_account.log

macro-hold: $(BUILD)/6_final.odb
	HOLD_DB=$< $(PIN) $(PNR_RUN) scripts/macro_hold.tcl 2>&1 | tee $(BUILD)/macro_hold.log

vt-share: $(BUILD)/6_final.odb
	VT_DB=$< $(PIN) $(PNR_RUN) scripts/vt_share.tcl 2>&1 | tee $(BUILD)/vt_share.log

# scan port buffers beside their pins on the final database
.PHONY: scan-ports
scan-ports: $(BUILD)/6_final.odb
	SCAN_PORT_DB=$< $(PIN) $(PNR_RUN) scripts/scan_port_check.tcl 2>&1 | tee $(BUILD)/scan_ports.log

# spare cells by cluster and their reach on the final database
.PHONY: spare-check spare-check-fail
spare-check: $(BUILD)/6_final.odb
	SPARE_DB=$< $(PIN) $(PNR_RUN) scripts/spare_check.tcl 2>&1 | tee $(BUILD)/spare_check.log

# The same check on a copy that lacks the conflict decision's cluster, which must fail.
spare-check-fail: $(BUILD)/6_final.odb
	SPARE_DB=$< SPARE_DROP=spare_conflict_0_* $(PIN) $(PNR_RUN) scripts/spare_drop.tcl
	if SPARE_DB=$(BUILD)/spare_drop.odb $(PIN) $(PNR_RUN) scripts/spare_check.tcl 2>&1 | tee $(BUILD)/spare_check_fail.log; then \
	  echo "spare-check-fail: the check passed on a copy without spare_conflict_0" >&2; exit 1; \
	fi
	grep -q '^spare check: no cluster in u_conflict$$' $(BUILD)/spare_check_fail.log

# the specification's worked change, measured on the final database
.PHONY: spare-example spare-power
spare-example: $(BUILD)/6_final.odb
	SPARE_DB=$< $(PIN) $(PNR_RUN) scripts/spare_example.tcl 2>&1 | tee $(BUILD)/spare_example.log

# the spares' share of the sign-off power, from the power check's per-instance table
SIGNOFF_POWER_TABLE ?= build/signoff/$(DESIGN)/power/instances.tsv
spare-power:
	python3 scripts/spare_power.py $(SIGNOFF_POWER_TABLE) 2>&1 | tee $(BUILD)/spare_power.log
