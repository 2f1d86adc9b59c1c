# Release 1.2: layout edit on release 1.1's routed database
#
# make rebuilds release 1.1 from the frozen tree first, and its final DEF must
# match the released one byte for byte before any edit runs. The edit reads
# the netlist edit's change list (ECO_CHANGES) and writes build/ctr_eco.
ECO_BUILD := build/ctr_eco
ECO_CHANGES ?= $(ECO_DIR)/netlist_edit.json
ECO_BASE := build/$(BLOCK)
ECO_LAYOUT = ECO_BUILD=$(ECO_BUILD) $(call layout,$(1))
ECO_SCRIPTS := eco/common.tcl $(BLOCK_SETUP) $(LIB_SCRIPTS) $(SDC_FILES)

# The netlist edit writes its change list beside the edited netlist
$(ECO_DIR)/netlist_edit.json: $(ECO_DIR)/synth.v

.PHONY: eco-base eco-layout eco-place eco-route eco-gds eco-views eco-scope eco-scan-check eco-picture
eco-base:
	$(MAKE) BUILD_DIR=$(ECO_BASE) finish
	@sha256sum -c eco/base.sha256 || { echo "eco: $(ECO_BASE)/final.def is not release 1.1's"; exit 1; }

$(ECO_BUILD)/change_list.tcl: $(ECO_CHANGES) eco/change_list.py $(ECO_BASE)/synth.v | eco-base
	@mkdir -p $(ECO_BUILD)
	python3 eco/change_list.py --changes $(ECO_CHANGES) --synth $(ECO_BASE)/synth.v --output $@

# Map the existing signals that the edit uses onto the layout's nets
# Repair renamed nets of the synthesized netlist in the layout, and a few of
# their names now carry another signal, so each signal is matched by its
# values over the same random register and port states.
$(ECO_BUILD)/net_map.tcl: $(ECO_CHANGES) eco/net_map.py $(ECO_BASE)/synth.v | eco-base
	@mkdir -p $(ECO_BUILD)
	python3 eco/net_map.py --liberty $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib --synth $(ECO_BASE)/synth.v \
		--layout $(ECO_BASE)/final.v --changes $(ECO_CHANGES) --output $@

# Edit, place, clock, stitch and repair, then route the touched nets globally
$(ECO_BUILD)/eco_place.odb: $(ECO_BASE)/finish.odb $(ECO_BUILD)/change_list.tcl $(ECO_BUILD)/net_map.tcl eco/place.tcl $(ECO_SCRIPTS) | eco-base
	$(call ECO_LAYOUT,eco/place.tcl) > $(ECO_BUILD)/place.log 2>&1 || (tail -20 $(ECO_BUILD)/place.log; exit 1)
	@grep -E "^(eco|scan|report|stage):" $(ECO_BUILD)/place.log

# Route in detail, fill and write the ECO's database, DEF and netlist
$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco_place.odb eco/route.tcl $(ECO_SCRIPTS)
	$(call ECO_LAYOUT,eco/route.tcl) > $(ECO_BUILD)/route.log 2>&1 || (tail -20 $(ECO_BUILD)/route.log; exit 1)
	@grep -E "^(eco|report|stage):" $(ECO_BUILD)/route.log

eco-place: $(ECO_BUILD)/eco_place.odb
eco-route: $(ECO_BUILD)/eco.odb

# Stream and fill the ECO's GDS with the release's own scripts
$(ECO_BUILD)/unfilled.gds: $(ECO_BUILD)/eco.odb scripts/stream_gds.py
	python3 scripts/stream_gds.py --def $(ECO_BUILD)/final.def --map $(LAYER_MAP) --output $@ \
		$(foreach lef,$(STREAM_LEFS),--lef $(lef)) $(foreach gds,$(STREAM_GDS),--gds $(gds))

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/unfilled.gds scripts/fill_gds.py
	python3 scripts/fill_gds.py --input $< --output $@ --work $(ECO_BUILD)/fill --def $(ECO_BUILD)/final.def --map $(LAYER_MAP) \
		$(foreach lef,$(STREAM_LEFS),--lef $(lef)) $(foreach macro,$(MACROS),--macro $(macro)) > $(ECO_BUILD)/fill.log 2>&1 || (tail -20 $(ECO_BUILD)/fill.log; exit 1)
	@grep "^fill:" $(ECO_BUILD)/fill.log

eco-gds: $(ECO_BUILD)/final.gds

# Hand-off views of the ECO, by the release's own rules
# The rules are run in a make of their own on the ECO's folder. The database
# is named old there, so that make does not try to rebuild it from a flow
# that the ECO's folder does not hold.
eco-views: $(ECO_BUILD)/eco.odb
	rm -f $(ECO_BUILD)/views_work/written
	$(MAKE) BUILD_DIR=$(ECO_BUILD) VIEW_STAGE=eco -o $(ECO_BUILD)/eco.odb views

# Scope of the ECO against release 1.1
eco-scope: $(ECO_BUILD)/eco.odb eco/scope.py
	python3 eco/scope.py --start $(ECO_BASE)/final.def --end $(ECO_BUILD)/final.def \
		--changes $(ECO_CHANGES) --output $(ECO_BUILD)/reports/scope.txt --added $(ECO_BUILD)/reports/added_cells.txt

# Scan shift through every chain with the ECO's stitching report
eco-scan-check: $(ECO_BUILD)/eco.odb
	python3 scripts/scan_shift.py --netlist $(ECO_BUILD)/final.v --stitch-log $(ECO_BUILD)/stitch.log --work build/scan_check_eco

eco-layout: eco-gds eco-scope eco-views

# Frozen table of the ECO's sign-off configuration
# The table is committed, so eco-frozen writes it only when asked for, and
# eco-frozen-check holds the committed one to the DEFs just built.
ECO_FROZEN := signoff/ctr_eco_frozen.toml
.PHONY: eco-frozen eco-frozen-check
eco-frozen: $(ECO_BUILD)/eco.odb eco/frozen_except.py
	python3 eco/frozen_except.py --start $(ECO_BASE)/final.def --end $(ECO_BUILD)/final.def --output $(ECO_FROZEN)

eco-frozen-check: $(ECO_BUILD)/eco.odb eco/frozen_except.py
	python3 eco/frozen_except.py --start $(ECO_BASE)/final.def --end $(ECO_BUILD)/final.def --output $(ECO_FROZEN) --check

# Close-up of the ECO's cells for the run record: added cells red, new clock
# buffers blue, repair buffers amber, start cells grey. It is committed, so
# it is drawn only when asked for.
eco-picture: eco-scope eco/picture.py
	python3 eco/picture.py --def $(ECO_BUILD)/final.def $(foreach lef,$(STREAM_LEFS),--lef $(lef)) \
		--added $(ECO_BUILD)/reports/added_cells.txt --output $(CURDIR)/doc/images/eco_region.png
