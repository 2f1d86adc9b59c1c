# Badlands-CTR build

BLOCK ?= ctr
TOP := ctr_top
# Override the RTL's lane count with LANES=N; without it the RTL's own holds
LANES ?=
PARAMETERS := $(if $(LANES),LANES $(LANES))
PARAMETER_FLAGS := $(if $(LANES),LANES=$(LANES))
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := constraints/ctr_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
BUILD_DIR ?= build/$(BLOCK)
SIGNOFF_CONFIG ?= signoff/$(BLOCK).toml

include tools/tools.mk

LIB_SCRIPTS := flow/lib/common.tcl flow/lib/reports.tcl
BLOCK_SETUP := flow/$(BLOCK)/setup.tcl

.PHONY: picture fill-picture all synth floorplan pdn place cts route finish eco gds ci-place check-place equiv early long-cases long-tests clean FORCE
all: place

# Hash each stage's inputs by content
# A stage reruns only when the hash of its inputs changes, so touching a file
# without changing it, or rebuilding an earlier stage to the same result, costs
# nothing.
define hash_inputs
@mkdir -p $(@D); new=$@.$$$$; \
	{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of $(@F:.hash=) changed"; fi
endef

# Synthesis
$(BUILD_DIR)/synth.hash: $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILES) FORCE
	$(call hash_inputs,$(TOP) $(PARAMETERS))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.hash
	@mkdir -p $(BUILD_DIR)/reports
	$(call synthesize,$@.tmp,$(BUILD_DIR)/stages,$(BUILD_DIR)/reports) > $(BUILD_DIR)/synth.log 2>&1 || (tail -20 $(BUILD_DIR)/synth.log; exit 1)
	mv $@.tmp $@
	@grep -E "^(cells|registers|area|worst slack)" $(BUILD_DIR)/synth.log

synth: $(BUILD_DIR)/synth.v

# Layout stages
$(BUILD_DIR)/floorplan.hash: $(BUILD_DIR)/synth.v flow/lib/floorplan.tcl flow/lib/scan_swap.tcl flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/pins.tsv $(BLOCK_SETUP) $(LIB_SCRIPTS) $(SDC_FILES) FORCE
	$(call hash_inputs,floorplan)

$(BUILD_DIR)/pdn.hash: $(BUILD_DIR)/floorplan.odb flow/lib/pdn.tcl $(BLOCK_SETUP) $(LIB_SCRIPTS) FORCE
	$(call hash_inputs,pdn)

$(BUILD_DIR)/place.hash: $(BUILD_DIR)/pdn.odb flow/lib/place.tcl flow/lib/scan_stitch.tcl $(BLOCK_SETUP) $(LIB_SCRIPTS) $(SDC_FILES) FORCE
	$(call hash_inputs,place)

CLOCK_SCRIPTS := flow/lib/clock_arrivals.tcl $(wildcard flow/$(BLOCK)/clock_balance.tcl)
$(BUILD_DIR)/cts.hash: $(BUILD_DIR)/place.odb flow/lib/cts.tcl flow/$(BLOCK)/clock.tcl $(CLOCK_SCRIPTS) $(BLOCK_SETUP) $(LIB_SCRIPTS) $(SDC_FILES) FORCE
	$(call hash_inputs,cts)

$(BUILD_DIR)/route.hash: $(BUILD_DIR)/cts.odb flow/lib/route.tcl $(CLOCK_SCRIPTS) $(BLOCK_SETUP) $(LIB_SCRIPTS) $(SDC_FILES) FORCE
	$(call hash_inputs,route)

$(BUILD_DIR)/finish.hash: $(BUILD_DIR)/route.odb flow/lib/finish.tcl $(BLOCK_SETUP) $(LIB_SCRIPTS) $(SDC_FILES) FORCE
	$(call hash_inputs,finish)

$(BUILD_DIR)/eco.hash: $(BUILD_DIR)/finish.odb flow/lib/eco.tcl flow/$(BLOCK)/eco.tcl $(BLOCK_SETUP) $(LIB_SCRIPTS) $(SDC_FILES) FORCE
	$(call hash_inputs,eco)

$(BUILD_DIR)/%.odb: $(BUILD_DIR)/%.hash
	$(call layout,flow/lib/$*.tcl) > $(BUILD_DIR)/$*.log 2>&1 || (tail -20 $(BUILD_DIR)/$*.log; exit 1)
	@grep -E "^(floorplan|scan|report|stage):" $(BUILD_DIR)/$*.log || true

floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/place.odb
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
finish: $(BUILD_DIR)/finish.odb
eco: $(BUILD_DIR)/eco.odb

# Stream the final DEF to GDS
# The LEF views are the ones the layout was made with; the cells and SRAMs
# are drawn from the kit's own layouts, and the layer map is the kit's.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STREAM_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lef/$(macro).lef)
STREAM_GDS := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/gds/$(macro).gds)
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

$(BUILD_DIR)/unfilled.gds: $(BUILD_DIR)/finish.odb scripts/stream_gds.py
	python3 scripts/stream_gds.py --def $(BUILD_DIR)/final.def --map $(LAYER_MAP) --output $@ \
		$(foreach lef,$(STREAM_LEFS),--lef $(lef)) $(foreach gds,$(STREAM_GDS),--gds $(gds))

# Fill the block below TopMetal2
# The kit's filler draws TopMetal1, and the script itself fills Activ and
# Metal1 to Metal5 by the kit's fill rules. The unfilled GDS stays beside the
# filled one for density comparisons.
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/unfilled.gds scripts/fill_gds.py
	python3 scripts/fill_gds.py --input $< --output $@ --work $(BUILD_DIR)/fill --def $(BUILD_DIR)/final.def --map $(LAYER_MAP) \
		$(foreach lef,$(STREAM_LEFS),--lef $(lef)) $(foreach macro,$(MACROS),--macro $(macro)) > $(BUILD_DIR)/fill.log 2>&1 || (tail -20 $(BUILD_DIR)/fill.log; exit 1)
	@grep "^fill:" $(BUILD_DIR)/fill.log

gds: $(BUILD_DIR)/final.gds

# Density check of one GDS by the kit's density deck
# The sign-off DRC leaves the density rules out, because the block alone
# cannot meet TopMetal2's global minimum. The rules that only the chip can
# meet stand with their reasons in flow/$(BLOCK)/density_chip_rules.tsv, and
# every other rule must be met. The check reads the GDS and builds nothing.
DENSITY_GDS ?= $(BUILD_DIR)/final.gds
DENSITY_THREADS := 6
.PHONY: density density-compare
density:
	python3 scripts/density.py check --top $(TOP) --gds $(DENSITY_GDS) --chip-rules flow/$(BLOCK)/density_chip_rules.tsv \
		--threads $(DENSITY_THREADS) --work build/density/$(basename $(notdir $(DENSITY_GDS)))

# Density before and after fill, side by side, with no verdict
density-compare:
	python3 scripts/density.py compare --top $(TOP) --gds unfilled=$(BUILD_DIR)/unfilled.gds --gds filled=$(BUILD_DIR)/final.gds \
		--threads $(DENSITY_THREADS) --work build/density_compare

# Flow through placement, held to its gates
$(BUILD_DIR)/place.checked: $(BUILD_DIR)/place.odb flow/lib/checks.tcl scripts/check_floorplan.py flow/$(BLOCK)/pins.tsv $(SDC_FILES)
	for mode in func shift; do \
		CHECK_MODE=$$mode $(call layout,flow/lib/checks.tcl) > $(BUILD_DIR)/checks_$$mode.log 2>&1; status=$$?; \
		grep -E "^check" $(BUILD_DIR)/checks_$$mode.log; \
		if [ $$status -ne 0 ]; then tail -5 $(BUILD_DIR)/checks_$$mode.log; exit 1; fi; \
	done
	@echo "check: endpoints unconstrained in every mode:"
	@comm -12 $(BUILD_DIR)/reports/unconstrained_func.txt $(BUILD_DIR)/reports/unconstrained_shift.txt | tee $(BUILD_DIR)/reports/unconstrained.txt
	@test ! -s $(BUILD_DIR)/reports/unconstrained.txt
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/place.def --setup $(BLOCK_SETUP) --floorplan flow/$(BLOCK)/floorplan.tcl \
		--pins flow/$(BLOCK)/pins.tsv
	touch $@

check-place: $(BUILD_DIR)/place.checked
ci-place: check-place equiv

# Equivalence of the placed netlist with the RTL
$(BUILD_DIR)/place_equiv.v: $(BUILD_DIR)/place.odb flow/lib/netlist.tcl
	$(call layout,flow/lib/netlist.tcl) > $(BUILD_DIR)/netlist.log 2>&1 || (tail -20 $(BUILD_DIR)/netlist.log; exit 1)

