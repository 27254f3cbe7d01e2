# Late changes: patched copies of the sources, and their function checks.
# build/eco/tree holds the invalid-mark change, build/eco2/tree that change
# and the throttle flag on top of it.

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

# Second change: the throttle flag at the top, on top of the invalid mark
ECO2_DIR = build/eco2
ECO2_TREE = $(ECO2_DIR)/tree
ECO2_PATCHES = eco/invalid_mark.patch eco/throttle_flag.patch

.PHONY: eco2-tree test-eco2
eco2-tree: $(ECO2_TREE)/stamp

$(ECO2_DIR)/tree.hash: FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' $(ECO_SOURCES) $(ECO2_PATCHES); cat $(ECO2_PATCHES) $(ECO_SOURCES); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi

$(ECO2_TREE)/stamp: $(ECO2_DIR)/tree.hash
	rm -rf $(ECO2_TREE).new $@
	mkdir -p $(ECO2_TREE).new
	cp --parents $(ECO_SOURCES) $(ECO2_TREE).new/
	rm -f $(ECO2_DIR)/patch.log
	for patch in $(ECO2_PATCHES); do \
	  (cd $(ECO2_TREE).new && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch < $(PROJECT_ROOT)/$$patch) \
	    | tee -a $(PROJECT_ROOT)/$(ECO2_DIR)/patch.log; \
	done
	! grep -E 'offset|fuzz|FAILED|reject|Skipping' $(ECO2_DIR)/patch.log
	python3 $(ECO2_TREE).new/tests/cases/gen_cases.py
	rm -rf $(ECO2_TREE)
	mv $(ECO2_TREE).new $(ECO2_TREE)
	cp $< $@

# Bench, coverage and mutants of the top after both changes, and the fit's
# unit bench in the patched tree
test-eco2: eco2-tree
	signoff run signoff/mda_top_eco2.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(CI_OUT)/mda_top_eco2.function
	$(MAKE) --no-print-directory -C $(ECO2_TREE) -f $(PROJECT_ROOT)/tools/sim.mk bench-unit \
	  SIM_DIR=$(PROJECT_ROOT)/$(CI_OUT)/eco2_sim

# The 133 MHz grade's clock gating, on top of both released changes. It
# touches the RTL alone, so the grade keeps the released bench and cases.
GATING_DIR = build/gating
GATING_TREE = $(GATING_DIR)/tree
GATING_PATCHES = $(ECO2_PATCHES) eco/clock_gating.patch

.PHONY: gating-tree
gating-tree: $(GATING_TREE)/stamp

$(GATING_DIR)/tree.hash: FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' $(ECO_SOURCES) $(GATING_PATCHES); cat $(GATING_PATCHES) $(ECO_SOURCES); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi

$(GATING_TREE)/stamp: $(GATING_DIR)/tree.hash
	rm -rf $(GATING_TREE).new $@
	mkdir -p $(GATING_TREE).new
	cp --parents $(ECO_SOURCES) $(GATING_TREE).new/
	rm -f $(GATING_DIR)/patch.log
	for patch in $(GATING_PATCHES); do \
	  (cd $(GATING_TREE).new && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch < $(PROJECT_ROOT)/$$patch) \
	    | tee -a $(PROJECT_ROOT)/$(GATING_DIR)/patch.log; \
	done
	! grep -E 'offset|fuzz|FAILED|reject|Skipping' $(GATING_DIR)/patch.log
	! grep -E '^\+\+\+ b/(tb|tests|model)/' eco/clock_gating.patch
	python3 $(GATING_TREE).new/tests/cases/gen_cases.py
	rm -rf $(GATING_TREE)
	mv $(GATING_TREE).new $(GATING_TREE)
	cp $< $@
