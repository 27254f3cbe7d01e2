# Hand-off of both levels, frozen, after the partition's ECO, after the top's
# change around the ECO partitions, and of the 133 MHz grade (make handoff)

HANDOFF_DIR = build/handoff
HANDOFF_VARIANTS = frozen eco eco2
# The 133 MHz grade is a variant of its own, with levels of its own names
HANDOFF_GRADE = grade133
HANDOFF_GRADE_LEVELS = mda_corr_133 mda_top_133
# The partition goes first, because the top's timing views read its Liberty
HANDOFF_LEVELS = mda_corr mda_top
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift

# Each variant's routed level and its sign-off configuration. Either can be
# set for one variant and level, as in HANDOFF_BUILD_eco_mda_top=DIR.
HANDOFF_VARIANT ?= frozen
HANDOFF_SUFFIX = $(if $(filter eco eco2,$(HANDOFF_VARIANT)),_$(HANDOFF_VARIANT))
# The top's change sits on the partition's ECO, which it does not touch
HANDOFF_BUILD_eco2_mda_corr = build/mda_corr_eco
HANDOFF_CONFIG_eco2_mda_corr = signoff/mda_corr_eco.toml
HANDOFF_BUILD = $(or $(HANDOFF_BUILD_$(HANDOFF_VARIANT)_$(LEVEL)),build/$(LEVEL)$(HANDOFF_SUFFIX))
HANDOFF_CONFIG = $(or $(HANDOFF_CONFIG_$(HANDOFF_VARIANT)_$(LEVEL)),signoff/$(LEVEL)$(HANDOFF_SUFFIX).toml)
HANDOFF_OUT = $(HANDOFF_DIR)/$(HANDOFF_VARIANT)/$(LEVEL)
HANDOFF_FLOW_SPEF = $(HANDOFF_BUILD)/flow/results/ihp-sg13g2/$(LEVEL)/base/6_final.spef

# Sign-off writes under the configuration's name, which may differ from its file's
signoff_name = $(shell python3 -c 'import pathlib, sys, tomllib; path = pathlib.Path(sys.argv[1]); \
  print(tomllib.load(open(path, "rb")).get("name", path.stem))' $(1) 2>/dev/null || echo "unreadable-$(notdir $(1))")
HANDOFF_SIGNOFF = build/signoff/$(call signoff_name,$(HANDOFF_CONFIG))
handoff_corner_slow = slow_1p08V_125C
handoff_corner_typ = typ_1p20V_25C
handoff_corner_fast = fast_1p32V_m40C

# A missing input fails its item. make -k then goes on to every other item.
need = @for file in $(1); do test -r $$file || { echo "FAIL $(@F): missing $$file"; exit 1; }; done
# Sign-off empties its folder when it starts and writes its report last, so
# its files are taken only from a finished run.
need_signoff = $(call need,$(HANDOFF_SIGNOFF)/report.json $(1))

# Every variant and level from an empty folder, so that nothing from an
# earlier run is left, each item tried, failures listed at the end
.PHONY: handoff handoff-level handoff-figures
handoff:
	@status=0; \
	for variant in $(HANDOFF_VARIANTS) $(HANDOFF_GRADE); do \
	  levels="$(HANDOFF_LEVELS)"; \
	  if [ $$variant = $(HANDOFF_GRADE) ]; then levels="$(HANDOFF_GRADE_LEVELS)"; fi; \
	  for level in $$levels; do \
	    rm -rf $(HANDOFF_DIR)/$$variant/$$level; \
	    $(call level_make,$$level) -k HANDOFF_VARIANT=$$variant \
	      CORR_VIEWS=$(abspath $(HANDOFF_DIR))/$$variant/$${levels%% *} handoff-level \
	      || { echo "make handoff: $$variant $$level incomplete"; status=1; }; \
	  done; \
	done; \
	$(MAKE) --no-print-directory handoff-figures || status=1; \
	exit $$status

HANDOFF_ITEMS = $(addprefix $(HANDOFF_OUT)/,$(LEVEL).odb $(LEVEL).def $(LEVEL).gds $(LEVEL).v $(LEVEL).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(LEVEL)_$(corner).lib $(LEVEL)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(LEVEL).$(mode).sdc) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),timing/$(mode)/$(corner)/setup.rpt \
    timing/$(mode)/$(corner)/hold.rpt)) \
  ir/VDD.log ir/VSS.log ir/VDD.voltage.csv ir/VSS.voltage.csv signoff.json pin_order.csv pin_order.txt \
  views.txt $(if $(filter mda_corr%,$(LEVEL)),port_budgets.csv))
handoff-level: $(HANDOFF_ITEMS)

# Layout, netlist and parasitics, as built and as signed off
$(HANDOFF_OUT)/$(LEVEL).%: FORCE
	$(call need,$(HANDOFF_BUILD)/final.$*)
	mkdir -p $(@D)
	cp $(HANDOFF_BUILD)/final.$* $@

# Sign-off extracts once with the kit's single-corner rules and writes one SPEF
# for each corner, with the capacitance unit scaled for that corner.
$(HANDOFF_OUT)/$(LEVEL)_%.spef: FORCE
	$(call need_signoff,$(HANDOFF_SIGNOFF)/parasitics/$(handoff_corner_$*).spef)
	mkdir -p $(@D)
	cp $(HANDOFF_SIGNOFF)/parasitics/$(handoff_corner_$*).spef $@