equiv: $(BUILD_DIR)/place_equiv.v
	$(call equivalence,$<,$(BUILD_DIR)/stages,$(BUILD_DIR)/equiv)

# Early sign-off on the placed layout
early: $(BUILD_DIR)/place.odb
	cp $(BUILD_DIR)/place.def $(BUILD_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/placed.def

# Long testbench cases
# They hold up to 2^21 samples each, so they are written to the build folder
# instead of being committed under tests/cases. LONG_CASES="NAME ..." writes
# and runs only those, in a folder of their own.
LONG_CASES ?=
LONG_DIR := build/cases$(if $(LONG_CASES),_chosen)
long-cases:
	$(if $(LONG_CASES),rm -rf $(LONG_DIR))
	python3 model/gen_cases.py --long --output $(LONG_DIR) $(LONG_CASES)

# Run the long cases in the testbench, outside sign-off
# The instant check reads the timing loop's strobes by hierarchical name, so
# it is compiled for these RTL runs only and never with a netlist.
LONG_BENCH_FILES := tb/ctr_instant_check.sv
long-tests: long-cases
	$(call long_bench_cases,$(LONG_DIR),build/long_tests,$(LONG_BENCH_FILES))

clean:
	rm -rf $(BUILD_DIR)

# Scan shift through every chain of the stitched netlist
# It reads what the flow has written and builds nothing.
SCAN_NETLIST ?= $(BUILD_DIR)/final.v
.PHONY: scan-check xcheck
scan-check:
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --stitch-log $(BUILD_DIR)/place.log --work build/scan_check

# Four-state simulation of the bench cases from reset
xcheck:
	python3 scripts/xcheck.py --work build/xcheck

# Continuous integration
# The model's self-checks, the bench, its mutants and coverage through the sign-off
# command, the flow through placement with its gates and the equivalence
# check, and the early sign-off run on the placed layout.
.PHONY: ci model-test bench-ci
model-test:
	python3 -m pytest -q model

bench-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci -j 8

ci: model-test bench-ci ci-place early

# Hand-off views
# They are written from the routed database (VIEW_STAGE=eco takes the ECO
# stage's instead), each timing model in a session of its own with one corner
# loaded, and are checked against the RTL, the interface description and the
# flat timing before the target is done.
VIEW_STAGE ?= finish
VIEW_CORNERS := slow fast typ
VIEW_MODES := func shift
VIEWS_DIR := $(BUILD_DIR)/views
VIEWS_WORK := $(BUILD_DIR)/views_work
VIEW_SCRIPTS := flow/lib/views.tcl flow/lib/view_constraints.tcl flow/lib/view_model.tcl \
	flow/lib/port_figures.tcl flow/$(BLOCK)/views.tcl
VIEW_CHECKS := flow/lib/check_model.tcl flow/lib/check_netlist.tcl scripts/check_views.py
VIEW_ENV := VIEWS=$(VIEWS_DIR) VIEW_WORK=$(VIEWS_WORK) VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNERS="$(VIEW_CORNERS)"
.PHONY: views

# Copy the constraints without their port drivers, for the timing models
$(VIEWS_WORK)/sdc.done: $(SDC_FILES)
	rm -rf $(VIEWS_WORK)/sdc && mkdir -p $(VIEWS_WORK)/sdc
	@for file in $(SDC_FILES); do grep -v '^[[:space:]]*set_driving_cell' $$file > $(VIEWS_WORK)/sdc/$$(basename $$file); done
	@removed=$$(cat $(SDC_FILES) | grep -c '^[[:space:]]*set_driving_cell'); \
		if [ $$removed -eq 0 ]; then echo "views: FAIL no driving-cell line in the constraints"; exit 1; fi; \
		echo "views: constraints copied, driving-cell lines left out: $$removed"
	touch $@

# Write the views, one session for the layout views, one for each mode's
# constraints and one for each corner's timing model
$(VIEWS_WORK)/written: $(BUILD_DIR)/$(VIEW_STAGE).odb $(VIEWS_WORK)/sdc.done $(VIEW_SCRIPTS) $(LIB_SCRIPTS) $(BLOCK_SETUP) $(SDC_FILES)
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	$(VIEW_ENV) $(call layout,flow/lib/views.tcl) > $(VIEWS_WORK)/views.log 2>&1 || (tail -20 $(VIEWS_WORK)/views.log; exit 1)
	@grep "^views:" $(VIEWS_WORK)/views.log
	@for mode in $(VIEW_MODES); do \
		VIEW_MODE=$$mode $(VIEW_ENV) $(call layout,flow/lib/view_constraints.tcl) > $(VIEWS_WORK)/constraints_$$mode.log 2>&1 \
			|| { tail -20 $(VIEWS_WORK)/constraints_$$mode.log; exit 1; }; \
		grep "^views:" $(VIEWS_WORK)/constraints_$$mode.log; \
	done
	@for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner $(VIEW_ENV) $(call layout,flow/lib/view_model.tcl) > $(VIEWS_WORK)/model_$$corner.log 2>&1 \
			|| { tail -20 $(VIEWS_WORK)/model_$$corner.log; exit 1; }; \
		grep "^views:" $(VIEWS_WORK)/model_$$corner.log; \
	done
	touch $@

# Check the views
# Each model is read back in the timer and must give every port's figures
# of the flat netlist at its corner. The netlist and the slow parasitics are
# timed with each mode's written constraints and with its source constraints,
# which must give the same slack.
$(VIEWS_WORK)/checked: $(VIEWS_WORK)/written $(VIEW_CHECKS) $(BLOCK_SETUP) rtl/$(TOP).sv doc/interface.rst
	@for corner in $(VIEW_CORNERS); do \
		TOP=$(TOP) BLOCK=$(BLOCK) VIEW_CORNER=$$corner VIEW_LIBRARY=$$(ls $(VIEWS_DIR)/$(TOP)_$${corner}_*.lib) $(VIEW_ENV) \
			sta -no_splash -exit flow/lib/check_model.tcl > $(VIEWS_WORK)/check_model_$$corner.log 2>&1 \
			|| { tail -20 $(VIEWS_WORK)/check_model_$$corner.log; exit 1; }; \
		grep "^views:" $(VIEWS_WORK)/check_model_$$corner.log; \
	done
	@for mode in $(VIEW_MODES); do \
		for constraints in $(VIEWS_DIR)/$(TOP)_$$mode.sdc constraints/$(BLOCK)_$$mode.sdc; do \
			TOP=$(TOP) VIEW_MODE=$$mode VIEW_SDC=$$constraints LIBERTY="$(SLOW_LIBS)" VIEW_SPEF=$$(ls $(VIEWS_DIR)/$(TOP)_slow_*.spef) $(VIEW_ENV) \
				sta -no_splash -exit flow/lib/check_netlist.tcl > $(VIEWS_WORK)/check_$$(basename $$constraints .sdc).log 2>&1 \
				|| { tail -20 $(VIEWS_WORK)/check_$$(basename $$constraints .sdc).log; exit 1; }; \
			grep "^views:" $(VIEWS_WORK)/check_$$(basename $$constraints .sdc).log; \
		done; \
	done
	python3 scripts/check_views.py --top $(TOP) --rtl rtl/$(TOP).sv --interface doc/interface.rst \
		--def $(BUILD_DIR)/$(VIEW_STAGE).def --setup $(BLOCK_SETUP) --settings flow/$(BLOCK)/views.tcl --views $(VIEWS_DIR) --work $(VIEWS_WORK) \
		--corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --sources $(foreach mode,$(VIEW_MODES),constraints/$(BLOCK)_$(mode).sdc)
	touch $@

views: $(VIEWS_WORK)/checked

# Estimate of the fill's effect on timing
# The extraction does not see the GDS fill, so the capacitance of the fill
# that each net's wires face, lie under and lie over is added to the hand-off
# parasitics of each corner and the netlist is timed again. The windows pick
# the paths whose nets go on the list for the fill to keep apart from, a
# third of the sign-off margins of +0.97 ns setup and +0.088 ns hold. The
# check fails where setup or hold with the fill falls below its least slack.
.PHONY: fill-timing
FAST_LIBS := $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(MACROS),$(KIT_SRAM_LIB)/$(macro)_fast_1p32V_m55C.lib)
TYP_LIBS := $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(MACROS),$(KIT_SRAM_LIB)/$(macro)_typ_1p20V_25C.lib)
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_GDS ?= $(BUILD_DIR)/final.gds
FILL_SETUP_WINDOW ?= 0.32
FILL_HOLD_WINDOW ?= 0.03
FILL_LEAST_SETUP ?= 0
FILL_LEAST_HOLD ?= 0
fill-timing: $(BUILD_DIR)/final.gds $(VIEWS_WORK)/written
	python3 scripts/fill_timing.py --rules $(RCX_RULES) --gds $(FILL_GDS) --def $(BUILD_DIR)/final.def \
		$(foreach lef,$(STREAM_LEFS),--lef $(lef)) --map $(LAYER_MAP) \
		--views $(VIEWS_DIR) --top $(TOP) $(foreach mode,$(VIEW_MODES),--sdc constraints/$(BLOCK)_$(mode).sdc) \
		--port-sdc $(VIEWS_WORK)/sdc/$(BLOCK)_func.sdc $(foreach macro,$(MACROS),--macro $(macro)) \
		--corner slow=$(subst $(space),$(comma),$(SLOW_LIBS)) --corner typ=$(subst $(space),$(comma),$(TYP_LIBS)) \
		--corner fast=$(subst $(space),$(comma),$(FAST_LIBS)) \
		--setup-window $(FILL_SETUP_WINDOW) --hold-window $(FILL_HOLD_WINDOW) \
		--least-setup $(FILL_LEAST_SETUP) --least-hold $(FILL_LEAST_HOLD) --threads 4 --work build/fill_timing

