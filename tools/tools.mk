SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
SIM_TOOL = poppy
EQUIV_TOOL = eqcheck

BUILD ?= build/wgu
THREADS ?= 4
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# command lines
SYNTH = $(SYNTH_TOOL) --run-record $(BUILD)/synth/run.json tools/synth.tcl
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -exit -threads $(THREADS)
SIM = $(SIM_TOOL) sim
EQUIV = tools/eqcheck/run.sh

# a stamp file is rewritten only when the sums of its inputs change, so that
# make redoes a stage for new content and never for a new date
define content_stamp
	@mkdir -p $(@D)
	@{ $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth equivalence early content-stamps

# synthesis
SYNTH_INPUTS = $(RTL_FILES) constraints/wgu_func.sdc tools/synth.tcl

$(BUILD)/synth.sum: content-stamps
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_TOOL) --version; echo "core period $(CORE_PERIOD) ps")

$(BUILD)/1_synth.v: $(BUILD)/synth.sum
	@mkdir -p $(BUILD)/synth
	SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT=$(BUILD)/synth \
	SYNTH_NETLIST=$@ SYNTH_SDC=constraints/wgu_func.sdc RTL_FILES="$(RTL_FILES)" \
	$(SYNTH) > $(BUILD)/synth/synth.log 2>&1 || { tail -n 20 $(BUILD)/synth/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]' $(BUILD)/synth/synth.log || true
	@awk '$$NF ~ /_ASAP7_75t_(L|R|SL)$$/ { split($$NF, name, "_"); count[name[4]] += $$1; total += $$1 } \
	  END { printf "flavours: LVT %d, RVT %d, SLVT %d of %d cells (SLVT %.1f%%)\n", \
	  count["L"], count["R"], count["SL"], total, 100 * count["SL"] / total }' \
	  $(BUILD)/synth/cells.txt | tee $(BUILD)/synth/flavours.txt

# the flow's copy of the functional constraints names the grade that the layout closes against
$(BUILD)/1_synth.sdc: $(BUILD)/synth.sum
	@mkdir -p $(@D)
	{ echo 'set ::env(CORE_PERIOD) $(CORE_PERIOD)'; cat constraints/wgu_func.sdc; } > $@

synth: $(BUILD)/1_synth.v $(BUILD)/1_synth.sdc

# equivalence, on the synthesized netlist unless another is named, against the RTL unless another is named
EQ_NETLIST ?= $(BUILD)/1_synth.v
EQ_DIR ?= $(BUILD)/equivalence
EQ_REF_FILES ?= $(RTL_FILES)

$(EQ_DIR)/inputs.sum: content-stamps
	$(call content_stamp,$(EQ_NETLIST) $(EQ_REF_FILES) tools/eqcheck/run.sh tools/eqcheck/job.yaml,$(EQUIV_TOOL) --version)

$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sum $(BUILD)/1_synth.v
	@rm -f $@
	THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(EQUIV) $(EQ_NETLIST) $(BUILD)/synth/hints $(EQ_DIR) $(EQ_REF_FILES)
	@touch $@

equivalence: $(EQ_DIR)/pass

# constraints against the limits, before routing
EARLY_INPUT ?= $(BUILD)/1_synth.v

EARLY_CONFIG ?= signoff/wgu_1100.toml

early: $(EARLY_INPUT) $(BUILD)/1_synth.sdc
	signoff run $(EARLY_CONFIG) --early $(EARLY_INPUT)

# four-state reset check: no control output unknown once each reset has acted
XCHECK_FILES = $(RTL_FILES) tb/models/fakeregfile_64x64.sv \
	$(PLATFORM_DIR)/verilog/fakeram_256x128.v \
	$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
	$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	tb/wgu_xcheck_tb.sv

.PHONY: xcheck

XCHECK_DIR ?= $(BUILD)/xcheck

xcheck:
	@mkdir -p $(XCHECK_DIR)
	$(SIM) --top wgu_xcheck_tb -nospecify --seed 1 --threads 2 $(XCHECK_FILES) > $(XCHECK_DIR)/xcheck.log 2>&1 \
	  || { tail -n 20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	@grep -h 'XCHECK' $(XCHECK_DIR)/xcheck.log
	@grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# scan shift through every chain of a netlist, in the shift mode
# The kit's cell models exist for RVT only, so the simulation copy maps every flavour to it.
SCAN_NETLIST ?= $(BUILD)/6_final.v
SCAN_CELLS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_, \
	AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)

.PHONY: scan-flush

# Spare flops (spare_*) are left out of the chains, so the count of flops that shift leaves them out too. A
# change that uses spares lists them (SPARES_USED), and its used spare flops are on the chains and count.
SCAN_DIR ?= $(BUILD)/scan
SPARES_USED ?=
SCAN_SPARE_FLOPS = $(if $(SPARES_USED),grep -cE '^spare_[^ ]*_SDF[HL]x[0-9]+_[0-9]+ ' $(SPARES_USED),echo 0)

scan-flush: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(SCAN_NETLIST) > $(SCAN_DIR)/netlist.v
	logic=$$(grep -E '^\s*SDF[HL]x[0-9]+_ASAP7' $(SCAN_DIR)/netlist.v | grep -cvE '\sspare_'); \
	used=$$($(SCAN_SPARE_FLOPS)); \
	$(SIM) --top wgu_scan_tb -nospecify --threads 4 +flops=$$((logic + used)) \
	  $(SCAN_DIR)/netlist.v $(SCAN_CELLS) $(PLATFORM_DIR)/verilog/fakeram_256x128.v \
	  tb/models/fakeregfile_64x64.sv tb/wgu_scan_tb.sv > $(SCAN_DIR)/scan.log 2>&1 \
	  || { grep -h 'SCAN' $(SCAN_DIR)/scan.log; exit 1; }
	@grep -h 'SCAN' $(SCAN_DIR)/scan.log
	@grep -q '^SCAN PASS' $(SCAN_DIR)/scan.log
