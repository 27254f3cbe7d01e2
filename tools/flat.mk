# Flat timing and the clock report across both levels, included by the Makefile
# (make flat-timing, make clock-report; FLAT_TOP_STAGE=placed for a top
# that is only placed)

FLAT_DIR ?= build/flat
FLAT_TOP_STAGE ?= routed
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_PARTITIONS ?= u_corr0 u_corr1 u_corr2 u_corr3
FLAT_THREADS ?= 4
FLAT_TIMEOUT ?= 900
# Every driver with a load must have parasitics
FLAT_UNANNOTATED_LIMIT ?= 0
flat_placed = $(filter placed,$(FLAT_TOP_STAGE))

# Sign-off output folders, whose layout/final.v and parasitics/CORNER.spef are read
TOP_SIGNOFF ?= build/signoff/mda_top
CORR_SIGNOFF ?= build/signoff/mda_corr
flat_corner_slow = slow_1p08V_125C
flat_corner_fast = fast_1p32V_m40C

FLAT_SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLAT_LIBS_slow = $(STDCELL_SLOW_LIB) $(FLAT_SRAM_HOME)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(FLAT_SRAM_HOME)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
FLAT_LIBS_fast = $(STDCELL_FAST_LIB) $(FLAT_SRAM_HOME)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(FLAT_SRAM_HOME)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib

FLAT_CORR_NETLIST ?= $(CORR_SIGNOFF)/layout/final.v
FLAT_CORR_SPEF_slow ?= $(CORR_SIGNOFF)/parasitics/$(flat_corner_slow).spef
FLAT_CORR_SPEF_fast ?= $(CORR_SIGNOFF)/parasitics/$(flat_corner_fast).spef

# The top, routed or placed
ifeq ($(FLAT_TOP_STAGE),routed)
FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF_slow ?= $(TOP_SIGNOFF)/parasitics/$(flat_corner_slow).spef
FLAT_TOP_SPEF_fast ?= $(TOP_SIGNOFF)/parasitics/$(flat_corner_fast).spef
else
FLAT_TOP_NETLIST ?= build/mda_top/placed.v
FLAT_TOP_DEF ?= build/mda_top/placed.def
FLAT_TOP_SPEF_slow ?= $(FLAT_DIR)/top_placed.spef
FLAT_TOP_SPEF_fast ?= $(FLAT_DIR)/top_placed.spef
endif
FLAT_CORR_LEF ?= build/mda_corr/views/mda_corr.lef

# The partition's budgets today, from its SDC, for the boundary report
FLAT_BUDGET_LATE_func = 3.4012
FLAT_BUDGET_LATE_shift = 10.0
FLAT_BUDGET_EARLY = 0.0

# Margins of the proposed budgets. The placed top still lacks its tree, its
# routing and its repairs, so it gets the wider one.
FLAT_MARGIN_LATE ?= $(if $(flat_placed),0.5,0.25)
FLAT_MARGIN_EARLY ?= 0.1

FLAT_SDC_func ?= constraints/mda_top.func.sdc
FLAT_SDC_shift ?= constraints/mda_top.shift.sdc

flat_tool = timeout $(FLAT_TIMEOUT) $(FLOW_TOOL) -exit -threads $(FLAT_THREADS)

flat_tool = timeout $(FLAT_TIMEOUT) $(FLOW_TOOL) -exit -threads $(FLAT_THREADS)

# Inputs are copied first, since either level may write them again meanwhile
.PHONY: flat-inputs flat-timing clock-report
flat-inputs: $(if $(flat_placed),$(FLAT_DIR)/top_placed.spef)
	rm -rf $(FLAT_DIR)/inputs && mkdir -p $(FLAT_DIR)/inputs
	for file in $(FLAT_TOP_NETLIST) $(FLAT_CORR_NETLIST) $(foreach corner,$(FLAT_CORNERS),$(FLAT_CORR_SPEF_$(corner)) \
	    $(FLAT_TOP_SPEF_$(corner))); do \
	  test -r $$file || { echo "FAIL missing input $$file"; exit 1; }; \
	  echo "$$file $$(date -r $$file '+%F %T')" >> $(FLAT_DIR)/inputs/sources.txt; \
	done
	cp $(FLAT_TOP_NETLIST) $(FLAT_DIR)/inputs/top.v
	cp $(FLAT_CORR_NETLIST) $(FLAT_DIR)/inputs/corr.v
	$(foreach corner,$(FLAT_CORNERS),cp $(FLAT_CORR_SPEF_$(corner)) $(FLAT_DIR)/inputs/corr_$(corner).spef;)
	$(foreach corner,$(FLAT_CORNERS),cp $(FLAT_TOP_SPEF_$(corner)) $(FLAT_DIR)/inputs/top_$(corner).spef;)
	cat $(FLAT_DIR)/inputs/sources.txt