# The SDC files of each mode as the sign-off configuration lists them
mode_sdc = $(shell python3 -c 'import sys, tomllib; \
  print(" ".join(f for m in tomllib.load(open(sys.argv[1], "rb"))["mode"] if m["name"] == sys.argv[2] for f in m["sdc"]))' \
  $(HANDOFF_CONFIG) $(1) 2>/dev/null)
$(HANDOFF_OUT)/$(LEVEL).%.sdc: FORCE
	$(call need,$(HANDOFF_CONFIG) $(or $(call mode_sdc,$*),no-sdc-for-mode-$*))
	mkdir -p $(@D)
	cat $(call mode_sdc,$*) > $@

# timing/MODE/CORNER/CHECK.rpt from sign-off's folder of that mode and corner
signoff_report = $(HANDOFF_SIGNOFF)/timing/$(word 1,$(1))/$(handoff_corner_$(word 2,$(1)))/$(word 3,$(1)).rpt
$(HANDOFF_OUT)/timing/%.rpt: FORCE
	$(call need_signoff,$(call signoff_report,$(subst /, ,$*)))
	mkdir -p $(@D)
	cp $(call signoff_report,$(subst /, ,$*)) $@

$(HANDOFF_OUT)/ir/%: FORCE
	$(call need_signoff,$(HANDOFF_SIGNOFF)/ir/$*)
	mkdir -p $(@D)
	cp $(HANDOFF_SIGNOFF)/ir/$* $@

$(HANDOFF_OUT)/signoff.json: FORCE
	$(call need_signoff)
	mkdir -p $(@D)
	cp $(HANDOFF_SIGNOFF)/report.json $@

# Views for the level above, from the delivered database, one corner a session.
# The top's views read the partition's views of the same variant.
handoff_view_libs = $(call view_libs,$(shell echo $(1) | tr a-z A-Z))
$(HANDOFF_OUT)/$(LEVEL).lef: $(HANDOFF_OUT)/$(LEVEL).odb $(HANDOFF_OUT)/$(LEVEL).def
	LAYOUT_DB=$< VIEW_LEF=$@ $(run_layout_script) flow/common/abstract.tcl
	python3 scripts/lef_outline.py --def $(HANDOFF_OUT)/$(LEVEL).def --lef $@

$(HANDOFF_OUT)/$(LEVEL)_%.lib: $(HANDOFF_OUT)/$(LEVEL).odb $(VIEW_SDC)
	$(call need,$(HANDOFF_FLOW_SPEF) $(call handoff_view_libs,$*))
	LAYOUT_DB=$< VIEW_LIB=$@ VIEW_LIBRARY=$(LEVEL)_$* VIEW_SDC=$(VIEW_SDC) VIEW_SPEF=$(HANDOFF_FLOW_SPEF) \
	  VIEW_LIBS="$(call handoff_view_libs,$*)" $(run_layout_script) flow/common/abstract.tcl

# The views held to the DEF: pins, outline, and each port's arcs to its clock
VIEW_CHECK_mda_corr = --clock clk --untimed scan_mode
VIEW_CHECK_mda_top = --clock clk --clock rp_clk --related 'rp_*=rp_clk' --related 'scan_in[8]=rp_clk' \
  --related 'scan_out[8]=rp_clk' --related 'scan_en=clk,rp_clk' --untimed scan_mode --no-hold rst_n --no-hold rp_rst_n
VIEW_CHECK_mda_corr_133 = $(VIEW_CHECK_mda_corr)
VIEW_CHECK_mda_top_133 = $(VIEW_CHECK_mda_top)
$(HANDOFF_OUT)/views.txt: $(HANDOFF_OUT)/$(LEVEL).def $(HANDOFF_OUT)/$(LEVEL).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(LEVEL)_$(corner).lib)
	python3 scripts/check_views.py --def $< --lef $(HANDOFF_OUT)/$(LEVEL).lef \
	  $(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(HANDOFF_OUT)/$(LEVEL)_$(corner).lib) \
	  $(VIEW_CHECK_$(LEVEL)) --config $(HANDOFF_CONFIG) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	tail -1 $@

$(HANDOFF_OUT)/pin_order.csv: $(HANDOFF_OUT)/$(LEVEL).def
	python3 scripts/pin_order.py --def $< --out $@ --summary $(HANDOFF_OUT)/pin_order.txt > /dev/null
$(HANDOFF_OUT)/pin_order.txt: $(HANDOFF_OUT)/pin_order.csv

$(HANDOFF_OUT)/port_budgets.csv: $(HANDOFF_OUT)/$(LEVEL).def FORCE
	$(call need,$(HANDOFF_CONFIG))
	python3 scripts/port_budgets.py --config $(HANDOFF_CONFIG) --def $< --out $@

# Figures of every variant and level, each held to the database it was read from
handoff-figures:
	python3 scripts/handoff_figures.py --dir $(HANDOFF_DIR) --variants $(HANDOFF_VARIANTS) --levels $(HANDOFF_LEVELS) \
	  --out $(HANDOFF_DIR)/figures.rst
	python3 scripts/handoff_figures.py --dir $(HANDOFF_DIR) --variants $(HANDOFF_GRADE) --levels $(HANDOFF_GRADE_LEVELS) \
	  --out $(HANDOFF_DIR)/figures_133.rst
