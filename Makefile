# Teesta-MDA build, one level at a time (make place-mda_corr)

.SUFFIXES:
.DELETE_ON_ERROR:
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec

LEVEL ?= mda_corr
PROJECT_ROOT := $(CURDIR)
B = build/$(LEVEL)
export PROJECT_ROOT
export LEVEL_BUILD := $(PROJECT_ROOT)/build/$(LEVEL)

include tools/tools.mk
include tools/sim.mk
include tools/scan.mk
include tools/flat.mk
include eco/eco.mk
CONFIG = flow/$(LEVEL)/config.mk
-include $(CONFIG)

export FLOW_HOME ?= /opt/orfs/flow
KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
STDCELL_SLOW_LIB = $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_FAST_LIB = $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TECH_LEF = $(KIT)/lef/sg13g2_tech.lef
STDCELL_LEF = $(KIT)/lef/sg13g2_stdcell.lef

# The top's design file stands at the root, where sign-off expects it
DESIGN_JSON = $(if $(filter mda_top,$(LEVEL)),design.json,designs/$(LEVEL).json)
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RESET_PORT = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["reset"]["port"])' $(DESIGN_JSON))
FUNC_SDC = constraints/$(LEVEL).func.sdc
SIGNOFF_CONFIG = signoff/$(LEVEL).toml

# The stock flow, run in the level's build folder
FLOW_DIR = $(B)/flow
RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/$(LEVEL)/base
LOGS = $(FLOW_DIR)/logs/ihp-sg13g2/$(LEVEL)/base
stock_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/$(CONFIG) WORK_HOME=$(LEVEL_BUILD)/flow $(FLOW_TOOL_ARGS)