# The layout tool's estimate_parasitics -spef_file wrote capacitances a
# million times too large and resistances a million times too small for their
# units, so OpenROAD writes the placed top's estimate from its DEF.
$(FLAT_DIR)/top_placed.spef: $(FLAT_TOP_DEF) $(FLAT_CORR_LEF)
	mkdir -p $(@D)
	ESTIMATE_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(FLAT_SRAM_HOME)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(FLAT_CORR_LEF)" \
	  ESTIMATE_LIBS="$(FLAT_LIBS_slow) $(dir $(FLAT_CORR_LEF))mda_corr_slow.lib" ESTIMATE_DEF=$< ESTIMATE_SPEF=$@ \
	  timeout $(FLAT_TIMEOUT) openroad -exit -no_splash -threads $(FLAT_THREADS) scripts/flat_parasitics.tcl > $(FLAT_DIR)/estimate.log
	grep -q '^\*D_NET' $@

# $(call flat_session,MODE,CORNER,SCRIPT,FOLDER[,MORE_SETTINGS])
flat_session = mkdir -p $(4); start=$$(date +%s); \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP_STAGE=$(FLAT_TOP_STAGE) FLAT_REPORTS=$(4) \
  FLAT_PARTITIONS="$(FLAT_PARTITIONS)" FLAT_LIBS="$(FLAT_LIBS_$(2))" \
  FLAT_TOP_NETLIST=$(FLAT_DIR)/inputs/top.v FLAT_CORR_NETLIST=$(FLAT_DIR)/inputs/corr.v \
  FLAT_TOP_SPEF=$(FLAT_DIR)/inputs/top_$(2).spef FLAT_CORR_SPEF=$(FLAT_DIR)/inputs/corr_$(2).spef \
  FLAT_SDC=$(FLAT_SDC_$(1)) FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
  FLAT_BUDGET_LATE=$(FLAT_BUDGET_LATE_$(1)) FLAT_BUDGET_EARLY=$(FLAT_BUDGET_EARLY) \
  FLAT_MARGIN_LATE=$(FLAT_MARGIN_LATE) FLAT_MARGIN_EARLY=$(FLAT_MARGIN_EARLY) \
  $(5) $(flat_tool) $(3) > $(4)/$(notdir $(basename $(3))).log 2>&1 || status=1; \
  echo "$(1) $(2): $$(( $$(date +%s) - start )) s"; \
  grep -E '^(flat|clock|FAIL|PASS)' $(4)/$(notdir $(basename $(3))).log || { tail -5 $(4)/$(notdir $(basename $(3))).log; status=1; };

# Every mode and corner runs, each in a session of its own, before the verdict
flat-timing: flat-inputs
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_session,$(mode),$(corner),scripts/flat_timing.tcl,$(FLAT_DIR)/$(mode)/$(corner)))) \
	exit $$status

# The partition's latency in its own view, from its sign-off figures
flat_view_latency = $(shell python3 -c 'import json, sys; \
  print("%.3f" % json.load(open(sys.argv[1]))["figures"]["clock_arrival_clk_func_$(flat_corner_$(1))_ns"])' \
  $(CORR_SIGNOFF)/report.json 2>/dev/null || echo unknown)

# Clock latency and skew need the top's tree, and read the functional SDC
clock-report: flat-inputs
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_session,func,$(corner),scripts/clock_report.tcl,$(FLAT_DIR)/clocks/$(corner),FLAT_VIEW_LATENCY=$(call flat_view_latency,$(corner)))) \
	exit $$status
