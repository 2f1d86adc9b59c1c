# Tool commands and their options

SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIM := poppy

# Cells from the flow platform, as sign-off reads them, and SRAMs from the kit
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SLOW_LIBS := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(KIT_SRAM_LIB)/$(macro)_slow_1p08V_125C.lib)

# Threads of synthesis and of each layout stage
# A pinned count keeps runs repeatable and leaves room for other jobs.
THREADS ?= 4

# Synthesize: netlist, stages folder, reports folder
define synthesize
TOP=$(TOP) MACROS="$(MACROS)" PARAMETERS="$(PARAMETERS)" RTL_FILES="$(RTL_FILES)" SDC=$(FLOW_SDC) THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl $(1) $(2) $(3)
endef

# Run one layout stage script
define layout
BLOCK=$(BLOCK) BUILD=$(BUILD_DIR) NETLIST=$(BUILD_DIR)/synth.v $(PNR) -threads $(THREADS) -exit $(1)
endef

# Prove a netlist equal to the RTL: netlist, synthesis stages, work folder
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down. Scan shifts are
# held off, and the scan outputs, which the RTL ties low, are compared in
# neither design.
define equivalence
rm -rf $(3) && mkdir -p $(3)/in
$(SYNTH) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	$(foreach parameter,$(PARAMETER_FLAGS),-G $(parameter)) --remove-port scan_out \
	--threads 4 --findings $(3)/in/findings.txt -o $(3)/in/ref.v $(RTL_FILES)
cp $(1) $(3)/in/net.v
cp -r $(2) $(3)/in/stages
printf '%s\n' \
	"input_paths:" \
	"  - ['in/ref.v', 'in/ref.v.boxes']" \
	"  - ['in/net.v', 'in/ref.v.boxes']" \
	"verilog_design1_top: '$(TOP)'" \
	"verilog_design2_top: '$(TOP)'" \
	"liberty_files: [$(subst $(space),$(comma) ,$(SLOW_LIBS))]" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: ['clk', 'ring_clk']" \
	"control_rule: off" \
	"constants: {scan_en: 0}" \
	"reset: {rst_n: 0, ring_rst_n: 0}" \
	"reset_cycles: 4" \
	"hints: ['in/stages']" \
	"budget_wall_s: 1800" \
	"threads: 4" \
	"report_json: report.json" \
	"log_file: equiv.log" > $(3)/job.yaml
cd "$$(realpath $(3))" && $(EQUIV) --config job.yaml
endef

# Run every long_* case of a folder in the testbench: case folder, work folder
# and the bench files that these runs alone compile
# The simulator keeps the compiled bench in its cache, so only the first case
# compiles it. Each case prints one PASS or FAIL line with its time, and the
# call fails if any case fails or none is found.
BENCH_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v) \
	$(wildcard tb/cells/*.v)
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

define long_bench_cases
@mkdir -p $(2)
@printf '%s\n' -DFUNCTIONAL $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES) $(3) > $(2)/files.f
@names=$$(cd $(1) 2>/dev/null && ls -d long_* 2>/dev/null); \
	if [ -z "$$names" ]; then echo "FAIL  no long cases in $(1)"; exit 1; fi; \
	failed=0; \
	for name in $$names; do \
		start=$$(date +%s%N); \
		tools/simulate.sh ctr_tb $(2)/files.f --cache $(2)/cache +case=$$name +case_dir=$(1) \
			+period_ns=8.333 > $(2)/$$name.log 2>&1; \
		status=$$?; \
		tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
		seconds=$$((tenths / 10)).$$((tenths % 10)); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(2)/$$name.log | tail -1); \
		if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
			echo "PASS  $$name  $$seconds s"; \
		else \
			echo "FAIL  $$name  $$seconds s  (see $(2)/$$name.log)"; \
			grep -m 3 -E '^ERROR|[Ee]rror' $(2)/$$name.log; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "long tests: $$failed failed"; exit 1; fi; \
	echo "long tests: all passed"
endef

empty :=
space := $(empty) $(empty)
comma := ,
