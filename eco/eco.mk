# Release 1.2: fractional interval step as a functional ECO
#
# The frozen tree builds release 1.1. The patches in eco/patches change its
# RTL, model and tests in a copy under build/eco/tree, whose model tests and
# bench run there.

ECO_DIR := build/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
# The copy is made again only when a file that the patches or the copy's
# checks read changes, so that a change elsewhere cannot pull the cases away
# from a bench that is running.
ECO_SOURCES := $(shell git ls-files rtl model tb tests scripts tools design.json 2>/dev/null)

.PHONY: eco-tree eco-model-test eco-cases eco-long-cases eco-long-tests eco-ci
eco-tree: $(ECO_TREE)/applied $(ECO_DIR)/design.json

# Copy the tracked tree and apply the patches in order
$(ECO_TREE)/applied: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	git ls-files -z | grep -zv '^eco/\|^doc/\|^runs/' | xargs -0 cp --parents -t $(ECO_TREE)
	@for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO_TREE) < $$patch || exit 1; \
	done
	touch $@

$(ECO_DIR)/design.json: $(ECO_TREE)/applied eco/design.py
	python3 eco/design.py --tree $(ECO_TREE) --output $@

# Model self-checks of the patched tree
# They compare the copy's cases with the generator's output, so they run on
# the regenerated cases.
eco-model-test: $(ECO_DIR)/cases.done
	cd $(ECO_TREE) && python3 -m pytest -q model

# Netlist edit
# The edit takes release 1.1's synthesized netlist and brings in only the
# registers and gates that the patched RTL changes, from a synthesis of the
# patched tree. Every other cone keeps its cells and names, so the edited
# netlist still matches the routed database of release 1.1 outside the change.
ECO_RESYNTH := $(ECO_DIR)/resynth
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))' 2>/dev/null)
ECO_LIBS := $(foreach lib,$(SLOW_LIBS),--lib $(lib))
# Fault injection for the checks' own test, as in ECO_EDIT_FLAGS="--inject CELL"
ECO_EDIT_FLAGS ?=

.PHONY: eco-netlist eco-equiv
eco-netlist: $(ECO_DIR)/synth.v

# Hash the patched sources by content
# The file list comes from the patched tree's description, which exists only
# after the tree is made, so the hash is taken in the recipe.
$(ECO_RESYNTH)/synth.hash: $(ECO_TREE)/applied $(ECO_DIR)/design.json tools/synth.tcl tools/tools.mk $(SDC_FILES) FORCE
	@mkdir -p $(@D); new=$@.$$$$; \
	{ echo '$(TOP) $(PARAMETERS)'; sha256sum $(ECO_RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILES); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of the resynthesis changed"; fi

$(ECO_RESYNTH)/synth.v: $(ECO_RESYNTH)/synth.hash
	@mkdir -p $(ECO_RESYNTH)/reports
	$(call synthesize,$@.tmp,$(ECO_RESYNTH)/stages,$(ECO_RESYNTH)/reports) > $(ECO_RESYNTH)/synth.log 2>&1 || (tail -20 $(ECO_RESYNTH)/synth.log; exit 1)
	mv $@.tmp $@
	@grep -E "^(cells|registers|area|worst slack)" $(ECO_RESYNTH)/synth.log

$(ECO_RESYNTH)/synth.v: RTL_FILES = $(ECO_RTL_FILES)

$(ECO_DIR)/synth.hash: $(BUILD_DIR)/synth.v $(ECO_RESYNTH)/synth.v eco/netlist_edit.py eco/check_changes.py FORCE
	$(call hash_inputs,$(ECO_LIBS) $(ECO_EDIT_FLAGS))

# Edit release 1.1's netlist and write the change list
# The change list is replayed on release 1.1's netlist and must give the
# edited netlist cell for cell, as the layout edit will apply it.
$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.hash
	python3 eco/netlist_edit.py --base $(BUILD_DIR)/synth.v --resynthesis $(ECO_RESYNTH)/synth.v \
		$(ECO_LIBS) $(ECO_EDIT_FLAGS) \
		--output $@.tmp --changes $(ECO_DIR)/netlist_edit.json \
		--equivalence-copy $(ECO_DIR)/synth_equiv.v --open-list $(ECO_DIR)/open_points.txt \
		> $(ECO_DIR)/netlist_edit.log 2>&1 || (tail -20 $(ECO_DIR)/netlist_edit.log; exit 1)
	python3 eco/check_changes.py --base $(BUILD_DIR)/synth.v --changes $(ECO_DIR)/netlist_edit.json --edited $@.tmp
	mv $@.tmp $@
	@grep -E "^netlist edit: (pins|registers|nets|wrote)" $(ECO_DIR)/netlist_edit.log

# Prove the edited netlist equal to the patched RTL
# The search takes hints from both syntheses: release 1.1's for the cones that
# the edit keeps and the patched tree's for those it brings in.
$(ECO_DIR)/hints: $(ECO_RESYNTH)/synth.v $(BUILD_DIR)/synth.v
	rm -rf $@ && mkdir -p $@
	for stage in $(BUILD_DIR)/stages/*.v; do cp $$stage $@/base_$$(basename $$stage); done
	for stage in $(ECO_RESYNTH)/stages/*.v; do cp $$stage $@/patched_$$(basename $$stage); done

eco-equiv: RTL_FILES = $(ECO_RTL_FILES)
eco-equiv: $(ECO_DIR)/synth.v $(ECO_DIR)/hints
	$(call equivalence,$(ECO_DIR)/synth_equiv.v,$(ECO_DIR)/hints,$(ECO_DIR)/equiv)

# Bench cases of the patched tree, from its own model
# The generator is seeded and writes the copy's tests/cases in place of
# release 1.1's, so the copy's design description finds them.
eco-cases: $(ECO_DIR)/cases.done

$(ECO_DIR)/cases.done: $(ECO_TREE)/applied
	cd $(ECO_TREE) && python3 model/gen_cases.py
	touch $@

# Long cases of the patched model, run in the testbench on the patched RTL
ECO_LONG_CASES := $(ECO_DIR)/long_cases
ECO_FILES = $(shell python3 -c 'import json; design = json.load(open("$(ECO_DIR)/design.json")); print(" ".join($(1)))')

eco-long-cases: $(ECO_TREE)/applied
	python3 $(ECO_TREE)/model/gen_cases.py --long --output $(ECO_LONG_CASES)

eco-long-tests: RTL_FILES = $(call ECO_FILES,design["files"])
eco-long-tests: BENCH_FILES = $(call ECO_FILES,design["bench"]["files"])
eco-long-tests: eco-long-cases $(ECO_DIR)/design.json
	$(call long_bench_cases,$(ECO_LONG_CASES),$(ECO_DIR)/long_tests)

# Continuous integration of the patched tree, beside release 1.1's
# The bench does not wait for the model's tests, so that make -k runs both.
.PHONY: eco-bench-ci
eco-bench-ci: eco-tree eco-cases
	signoff run signoff/ctr_eco.toml --only lock,design,bench,mutants,coverage --out build/signoff/eco_ci -j 8

eco-ci: eco-model-test eco-bench-ci

ci: eco-ci
