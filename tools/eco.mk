# Invalid-mark ECO on the routed partition, and the top around it, included by the Makefile.
# The change is wired from the partition's spare cells, on the layers of ECO_LAYERS alone.
# (make synth-eco route-eco views-eco signoff-eco flat-timing-eco)

ECO_B = build/mda_corr_eco
ECO_TOP_B = build/mda_top_eco
ECO_TREE ?= build/eco/tree

# The frozen databases are named by their absolute paths, which no rule of
# the Makefile matches, so that make never tries to remake them.
ECO_FROZEN = $(PROJECT_ROOT)/build/mda_corr
ECO_FROZEN_TOP = $(PROJECT_ROOT)/build/mda_top
ECO_FROZEN_RESULTS = $(ECO_FROZEN)/flow/results/ihp-sg13g2/mda_corr/base
ECO_FROZEN_TOP_RESULTS = $(ECO_FROZEN_TOP)/flow/results/ihp-sg13g2/mda_top/base
ECO_RESULTS = $(ECO_B)/flow/results/ihp-sg13g2/mda_corr/base
ECO_TOP_RESULTS = $(ECO_TOP_B)/flow/results/ihp-sg13g2/mda_top/base

ECO_RTL_FILES = $(addprefix $(ECO_TREE)/,$(shell python3 -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/mda_corr.json))
ECO_LIBS = $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
ECO_REGISTERS = u_peak.pk_mark_q$$_DFFE_PN0P_
# Layers that the change may route on; Metal5 and above are held
ECO_LAYERS = Metal2-Metal4
ECO_HELD_LAYERS = Metal5 Via4 TopMetal1 TopVia1

# Each make call runs for one level, with the ECO's folders in place of the
# frozen ones, so the stock rules and settings serve unchanged.
eco_corr_make = $(call level_make,mda_corr) B=$(ECO_B) LEVEL_BUILD=$(PROJECT_ROOT)/$(ECO_B)
eco_top_make = $(call level_make,mda_top) B=$(ECO_TOP_B) LEVEL_BUILD=$(PROJECT_ROOT)/$(ECO_TOP_B) \
  CORR_VIEWS=$(PROJECT_ROOT)/$(ECO_B)/views CORR_GDS=$(PROJECT_ROOT)/$(ECO_B)/final.gds

.PHONY: synth-eco route-eco views-eco gds-top-eco signoff-eco flat-timing-eco

# Synthesis of the patched RTL, by the partition's own recipe
synth-eco: $(if $(filter build/eco/tree,$(ECO_TREE)),eco-tree)
	test -d $(ECO_TREE) || { echo "FAIL no patched tree at $(ECO_TREE) (make eco-tree)"; exit 1; }
	+$(eco_corr_make) RTL_FILES="$(ECO_RTL_FILES)" synth

# These rules are left out of the calls that run with the ECO's folder as B,
# where the Makefile's own rules for the same files apply.
ifneq ($(B),$(ECO_B))

# Cones of the registers that the change touches, checked against the
# frozen synthesis
$(ECO_B)/eco/cone.txt: $(ECO_B)/synth.v flow/eco/cones.py $(ECO_FROZEN)/synth.v $(ECO_FROZEN)/final.v
	mkdir -p $(@D)
	python3 flow/eco/cones.py $(addprefix --lib ,$(ECO_LIBS)) --frozen $(ECO_FROZEN)/synth.v --new $(ECO_B)/synth.v \
	  --layout $(ECO_FROZEN)/final.v --expect '$(ECO_REGISTERS)' --out $@ | tee $(@D)/cone.log

$(ECO_B)/eco.hash: $(ECO_B)/eco/cone.txt FORCE
	$(call stamp,$(ECO_FROZEN)/final.odb $(ECO_FROZEN_RESULTS)/5_route.sdc $(ECO_B)/eco/cone.txt \
	  flow/eco/eco_spares.tcl tools/eco.mk tools/tools.mk $(FUNC_SDC) $(FASTROUTE_TCL) $(PRE_GLOBAL_ROUTE_TCL),Routing|Finishing)