# Clock arrivals at each corner
# Nominal rise arrivals by sink class, buffers by level and the shift-mode
# gap between the trees, from the written netlist and each corner's
# parasitics, one corner a session (flow/lib/clock_arrivals.tcl).
CLOCK_DIR := $(BUILD_DIR)/clock
.PHONY: clock-arrivals
clock-arrivals: $(VIEWS_WORK)/written
	@mkdir -p $(CLOCK_DIR)
	@for corner in slow typ fast; do \
		case $$corner in slow) libs="$(SLOW_LIBS)";; typ) libs="$(TYP_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
		CORNER=$$corner LIBERTY="$$libs" NETLIST=$(VIEWS_DIR)/$(TOP).v SPEF=$$(ls $(VIEWS_DIR)/$(TOP)_$${corner}_*.spef) \
			TOP=$(TOP) OUTPUT=$(CLOCK_DIR)/arrivals_$$corner.txt \
			$(PNR) -threads 4 -exit scripts/clock_arrivals.tcl > $(CLOCK_DIR)/arrivals_$$corner.log 2>&1 \
			|| { tail -5 $(CLOCK_DIR)/arrivals_$$corner.log; exit 1; }; \
		grep -E "^(arrival .* clk (flops|sram)|gap)" $(CLOCK_DIR)/arrivals_$$corner.txt; \
	done

