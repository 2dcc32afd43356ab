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

# gate-level runs of the extra benches
# Every run of each [[extra_bench]] runs on each netlist at each core period, from the starts that the sign-off's
# gate-level check uses: three random starts and all ones, which also fill memories and the bench's variables and
# reseed $urandom. EXTRA_NETLISTS takes name=file pairs, and the name rtl alone runs the RTL for comparison.
EXTRA_SIM_DIR ?= build/extra_gatesim
EXTRA_CONFIG ?= signoff/wgu.common.toml
EXTRA_NETLISTS ?= synth=$(BUILD)/1_synth.v final=$(BUILD)/6_final.v
EXTRA_PERIODS ?= 0.909 1.0
EXTRA_STARTS ?= seed1 seed2 seed3 ones
EXTRA_JOBS ?= 8
EXTRA_RUN_SECONDS ?= 300
EXTRA_NAMES = $(foreach netlist,$(EXTRA_NETLISTS),$(firstword $(subst =, ,$(netlist))))

.PHONY: extra-gatesim extra-gatesim-runs

extra-gatesim:
	@mkdir -p $(EXTRA_SIM_DIR)
	rm -f $(EXTRA_SIM_DIR)/results.json
	$(MAKE) --no-print-directory $(GATE_MODEL_FILES)
	python3 scripts/extra_benches.py make $(EXTRA_CONFIG) > $(EXTRA_SIM_DIR)/runs.mk
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j $(EXTRA_JOBS) extra-gatesim-runs EXTRA_RUN_LIST=$(EXTRA_SIM_DIR)/runs.mk \
	  EXTRA_MODELS="$(GATE_MODEL_FILES)" || status=$$?; \
	python3 scripts/extra_benches.py summary $(EXTRA_CONFIG) --dir $(EXTRA_SIM_DIR) --netlists "$(EXTRA_NAMES)" \
	  --periods "$(EXTRA_PERIODS)" --starts "$(EXTRA_STARTS)" --simulator-lines '^- ' || status=1; \
	echo "extra-gatesim: $$(( $$(date +%s) - start )) s with $(EXTRA_JOBS) jobs"; \
	exit $$status

ifneq ($(EXTRA_RUN_LIST),)
include $(EXTRA_RUN_LIST)

extra_start_args = $(if $(filter ones,$(1)),+verilator+rand+reset+1,$(if $(filter seed%,$(1)), \
  +verilator+rand+reset+2 +verilator+seed+$(patsubst seed%,%,$(1)),$(error extra-gatesim: start $(1) is unknown)))
extra_sources = $(if $(filter rtl,$(1)),$(RTL_FILES),$(filter %_pkg.sv,$(RTL_FILES)) $(word 2,$(subst =, ,$(1))))

# one build for each netlist and bench, redone when the content of the netlist, a bench file or a model changes
define extra_build
$(EXTRA_SIM_DIR)/$(1)/$(3)/inputs.sum: content-stamps $(EXTRA_MODELS)
	@if [ "$(1)" != rtl ] && [ ! -f "$(word 2,$(subst =, ,$(2)))" ]; then \
	  echo "extra-gatesim: netlist $(1) ($(word 2,$(subst =, ,$(2)))) is missing"; exit 1; fi
	$$(call content_stamp,$(call extra_sources,$(2)) $(EXTRA_MODELS) $(EXTRA_BENCH_FILES.$(3)),$(SIM_TOOL) --version)

$(EXTRA_SIM_DIR)/$(1)/$(3)/obj/bench: $(EXTRA_SIM_DIR)/$(1)/$(3)/inputs.sum
	rm -rf $$(@D)
	$(SIM_TOOL) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j 1 --Mdir $$(@D) --top-module $(3) -o bench \
	  $(call extra_sources,$(2)) $(EXTRA_MODELS) $(EXTRA_BENCH_FILES.$(3)) > $(EXTRA_SIM_DIR)/$(1)/$(3)/build.log 2>&1 \
	  || { tail -n 20 $(EXTRA_SIM_DIR)/$(1)/$(3)/build.log; exit 1; }
endef

# one run: the log, and the simulator's exit status (124 after EXTRA_RUN_SECONDS) written last
define extra_run
$(EXTRA_SIM_DIR)/$(1)/$(2)/$(3)ns/$(4)/$(5).rc: $(EXTRA_SIM_DIR)/$(1)/$(2)/obj/bench
	@mkdir -p $$(@D)
	@status=0; timeout $(EXTRA_RUN_SECONDS) $$< +verilator+seed+1 $(EXTRA_RUN_ARGS.$(2).$(5)) +period_ns=$(3) \
	  $(call extra_start_args,$(4)) > $$(basename $$@).log 2>&1 || status=$$$$?; echo $$$$status > $$@

extra-gatesim-runs: $(EXTRA_SIM_DIR)/$(1)/$(2)/$(3)ns/$(4)/$(5).rc
endef

$(foreach netlist,$(EXTRA_NETLISTS),$(foreach bench,$(EXTRA_BENCHES), \
  $(eval $(call extra_build,$(firstword $(subst =, ,$(netlist))),$(netlist),$(bench)))))
$(foreach netlist,$(EXTRA_NAMES),$(foreach bench,$(EXTRA_BENCHES),$(foreach period,$(EXTRA_PERIODS), \
  $(foreach start,$(EXTRA_STARTS),$(foreach run,$(EXTRA_BENCH_RUNS.$(bench)), \
  $(eval $(call extra_run,$(netlist),$(bench),$(period),$(start),$(run))))))))
endif