# The ECO stage writes the routed database in place of the flow's routing stage
$(ECO_B)/route.odb: $(ECO_B)/eco.hash $(ECO_B)/eco/cone.txt
	mkdir -p $(ECO_RESULTS) $(ECO_B)/eco
	rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_*
	cp $(ECO_FROZEN_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	ECO_START_DB=$(ECO_FROZEN)/final.odb ECO_CONE=$(ECO_B)/eco/cone.txt ECO_DB=$(ECO_RESULTS)/5_route.odb \
	  ECO_LIBS="$(ECO_LIBS)" ECO_SDC=$(FUNC_SDC) ECO_REPORT=$(ECO_B)/eco_report.txt ECO_REPORTS=$(ECO_B)/eco \
	  ECO_LAYERS=$(ECO_LAYERS) $(run_layout_script) flow/eco/eco_spares.tcl 2>&1 | tee $(ECO_B)/eco/eco_route.log
	cp $(ECO_RESULTS)/5_route.odb $@

# Final database, DEF, netlist, parasitics and merged GDS by the stock rules
# of the level, which take the ECO's routed database as their start
$(ECO_B)/final.def: $(ECO_B)/route.odb
	rm -f $(ECO_B)/final.odb $(ECO_B)/final.def $(ECO_B)/final.v $(ECO_B)/final.gds
	+$(eco_corr_make) -o $(ECO_B)/route.odb $(ECO_B)/final.def $(ECO_B)/final.gds
	python3 flow/eco/cones.py $(addprefix --lib ,$(ECO_LIBS)) --frozen $(ECO_B)/synth.v --new $(ECO_B)/final.v \
	  --inserted-port 'scan_out*' --spare 'spare_*' --expect | tee $(ECO_B)/eco/final_check.log

.PHONY: eco-route-stage
eco-route-stage: $(ECO_B)/final.def
	cp $(ECO_RESULTS)/6_final.spef $(ECO_B)/final.spef
	python3 flow/eco/rerouted.py --start $(ECO_FROZEN)/final.def --final $(ECO_B)/final.def \
	  --report $(ECO_B)/eco_report.txt --held $(ECO_HELD_LAYERS) > /dev/null
	grep -E '^[a-z]' $(ECO_B)/eco_report.txt
	cp $(ECO_B)/eco_report.txt $(ECO_B)/eco/held_case.txt
	if python3 flow/eco/rerouted.py --start $(ECO_FROZEN)/final.def --final $(ECO_B)/final.def \
	    --report $(ECO_B)/eco/held_case.txt --held $(ECO_HELD_LAYERS) Metal3 > /dev/null; then \
	  echo "FAIL the held-layer check passed a change on Metal3"; exit 1; fi
	echo "the held-layer check rejected a change on Metal3, as it must"

endif

# The layout steps read the partition's own settings, whatever LEVEL is
route-eco: synth-eco
	+$(call level_make,mda_corr) eco-route-stage

# Views for the top, each corner in a session of its own, as for the frozen partition
views-eco: route-eco
	+$(eco_corr_make) -o $(ECO_B)/final.odb views

# The top keeps its netlist and layout, database and parasitics included, and
# its GDS is merged again with the ECO partition's. Copies are renewed only when they differ, so that make's
# dates follow content.
ECO_TOP_COPIES = $(ECO_FROZEN_TOP)/synth.v:$(ECO_TOP_B)/synth.v $(ECO_FROZEN_TOP)/final.def:$(ECO_TOP_B)/final.def \
  $(ECO_FROZEN_TOP)/final.odb:$(ECO_TOP_B)/final.odb $(ECO_FROZEN_TOP)/final.v:$(ECO_TOP_B)/final.v \
  $(ECO_FROZEN_TOP_RESULTS)/6_final.def:$(ECO_TOP_RESULTS)/6_final.def \
  $(ECO_FROZEN_TOP_RESULTS)/6_final.spef:$(ECO_TOP_RESULTS)/6_final.spef
gds-top-eco: views-eco $(ECO_TOP_B)/frozen_start.def
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_B)/flow/logs/ihp-sg13g2/mda_top/base
	$(foreach pair,$(ECO_TOP_COPIES),cmp -s $(subst :, ,$(pair)) || cp $(subst :, ,$(pair));)
	+$(eco_top_make) -o $(ECO_TOP_B)/final.def $(ECO_TOP_B)/final.gds
	$(foreach pair,$(ECO_TOP_COPIES),cmp $(subst :, ,$(pair));)
	echo "the top's netlist and DEF are the frozen ones"

# Start of the top's [frozen] table: the frozen top routed, ahead of its fill
# cells. Sign-off refuses a start that is the final layout itself, and the
# ECO's top is the frozen final layout byte for byte.
$(ECO_TOP_B)/frozen_start.def: $(ECO_FROZEN_TOP_RESULTS)/5_2_route.odb
	mkdir -p $(@D)
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(run_layout_script) flow/common/write_views.tcl

# Both sign-off configurations, whole and one after the other
signoff-eco: gds-top-eco
	signoff run signoff/mda_corr_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	signoff run signoff/mda_top_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# Flat timing with the ECO partition in all four places
flat-timing-eco:
	+$(MAKE) --no-print-directory flat-timing FLAT_DIR=build/flat_eco CORR_SIGNOFF=build/signoff/mda_corr_eco \
	  TOP_SIGNOFF=build/signoff/mda_top_eco FLAT_CORR_LEF=$(ECO_B)/views/mda_corr.lef

# Scan shift and four-state runs on the ECO's netlists. The ECO keeps the
# partition's chains, so the frozen stitch reports still describe them.
ECO_SCAN = SCAN_NETLIST_mda_corr=$(ECO_B)/final.v SCAN_NETLIST_mda_top=$(ECO_TOP_B)/final.v SCAN_DIR=build/scan_eco
scan-shift-eco-%: gds-top-eco
	+$(MAKE) --no-print-directory scan-shift-$* $(ECO_SCAN)
xprop-eco-%: gds-top-eco
	+$(MAKE) --no-print-directory xprop-$* $(ECO_SCAN)