# Stage stamps
# $(call stamp,FILES,SECTIONS) writes a hash of the files and of the named
# sections of the level's config.mk, and touches the stamp only when the hash
# changes, so that make's dates follow content.
STAGE_HEADERS = Design|Libraries|Synthesis|Floorplan|Placement|Clock tree|Routing|Finishing
config_sections = awk '/^\# ($(STAGE_HEADERS))$$/ { keep = ($$0 ~ /^\# ($(1))$$/) } keep' $(CONFIG)
# A missing input fails the stamp rather than hashing as empty.
define stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -r $$file || { echo "FAIL $(@F): no input $$file"; exit 1; }; done
	@{ cat $(1) /dev/null && $(call config_sections,$(2)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# The test command of continuous integration (README)
.PHONY: test test-function test-cases
.DEFAULT_GOAL := test
CI_OUT = build/ci

test: check-tools test-stamp test-cases test-function test-eco test-eco2 test-gating test-techmap bench-unit ci-corr \
    test-early
	@echo "CI passed"

# Early sign-off of each signed-off level that CI does not place, on its
# synthesized netlist, side by side. A top is synthesized before its
# partition has views (CORR_VIEWS = none). The ECO top keeps the frozen top's
# netlist, so it is judged on the netlist of mda_top. The ECO partition and
# the top with both changes are synthesized from their patched trees by
# their base level's recipe, as their own flows do; the second against no
# partition view, where its flow reads the ECO partition's.
CI_EARLY_LEVELS = mda_top mda_top_eco mda_top_eco2 mda_top_133 mda_corr_133 mda_corr_eco
CI_EARLY_JOBS = 2
CI_EARLY_THREADS = $(shell echo $$(( $(THREADS) / $(CI_EARLY_JOBS) > 1 ? $(THREADS) / $(CI_EARLY_JOBS) : 1 )))
ci_netlist = $(CI_OUT)/$(if $(filter mda_top_eco,$(1)),mda_top,$(1))/synth.v
.PHONY: test-early $(addprefix ci-early-,$(CI_EARLY_LEVELS)) $(addprefix ci-synth-,$(CI_EARLY_LEVELS))
test-early: eco-tree eco2-tree gating-tree
	+$(MAKE) --no-print-directory -j $(CI_EARLY_JOBS) $(addprefix ci-early-,$(CI_EARLY_LEVELS))
$(addprefix ci-early-,$(CI_EARLY_LEVELS)): ci-early-%: ci-synth-%
	signoff run signoff/$*.toml --early $(call ci_netlist,$*) -j $(CI_EARLY_THREADS) --out $(CI_OUT)/$*.early
ci-synth-mda_top ci-synth-mda_top_133:
	+$(call level_make,$(patsubst ci-synth-%,%,$@)) B=$(CI_OUT)/$(patsubst ci-synth-%,%,$@) CORR_VIEWS=none \
	  THREADS=$(CI_EARLY_THREADS) synth
ci-synth-mda_top_eco: ci-synth-mda_top
ci-synth-mda_corr_133:
	+$(call level_make,mda_corr_133) B=$(CI_OUT)/mda_corr_133 THREADS=$(CI_EARLY_THREADS) synth
# Both grade levels read the gating tree's stamp, one at a time
ci-synth-mda_top_133: | ci-synth-mda_corr_133
ci-synth-mda_corr_eco:
	+$(call level_make,mda_corr) B=$(CI_OUT)/mda_corr_eco LEVEL_BUILD=$(PROJECT_ROOT)/$(CI_OUT)/mda_corr_eco \
	  RTL_FILES="$(ECO_RTL_FILES)" THREADS=$(CI_EARLY_THREADS) synth
ci-synth-mda_top_eco2:
	+$(call level_make,mda_top) B=$(CI_OUT)/mda_top_eco2 LEVEL_BUILD=$(PROJECT_ROOT)/$(CI_OUT)/mda_top_eco2 \
	  RTL_FILES="$(ECO2_RTL_FILES)" CORR_VIEWS=none THREADS=$(CI_EARLY_THREADS) synth

# The stage stamp must fail on an input that does not exist, and pass on one
# that does
.PHONY: test-stamp
test-stamp:
	if $(MAKE) --no-print-directory STAMP_PROBE=$(CI_OUT)/stamp/missing.v $(CI_OUT)/stamp/probe.hash; then \
	  echo "FAIL the stage stamp hashed a missing file"; exit 1; fi
	echo "the stage stamp failed on a missing input, as it must"
	$(MAKE) --no-print-directory STAMP_PROBE=Makefile $(CI_OUT)/stamp/probe.hash

$(CI_OUT)/stamp/probe.hash: FORCE
	$(call stamp,$(STAMP_PROBE),Design)

# The grade's clock gates: each enable held open and held shut must show in
# the bench or in the gate's edge count on the workload
.PHONY: test-gating
test-gating: gating-tree
	python3 scripts/gate_mutants.py $(GATING_TREE) --build $(CI_OUT)/gate_mutants --jobs 3 \
	  --rst $(CI_OUT)/gate_mutants.rst

# The committed cases must be what their generator writes
test-cases:
	rm -rf $(CI_OUT)/cases && mkdir -p $(CI_OUT)/cases
	cp tests/cases/*.txt $(CI_OUT)/cases/
	python3 tests/cases/gen_cases.py
	for file in $(CI_OUT)/cases/*.txt; do cmp $$file tests/cases/$$(basename $$file); done

# The ECO's mapping onto spare cells, with corrupted mappings that its proof must catch
test-techmap:
	python3 flow/eco/test_techmap.py --lib $(STDCELL_SLOW_LIB)

# Bench, coverage and mutants at both levels; the partition is tested where it stands
test-function:
	signoff run signoff/mda_corr.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/mda_corr.function
	signoff run signoff/mda_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/mda_top.function

# Level targets
# A target that names its level runs make again for that level alone,
# without the settings that the default level's config.mk exported.
CONFIG_EXPORTS := $(shell sed -n 's/^export \([A-Za-z_0-9]*\).*/\1/p' $(CONFIG))
level_make = env $(addprefix -u ,$(CONFIG_EXPORTS)) $(MAKE) --no-print-directory LEVEL=$(1)
.PHONY: synth floorplan place equiv early check-floorplan picture timing ci
synth-%:
	+$(call level_make,$*) synth
floorplan-%:
	+$(call level_make,$*) floorplan
place-%:
	+$(call level_make,$*) place
equiv-%:
	+$(call level_make,$*) equiv
early-%:
	+$(call level_make,$*) early
check-floorplan-%:
	+$(call level_make,$*) check-floorplan
picture-%:
	+$(call level_make,$*) picture
timing-%:
	+$(call level_make,$*) timing
ci-%:
	+$(call level_make,$*) ci

synth: $(B)/synth.v
floorplan: $(B)/floorplan.def
place: $(B)/placed.def
equiv: $(B)/equiv/passed
early: $(B)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(B)/placed.def
check-floorplan: $(B)/placed.def
	python3 scripts/check_floorplan.py --level $(LEVEL) --def $(B)/placed.def --config $(CONFIG)
picture: runs/$(LEVEL)_placed.png
timing: $(B)/place_timing.rpt

# Continuous integration of one level: the flow through placement, the
# equivalence of its netlist, the early sign-off and the floorplan check,
# which must also reject its deliberately bad case.
ci: place equiv early check-floorplan
	if python3 scripts/check_floorplan.py --level $(LEVEL) --def tests/cases/$(LEVEL)_bad_floorplan.def \
	    --config $(CONFIG); then echo "floorplan check passed a bad floorplan"; exit 1; fi
	echo "floorplan check rejected its bad case, as it must"
ci-corr: ci-mda_corr
	@echo "partition CI passed"

# Partition views
# The top reads its partitions' views from synthesis on. Views and GDS that
# lie in a level's own build folder and are missing are built by that level's
# targets, so that a top target works from a clean checkout. Views elsewhere,
# such as an ECO's, are left to the targets that make them.
LEVELS = $(patsubst flow/%/config.mk,%,$(wildcard flow/*/config.mk))
PARTITION_VIEWS = $(filter $(foreach level,$(LEVELS),$(PROJECT_ROOT)/build/$(level)/views/%), \
  $(MACRO_LAYOUT_VIEWS) $(MACRO_TIMING_VIEWS))
PARTITION_GDS = $(filter $(foreach level,$(LEVELS),$(PROJECT_ROOT)/build/$(level)/final.gds),$(MACRO_LAYOUT_GDS))
partition_of = $(firstword $(subst /, ,$(patsubst $(PROJECT_ROOT)/build/%,%,$(1))))
partition_make = $(call level_make,$(1)) B=build/$(1) LEVEL_BUILD=$(PROJECT_ROOT)/build/$(1)
ifneq ($(PARTITION_VIEWS),)
$(PARTITION_VIEWS) &:
	+$(call partition_make,$(call partition_of,$(firstword $@))) views
$(B)/synth.hash: | $(PARTITION_VIEWS)
endif
ifneq ($(PARTITION_GDS),)
$(PARTITION_GDS):
	+$(call partition_make,$(call partition_of,$@)) gds
endif

# Synthesis
# A top is mapped against its partitions' slow view, so the views count too
SYNTH_SOURCES = $(RTL_FILES) $(FUNC_SDC) $(DESIGN_JSON) tools/synth.tcl tools/tools.mk \
  $(ADDITIONAL_LEFS) $(ADDITIONAL_SLOW_LIBS)
$(B)/synth.hash: FORCE
	$(call stamp,$(SYNTH_SOURCES),Design|Libraries|Synthesis)

# The 133 MHz grade is synthesized from the tree with both late changes and
# its clock gating
ifneq ($(filter %_133,$(LEVEL)),)
$(B)/synth.hash: | $(GATING_TREE)/stamp
endif

$(B)/synth.v: $(B)/synth.hash
	rm -rf $(B)/synth && mkdir -p $(B)/synth
	printf '%s\n' $(RTL_FILES) > $(B)/synth/files.txt
	SYNTH_TOP=$(DESIGN_NAME) SYNTH_FILE_LIST=$(B)/synth/files.txt SYNTH_SDC=$(FUNC_SDC) \
	  SYNTH_LIBS="$(STDCELL_SLOW_LIB) $(ADDITIONAL_SLOW_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) \
	  SYNTH_CELL_LEFS="$(STDCELL_LEF) $(ADDITIONAL_LEFS)" \
	  SYNTH_RESET=$(RESET_PORT) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_KEEP_REGISTERS="$(KEEP_REGISTERS)" SYNTH_OUT=$(B)/synth \
	  $(synthesize) 2>&1 | tee $(B)/synth/synth.log
	python3 scripts/count_cells.py $(B)/synth/synth.v $(addprefix --lib ,$(STDCELL_SLOW_LIB) $(ADDITIONAL_SLOW_LIBS)) | tee $(B)/synth/count.txt
	cp $(B)/synth/synth.v $@

# Floorplan: netlist into the flow, scan swap, pins, SRAM, grid
FLOORPLAN_SOURCES = $(B)/synth.hash $(FUNC_SDC) tools/tools.mk flow/common/tracks.tcl flow/common/fastroute.tcl \
  flow/$(LEVEL)/floorplan.tcl flow/$(LEVEL)/pins.tcl flow/$(LEVEL)/pdn.tcl $(wildcard flow/$(LEVEL)/macros.tcl) flow/scan/swap.tcl \
  flow/hooks/keep_registers.tcl $(MACRO_LAYOUT_VIEWS)
$(B)/floorplan.hash: $(B)/synth.hash FORCE
	$(call stamp,$(FLOORPLAN_SOURCES),Design|Libraries|Floorplan)

$(B)/floorplan.odb: $(B)/floorplan.hash $(B)/synth.v
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_* $(LOGS)/1_* $(LOGS)/2_* $(LOGS)/3_*
	cp $(B)/synth.v $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(stock_flow) do-1_synth do-floorplan
	! grep -hE '$(UNMATCHED_SDC)' $(LOGS)/1_*.log $(LOGS)/2_*.log
	cp $(RESULTS)/2_floorplan.odb $@

$(B)/floorplan.def: $(B)/floorplan.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(run_layout_script) flow/common/write_views.tcl

# Placement: first placement, scan stitch, global and detailed placement
PLACE_SOURCES = $(B)/floorplan.hash tools/tools.mk flow/scan/stitch.tcl flow/hooks/scan_stitch.tcl \
  flow/hooks/spares.tcl flow/hooks/spare_sites.py flow/hooks/stitch_and_spares.tcl flow/hooks/check_design.tcl
$(B)/place.hash: $(B)/floorplan.hash FORCE
	$(call stamp,$(PLACE_SOURCES),Placement)

$(B)/place.odb: $(B)/place.hash $(B)/floorplan.odb
	rm -f $(RESULTS)/3_* $(LOGS)/3_*
	$(stock_flow) do-place
	! grep -hE '$(UNMATCHED_SDC)' $(LOGS)/3_*.log
	cp $(RESULTS)/3_place.odb $@

$(B)/placed.def: $(B)/place.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ LAYOUT_NETLIST=$(B)/placed.v $(run_layout_script) flow/common/write_views.tcl

$(B)/place_timing.rpt: $(B)/place.odb
	SLOW_LIBS="$(STDCELL_SLOW_LIB) $(ADDITIONAL_SLOW_LIBS)" FAST_LIBS="$(STDCELL_FAST_LIB) $(ADDITIONAL_FAST_LIBS)" \
	  LAYOUT_DB=$< LAYOUT_SDC=$(FUNC_SDC) $(run_layout_script) flow/common/report_placed.tcl > $@
	grep -E "worst slack|TNS" $@

runs/$(LEVEL)_placed.png: $(B)/placed.def
	LAYOUT_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(ADDITIONAL_LEFS)" LAYOUT_DEF=$< LAYOUT_IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/common/picture.tcl

# Equivalence of the placed netlist with the RTL
include tools/equiv.mk

# Back end of a hardened level: clock tree, routing, GDS and views
include tools/backend.mk

# Path ends of the routed level under a slack bound, one corner and mode a
# session, sorted into the classes of the timing plan. RETIME_SDC_LEVEL
# times a level by another level's constraints, such as a released layout
# at the 133 MHz grade's period (make retime-mda_top RETIME_SDC_LEVEL=mda_top_133).
RETIME_SDC_LEVEL ?= $(LEVEL)
RETIME_DIR = build/retime/$(LEVEL).$(RETIME_SDC_LEVEL)
RETIME_BOUND_max_func = 8
RETIME_BOUND_max_shift = 12
RETIME_BOUND_min_func = 0.3
RETIME_BOUND_min_shift = 0.3
.PHONY: retime
retime-%:
	+$(call level_make,$*) retime
retime: $(B)/final.odb
	rm -rf $(RETIME_DIR) && mkdir -p $(RETIME_DIR)
	for mode in func shift; do \
	  for corner in slow fast; do \
	    check=$$([ $$corner = slow ] && echo max || echo min); \
	    libs="$$([ $$corner = slow ] && echo $(STDCELL_SLOW_LIB) $(ADDITIONAL_SLOW_LIBS) || echo $(STDCELL_FAST_LIB) $(ADDITIONAL_FAST_LIBS))"; \
	    bound=$$(case $$check.$$mode in max.func) echo $(RETIME_BOUND_max_func);; max.shift) echo $(RETIME_BOUND_max_shift);; \
	      *) echo $(RETIME_BOUND_min_func);; esac); \
	    RETIME_DB=$< RETIME_SPEF=$(RESULTS)/6_final.spef RETIME_LIBS="$$libs" \
	      RETIME_SDC=constraints/$(RETIME_SDC_LEVEL).$$mode.sdc RETIME_CHECK=$$check RETIME_SLACK=$$bound \
	      RETIME_OUT=$(RETIME_DIR)/$(LEVEL).$$mode.$$corner.txt \
	      $(run_layout_script) scripts/retime.tcl > $(RETIME_DIR)/$(LEVEL).$$mode.$$corner.log || exit 1; \
	    grep -E "^retime:|^worst" $(RETIME_DIR)/$(LEVEL).$$mode.$$corner.log; \
	  done; \
	done
	python3 scripts/timing_classes.py $(RETIME_DIR)/$(LEVEL).*.*.txt | tee $(RETIME_DIR)/classes.txt

# Hold at every SRAM input of a routed level at the fast corner, on its
# sign-off run's parasitics
.PHONY: sram-hold
sram-hold-%:
	+$(call level_make,$*) sram-hold
sram-hold: $(B)/final.odb
	test -r build/signoff/$(LEVEL)/parasitics/fast_1p32V_m40C.spef
	SRAM_HOLD_DB=$< SRAM_HOLD_SPEF=build/signoff/$(LEVEL)/parasitics/fast_1p32V_m40C.spef \
	  SRAM_HOLD_LIBS="$(STDCELL_FAST_LIB) $(ADDITIONAL_FAST_LIBS)" SRAM_HOLD_SDC=$(FUNC_SDC) SRAM_HOLD_CORNER=fast \
	  $(run_layout_script) scripts/sram_hold.tcl > $(B)/sram_hold.log
	grep '^sram hold' $(B)/sram_hold.log | tee $(B)/sram_hold.txt
	! grep -q '^FAIL' $(B)/sram_hold.log

include tools/eco.mk
include tools/eco_top.mk
include tools/grade.mk
.PHONY: cts grt route gds views views-placed picture-routed signoff-level
cts-%:
	+$(call level_make,$*) cts
grt-%:
	+$(call level_make,$*) grt
route-%:
	+$(call level_make,$*) route
gds-%:
	+$(call level_make,$*) gds
views-%:
	+$(call level_make,$*) views
views-placed-%:
	+$(call level_make,$*) views-placed
picture-routed-%:
	+$(call level_make,$*) picture-routed
signoff-%:
	+$(call level_make,$*) signoff-level

cts: $(B)/cts.odb
grt: $(B)/grt.odb
route: $(B)/final.def
gds: $(B)/final.gds
views: $(B)/views/$(LEVEL).lef $(foreach corner,slow typ fast,$(B)/views/$(LEVEL)_$(corner).lib)
views-placed: $(B)/views/placed/$(LEVEL).lef
picture-routed: runs/$(LEVEL)_routed.png

# Clock tree, the SRAM clocks and timing repair against the tree
CTS_SOURCES = $(B)/place.hash tools/tools.mk tools/backend.mk $(TIMING_SDC) $(PRE_CTS_TCL) $(POST_CTS_TCL) \
  flow/common/reset_removal.tcl \
  $(MACRO_TIMING_VIEWS)
$(B)/cts.hash: $(B)/place.hash FORCE
	$(call stamp,$(CTS_SOURCES),Clock tree)

$(B)/cts.odb: $(B)/cts.hash $(B)/place.odb
	rm -f $(RESULTS)/4_* $(LOGS)/4_*
	$(stock_flow) do-cts
	! grep -hE '$(UNMATCHED_SDC)' $(LOGS)/4_*.log
	cp $(RESULTS)/4_cts.odb $@

# Global routing with its repairs and antenna diodes
GRT_SOURCES = $(B)/cts.hash tools/tools.mk tools/backend.mk $(FASTROUTE_TCL) $(PRE_GLOBAL_ROUTE_TCL)
$(B)/grt.hash: $(B)/cts.hash FORCE
	$(call stamp,$(GRT_SOURCES),Routing)

$(B)/grt.odb: $(B)/grt.hash $(B)/cts.odb
	rm -f $(RESULTS)/5_* $(LOGS)/5_* $(FLOW_DIR)/reports/ihp-sg13g2/$(LEVEL)/base/congestion*.rpt
	$(stock_flow) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $@

# Detailed routing, antenna repair and fill cells
$(B)/route.hash: $(B)/grt.hash FORCE
	$(call stamp,$(B)/grt.hash,Routing|Finishing)

$(B)/route.odb: $(B)/route.hash $(B)/grt.odb
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(LOGS)/5_2_* $(LOGS)/5_3_*
	$(stock_flow) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $@

# Final database, DEF, netlist and parasitics
$(B)/final.odb: $(B)/route.odb
	rm -f $(RESULTS)/6_* $(LOGS)/6_*
	$(stock_flow) do-finish
	cp $(RESULTS)/6_final.odb $@

$(B)/final.def: $(B)/final.odb
	cp $(RESULTS)/6_final.def $@
	cp $(RESULTS)/6_final.v $(B)/final.v

# GDS, streamed by the flow from its own DEF so that the LEF paths hold
$(B)/final.gds: $(B)/final.def $(MACRO_LAYOUT_GDS)
	$(stock_flow) do-gds
	$(if $(GDS_CHECK),$(GDS_CHECK) --def $(B)/final.def --gds $(RESULTS)/6_final.gds)
	cp $(RESULTS)/6_final.gds $@

# Views for the level above, each written in a session of its own
VIEW_SDC = constraints/$(LEVEL).views.sdc
view_libs = $(STDCELL_$(1)_LIB) $(ADDITIONAL_$(1)_LIBS)
STDCELL_TYP_LIB = $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
# The abstract blocks the outline's bounding box, so an L's blockages are cut
# back to the L, leaving its notch free for the neighbour.
$(B)/views/$(LEVEL).lef: $(B)/final.odb $(B)/final.def
	mkdir -p $(@D)
	LAYOUT_DB=$< VIEW_LEF=$@ $(run_layout_script) flow/common/abstract.tcl
	python3 scripts/lef_outline.py --def $(B)/final.def --lef $@

$(B)/views/$(LEVEL)_%.lib: $(B)/final.odb $(VIEW_SDC)
	mkdir -p $(@D)
	LAYOUT_DB=$< VIEW_LIB=$@ VIEW_LIBRARY=$(LEVEL)_$* VIEW_SDC=$(VIEW_SDC) VIEW_SPEF=$(RESULTS)/6_final.spef \
	  VIEW_LIBS="$(call view_libs,$(shell echo $* | tr a-z A-Z))" $(run_layout_script) flow/common/abstract.tcl

# Placed-stage abstract: the outline and pins are fixed from placement on
$(B)/views/placed/$(LEVEL).lef: $(B)/place.odb
	mkdir -p $(@D)
	LAYOUT_DB=$< VIEW_LEF=$@ $(run_layout_script) flow/common/abstract.tcl

# Whole sign-off run of the level
signoff-level: $(B)/final.def $(B)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

# Congestion of the global route, by gcell and by region of the floorplan
.PHONY: congestion
congestion-%:
	+$(call level_make,$*) congestion
congestion: runs/$(LEVEL)_routed_congestion.png
# The router writes its list of overflowing gcells after its last pass only
# where some are left
GRT_CONGESTION = $(FLOW_DIR)/reports/ihp-sg13g2/$(LEVEL)/base/congestion_post_recover_power.rpt
runs/$(LEVEL)_routed_congestion.png: $(B)/grt.odb
	LAYOUT_DB=$< LAYOUT_DEF=$(B)/grt.def $(run_layout_script) flow/common/write_views.tcl
	python3 $(CONGESTION_MAP) --def $(B)/grt.def --guide $(RESULTS)/route.guide \
	  $(addprefix --lef ,$(ADDITIONAL_LEFS)) --table $(B)/congestion_regions.txt --out $@ \
	  $$(test -f $(GRT_CONGESTION) && echo --report $(GRT_CONGESTION))

ROUTED_PICTURE_ENV ?= LAYOUT_RESOLUTION=2.0
ROUTED_PICTURE_TCL ?= flow/common/picture.tcl
runs/$(LEVEL)_routed.png: $(B)/final.def
	LAYOUT_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(ADDITIONAL_LEFS)" LAYOUT_DEF=$< LAYOUT_IMAGE=$@ $(ROUTED_PICTURE_ENV) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash $(ROUTED_PICTURE_TCL)

# Timing of the stages behind the tree
stage_report = SLOW_LIBS="$(STDCELL_SLOW_LIB) $(ADDITIONAL_SLOW_LIBS)" FAST_LIBS="$(STDCELL_FAST_LIB) $(ADDITIONAL_FAST_LIBS)" \
  LAYOUT_SDC=$(FUNC_SDC) $(run_layout_script) flow/common/report_stage.tcl
$(B)/cts_timing.rpt: $(B)/cts.odb
	LAYOUT_DB=$< LAYOUT_PARASITICS=placement $(stage_report) > $@
	grep -E "worst slack|TNS|SRAM hold" $@

$(B)/grt_timing.rpt: $(B)/grt.odb
	LAYOUT_DB=$< LAYOUT_PARASITICS=global_route $(stage_report) > $@
	grep -E "worst slack|TNS|SRAM hold" $@

$(B)/final_timing.rpt: $(B)/final.odb
	LAYOUT_DB=$< LAYOUT_PARASITICS=$(RESULTS)/6_final.spef $(stage_report) > $@
	grep -E "worst slack|TNS|SRAM hold" $@

# The README's small layout picture, scaled from the top's latest picture
README_PICTURE_SOURCE ?= runs/mda_top_routed.png
runs/readme_layout.png: $(README_PICTURE_SOURCE)
	convert $< -resize 480x -colors 64 $@

# The top's supply points for sign-off, written from its routed DEF, and the
# check that the committed ones are those of the DEF just built
.PHONY: power-sources check-power-sources
power-sources: build/mda_top/final.def
	python3 scripts/power_sources.py --def $< > signoff/mda_top.power.toml
check-power-sources:
	python3 scripts/power_sources.py --def build/mda_top/final.def | diff signoff/mda_top.power.toml - \
	  || { echo "FAIL signoff/mda_top.power.toml is not that of build/mda_top/final.def (make power-sources)"; exit 1; }

# The 133 MHz grade's top drops into the released top's slot: same outline,
# pins, pin order and supply points. The check must also fail on moved pins.
.PHONY: check-footprint-133
check-footprint-133: views-mda_top views-mda_top_133
	python3 scripts/check_footprint.py --ref-def build/mda_top/final.def --ref-lef build/mda_top/views/mda_top.lef \
	  --def build/mda_top_133/final.def --lef build/mda_top_133/views/mda_top_133.lef | tee build/mda_top_133/footprint.txt
	python3 scripts/test_check_footprint.py --def build/mda_top_133/final.def --lef build/mda_top_133/views/mda_top_133.lef

# Spare clusters of a routed level. The check must also fail with its reach
# set just below the farthest register that it measured.
check-spares-%:
	python3 scripts/spare_reach.py --def build/$*/final.def --targets flow/$*/targets.toml | tee build/$*/spares.txt
	farthest=$$(sed -n 's/^\(PASS\|FAIL\)  reach: .* at \([0-9.]*\) um from .*/\2/p' build/$*/spares.txt); \
	test -n "$$farthest"; \
	if out=$$(python3 scripts/spare_reach.py --def build/$*/final.def --targets flow/$*/targets.toml \
	    --reach-um $$(awk "BEGIN {print $$farthest - 0.1}")); then \
	  echo "FAIL the spare check passed with its reach below $$farthest um"; exit 1; fi; \
	grep '^FAIL  reach' <<< "$$out"
	echo "spare check of $* ran, and failed as it must with a shorter reach"
	! grep -q '^FAIL' build/$*/spares.txt

# Picture of a routed level's spare clusters with their 150 um reach
spare-map-%:
	python3 scripts/spare_map.py --def build/$*/final.def --lef build/mda_corr/views/mda_corr.lef \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef --out runs/$*_spares.png

# The ECO partition's spares, with those that the change took into use
check-spares-eco:
	python3 scripts/spare_reach.py --def build/mda_corr_eco/final.def --targets flow/mda_corr/targets.toml \
	  | tee build/mda_corr_eco/spares.txt

# The top's spares after its change, with those that it took into use
check-spares-eco2:
	python3 scripts/spare_reach.py --def build/mda_top_eco2/final.def --targets flow/mda_top/targets.toml \
	  | tee build/mda_top_eco2/spares.txt

# Picture of the throttle flag's spares and rerouted nets in the logic strip
eco-map-eco2:
	python3 scripts/eco_map.py --def build/mda_top_eco2/final.def --report build/mda_top_eco2/eco_report.txt \
	  --lef build/mda_corr_eco/views/mda_corr.lef \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	  --window 1050 500 1500 1700 --width 500 --out runs/mda_top_eco2_change.png

# Final floorplan check of a routed level
check-final-%:
	python3 scripts/check_floorplan.py --level $* --def build/$*/final.def --config flow/$*/config.mk --stage final

# Every level from a clean checkout to GDS, the sign-off command on each, and
# the project's own checks. Every step runs, and the target fails if any did.
SIGNOFF_STEPS = signoff-mda_corr views-mda_corr gds-mda_top check-power-sources signoff-mda_top views-mda_top \
  flat-timing clock-report scan-shift-mda_corr scan-shift-mda_top xprop-mda_corr xprop-mda_top \
  check-final-mda_corr check-final-mda_top check-spares-mda_corr check-spares-mda_top signoff-eco check-spares-eco \
  flat-timing-eco \
  scan-shift-eco-mda_corr scan-shift-eco-mda_top xprop-eco-mda_corr xprop-eco-mda_top \
  signoff-eco2 check-final-eco2 check-spares-eco2 flat-timing-eco2 scan-shift-eco2 scan-free-spare-eco2 xprop-eco2 \
  signoff-mda_corr_133 views-mda_corr_133 signoff-mda_top_133 views-mda_top_133 check-footprint-133 \
  flat-timing-133 check-budgets-133 clock-report-133 sram-hold-mda_corr_133 sram-hold-mda_top_133 \
  scan-shift-133-mda_corr scan-shift-133-mda_top xprop-133-mda_corr xprop-133-mda_top \
  check-final-mda_corr_133 check-final-mda_top_133 check-spares-mda_corr_133 check-spares-mda_top_133 \
  handoff
.PHONY: signoff
signoff:
	@status=0; for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "make signoff: $$step failed"; status=1; }; \
	done; exit $$status

# Hand-off views, budgets, pin orders and reports of both levels
include handoff.mk
