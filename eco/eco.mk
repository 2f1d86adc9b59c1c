# Release 1.2: fractional interval step as a functional ECO
#
# The frozen tree builds release 1.1. The patches in eco/patches change its
# RTL, model and tests in a copy under build/eco/tree, whose model tests and
# bench run there.

ECO_DIR := build/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
ECO_SOURCES := $(shell git ls-files 2>/dev/null | grep -v '^eco/\|^doc/\|^runs/')

.PHONY: eco-tree eco-model-test eco-cases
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
eco-model-test: $(ECO_TREE)/applied
	cd $(ECO_TREE) && python3 -m pytest -q model