# Clock cells by part, and hold repair cells by master and class
# Either reads the routed database, or another layout given as
# CLOCK_LAYOUT=FILE (.odb or .def).
CLOCK_LAYOUT ?= $(BUILD_DIR)/finish.odb
.PHONY: clock-parts hold-cells
clock-parts:
	@mkdir -p $(CLOCK_DIR)
	LAYOUT=$(CLOCK_LAYOUT) OUTPUT=$(CLOCK_DIR)/clock_parts.tsv $(PNR) -threads 4 -exit scripts/clock_parts.tcl \
		> $(CLOCK_DIR)/clock_parts.log 2>&1 || { tail -5 $(CLOCK_DIR)/clock_parts.log; exit 1; }
	@grep "^clock parts:" $(CLOCK_DIR)/clock_parts.log

hold-cells:
	@mkdir -p $(CLOCK_DIR)
	LAYOUT=$(CLOCK_LAYOUT) OUTPUT=$(CLOCK_DIR)/hold_cells.txt $(PNR) -threads 4 -exit scripts/hold_cells.tcl \
		> $(CLOCK_DIR)/hold_cells.log 2>&1 || { tail -5 $(CLOCK_DIR)/hold_cells.log; exit 1; }
	@cat $(CLOCK_DIR)/hold_cells.txt

# Clock tree targets
# Mean insertion and spread at the slow corner, the shift-mode gap, hold
# cells and buffer pairs of the routed block.
.PHONY: clock-check
clock-check: clock-arrivals
	$(MAKE) hold-cells CLOCK_LAYOUT=$(BUILD_DIR)/finish.odb
	python3 scripts/clock_check.py --arrivals $(CLOCK_DIR)/arrivals_slow.txt --hold-cells $(CLOCK_DIR)/hold_cells.txt

