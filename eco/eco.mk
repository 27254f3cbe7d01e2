# Invalid-mark ECO: a patched copy of the sources, and its function checks

ECO_DIR = build/eco
ECO_TREE = $(ECO_DIR)/tree
ECO_PATCH = eco/invalid_mark.patch
ECO_SOURCES := $(shell git ls-files rtl tb model tests doc/spec.rst)

.PHONY: eco-tree test-eco
eco-tree: $(ECO_TREE)/stamp

# Content stamp of the patch and of every copied file
$(ECO_DIR)/tree.hash: FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' $(ECO_SOURCES); cat $(ECO_PATCH) $(ECO_SOURCES); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi

# The tree is built beside its final place and replaces the old one only
# once the patch has applied without offset or fuzz and the cases are
# regenerated, because other targets may be reading the old one meanwhile.
$(ECO_TREE)/stamp: $(ECO_DIR)/tree.hash
	rm -rf $(ECO_TREE).new $@
	mkdir -p $(ECO_TREE).new
	cp --parents $(ECO_SOURCES) $(ECO_TREE).new/
	cd $(ECO_TREE).new && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch < $(PROJECT_ROOT)/$(ECO_PATCH) \
	  | tee $(PROJECT_ROOT)/$(ECO_DIR)/patch.log
	! grep -E 'offset|fuzz|FAILED|reject|Skipping' $(ECO_DIR)/patch.log
	python3 $(ECO_TREE).new/tests/cases/gen_cases.py
	rm -rf $(ECO_TREE)
	mv $(ECO_TREE).new $(ECO_TREE)
	cp $< $@

# Bench, coverage and mutants of the patched design at both levels
test-eco: eco-tree
	signoff run signoff/mda_corr_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(CI_OUT)/mda_corr_eco.function
	signoff run signoff/mda_top_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(CI_OUT)/mda_top_eco.function
