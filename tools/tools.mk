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

# Synthesize: netlist, stages folder, reports folder
define synthesize
TOP=$(TOP) MACROS="$(MACROS)" PARAMETERS="$(PARAMETERS)" RTL_FILES="$(RTL_FILES)" SDC=$(FLOW_SDC) \
	$(SYNTH) tools/synth.tcl $(1) $(2) $(3)
endef

# Run one layout stage script with four threads
define layout
BLOCK=$(BLOCK) BUILD=$(BUILD_DIR) NETLIST=$(BUILD_DIR)/synth.v $(PNR) -threads 4 -exit $(1)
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

empty :=
space := $(empty) $(empty)
comma := ,