# Layout picture for the README
# It is committed, so it is drawn only when asked for.
picture: $(BUILD_DIR)/finish.odb
	PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE_PNG=$(CURDIR)/doc/images/layout.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl

# Clock trunk picture for the floorplan guide
# The trunk's wires, buffers, first-level gates and synchronizers' legs over
# the floorplan. It is committed, so it is drawn only when asked for. The
# viewer draws highlights only as a window, hence -gui.
.PHONY: clock-picture clock-plan
clock-picture: $(BUILD_DIR)/finish.odb
	PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE_PNG=$(CURDIR)/doc/images/clock_tree.png QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit scripts/clock_picture.tcl

# Trunk derivation of the floorplan guide's "Clock trees" section
clock-plan: $(BUILD_DIR)/finish.odb
	python3 scripts/clock_plan.py --netlist $(BUILD_DIR)/final.v --def $(BUILD_DIR)/final.def

# Placement picture by unit
# Registers, clock gates and SRAMs keep their unit's name and take its
# colour, and the numbered gates of synthesis are grey. UNIT_MARK="REGEX"
# draws the matching instances black.
UNIT_MARK ?=
.PHONY: unit-picture
unit-picture: $(BUILD_DIR)/place.odb
	python3 scripts/unit_picture.py --def $(BUILD_DIR)/place.def $(foreach lef,$(STREAM_LEFS),--lef $(lef)) \
		$(if $(UNIT_MARK),--mark '$(UNIT_MARK)') --output $(BUILD_DIR)/reports/place_units.png

# Close-up of the Metal2 wires and fill for the fill record
# It is committed, so it is drawn only when asked for.
fill-picture: $(BUILD_DIR)/final.gds
	python3 scripts/fill_picture.py --gds $< --window 900,420,1020,500 --output $(CURDIR)/doc/images/fill_metal2.png

# Power of the three activity states at the typical corner
POWER_DIR := build/power
.PHONY: power-states
power-states:
	python3 scripts/power_states.py --source $(BUILD_DIR) --work $(POWER_DIR)

# Hand-off set
# One folder with the GDS, the views, the power report and the register map,
# and a manifest that names the commit and the run record of the sign-off
# (SIGNOFF_RECORD="record title").
SIGNOFF_RECORD ?= Release run 2.0
HANDOFF_DIR := build/handoff
.PHONY: handoff
handoff: $(BUILD_DIR)/final.gds views power-states
	python3 scripts/handoff.py --top $(TOP) --views $(VIEWS_DIR) --gds $(BUILD_DIR)/final.gds \
		--power $(POWER_DIR)/power_report.rst --registers doc/registers.rst \
		--record "$(SIGNOFF_RECORD)" --output $(HANDOFF_DIR)

# Pin table of a routed release
# The floorplan places every pin from flow/$(BLOCK)/pins.tsv, which holds
# release 1.2's places. It is committed, so it is written only when asked
# for, from the DEF of a release build (PIN_SOURCE_DEF=FILE).
PIN_SOURCE_DEF ?=
PIN_SOURCE ?= $(PIN_SOURCE_DEF)
.PHONY: pin-table
pin-table:
	@test -n "$(PIN_SOURCE_DEF)" || { echo "pin-table: name the release's routed DEF as PIN_SOURCE_DEF"; exit 1; }
	python3 scripts/pin_table.py --def $(PIN_SOURCE_DEF) --source "$(PIN_SOURCE)" --output flow/$(BLOCK)/pins.tsv

# Whole sign-off from a clean checkout
# Builds the block from synthesis to the filled GDS and its checked views,
# runs the sign-off command, then the project's own checks on the same
# layout: scan shift, four-state, power states, long runs, density and the
# fill's effect on timing. A failing step does not stop the later ones, and
# the target fails if any of them failed.
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) finish gds views || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j 10 || status=1; \
	for check in scan-check xcheck clock-check power-states long-tests density fill-timing; do \
		$(MAKE) $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Release run on the build of a clean checkout
# It judges the release bars, and nothing may stand on the pending list. Its
# report goes to a folder of its own, beside the whole run's.
.PHONY: release
release:
	signoff run $(SIGNOFF_CONFIG) --release --out build/signoff/release -j 10
