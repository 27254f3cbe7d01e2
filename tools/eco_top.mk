# Throttle-flag ECO on the routed top, around the ECO partitions, included by the Makefile.
# It starts from release 1.2's top, takes one spare flop and a few spare gates by metal alone,
# puts the flop on a scan chain and routes the touched nets on the layers of ECO2_LAYERS.
# (make synth-eco2 route-eco2 signoff-eco2 flat-timing-eco2)

ECO2_B = build/mda_top_eco2
ECO2_TREE ?= build/eco2/tree
ECO2_RESULTS = $(ECO2_B)/flow/results/ihp-sg13g2/mda_top/base
ECO2_RTL_FILES = $(addprefix $(ECO2_TREE)/,$(shell python3 -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json))
ECO2_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
ECO2_LIBS = $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(ECO2_SRAM_LIBS)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(ECO2_SRAM_LIBS)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(PROJECT_ROOT)/$(ECO_B)/views/mda_corr_slow.lib
ECO2_REGISTERS = u_shift_fit.res_data[14]$$_DFFE_PP0P_
ECO2_NEW_REGISTERS = u_shift_fit.throttled$$_DFF_PP0_
# What one spare cluster holds (flow/hooks/spares.tcl)
ECO2_SPARE_CELLS = sg13g2_sdfrbpq_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand3_1 sg13g2_nor2_1 sg13g2_a21oi_1 \
  sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xnor2_1
ECO2_SPARE_FLOP = sg13g2_sdfrbpq_1
# Layers that the change may route on; Metal5 and above are held
ECO2_LAYERS = Metal2-Metal4
ECO2_HELD_LAYERS = Metal5 Via4 TopMetal1 TopVia1 TopMetal2 TopVia2
# A new net longer than this gets two spare inverters near its middle
ECO2_REPEAT_UM = 400
# and no tie net that the change touches may span more than this
ECO2_TIE_SPAN_UM = 200
ECO2_BASE_LEVELS = mda_corr=$(ECO_FROZEN) mda_corr_eco=$(PROJECT_ROOT)/$(ECO_B) mda_top=$(ECO_FROZEN_TOP)

eco2_top_make = $(call level_make,mda_top) B=$(ECO2_B) LEVEL_BUILD=$(PROJECT_ROOT)/$(ECO2_B) \
  CORR_VIEWS=$(PROJECT_ROOT)/$(ECO_B)/views CORR_GDS=$(PROJECT_ROOT)/$(ECO_B)/final.gds

eco2_layout = ECO_START_DB=$(ECO_FROZEN_TOP)/final.odb ECO_LIBS="$(ECO2_LIBS)" ECO_HELD_NETS=$(ECO2_B)/eco/held_nets.txt \
  ECO_SDC=$(FUNC_SDC) ECO_REPORTS=$(ECO2_B)/eco ECO_LAYERS=$(ECO2_LAYERS) ECO_SPARE_FLOP=$(ECO2_SPARE_FLOP) \
  ECO_ROUTE_SETTINGS=flow/hooks/pre_global_route.tcl \
  ECO_REPEAT_UM=$(ECO2_REPEAT_UM) ECO_TIE_SPAN_UM=$(ECO2_TIE_SPAN_UM) ECO_CHAIN_RECORD_IN=$(ECO2_B)/eco/chains_before.txt

.PHONY: synth-eco2 route-eco2 views-eco2 signoff-eco2 flat-timing-eco2 eco2-route-stage

# Synthesis of the tree with both changes, by the top's own recipe, against
# the ECO partition's views
synth-eco2: $(if $(filter build/eco2/tree,$(ECO2_TREE)),eco2-tree) views-eco
	test -d $(ECO2_TREE) || { echo "FAIL no patched tree at $(ECO2_TREE) (make eco2-tree)"; exit 1; }
	+$(eco2_top_make) RTL_FILES="$(ECO2_RTL_FILES)" synth

ifneq ($(B),$(ECO2_B))

# The change starts only from release 1.2's layouts: the frozen partition,
# the ECO partition and the frozen top must be those that its record names
$(ECO2_B)/eco/base.txt: $(ECO_FROZEN)/final.def $(ECO_FROZEN)/final.gds $(PROJECT_ROOT)/$(ECO_B)/final.def \
    $(PROJECT_ROOT)/$(ECO_B)/final.gds $(ECO_FROZEN_TOP)/final.def $(ECO_FROZEN_TOP)/final.gds \
    flow/eco/check_base.py runs/release_1_2.rst
	mkdir -p $(@D) $(@D)/moved_cell
	python3 flow/eco/check_base.py --check $(ECO2_BASE_LEVELS) --record runs/release_1_2.rst | tee $@.new
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  print(re.sub(r"(\+ PLACED \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 1), text, count=1), end="")' \
	  $(ECO_FROZEN_TOP)/final.def > $(@D)/moved_cell/final.def
	ln -sf $(ECO_FROZEN_TOP)/final.gds $(@D)/moved_cell/final.gds
	if python3 flow/eco/check_base.py --check mda_top=$(@D)/moved_cell --record runs/release_1_2.rst \
	    > $(@D)/moved_cell.log; then echo "FAIL the base check passed a top with a cell moved"; exit 1; fi
	grep -m1 'cells digest differs' $(@D)/moved_cell.log
	mv $@.new $@

# Cones of the changed and new registers, mapped onto the clusters' cells,
# and once more unmapped for the stage's bad case
eco2_cones = python3 flow/eco/cones.py $(addprefix --lib ,$(ECO2_LIBS)) --frozen $(ECO_FROZEN_TOP)/synth.v \
  --new $(ECO2_B)/synth.v --layout $(ECO_FROZEN_TOP)/final.v --new-register '$(ECO2_NEW_REGISTERS)' \
  --expect '$(ECO2_REGISTERS)' '$(ECO2_NEW_REGISTERS)'
$(ECO2_B)/eco/cone.txt: $(ECO2_B)/synth.v $(ECO2_B)/eco/base.txt flow/eco/cones.py flow/eco/techmap.py \
    $(ECO_FROZEN_TOP)/synth.v $(ECO_FROZEN_TOP)/final.v
	mkdir -p $(@D)
	$(eco2_cones) --out $(@D)/unmapped_cone.txt > $(@D)/unmapped_cone.log
	$(eco2_cones) --map-onto $(ECO2_SPARE_CELLS) --out $@ | tee $(@D)/cone.log

# Nets of the released top with wiring on the held layers
$(ECO2_B)/eco/held_nets.txt: $(ECO_FROZEN_TOP)/final.def flow/eco/held_nets.py flow/eco/rerouted.py
	mkdir -p $(@D)
	python3 flow/eco/held_nets.py --def $< --held $(ECO2_HELD_LAYERS) --out $@

$(ECO2_B)/eco2.hash: $(ECO2_B)/eco/cone.txt $(ECO2_B)/eco/held_nets.txt FORCE
	$(call stamp,$(ECO_FROZEN_TOP)/final.odb $(ECO_FROZEN_TOP_RESULTS)/5_route.sdc $(ECO2_B)/eco/cone.txt \
	  flow/eco/eco_metal.tcl tools/eco_top.mk tools/tools.mk $(FUNC_SDC) $(FASTROUTE_TCL) flow/hooks/pre_global_route.tcl \
	  $(call stitch_log,mda_top) $(ECO2_B)/eco/held_nets.txt,Routing|Finishing)

# The ECO stage writes the routed database in place of the flow's routing
# stage. It must first stop on the unmapped cone, whose synthesized NAND with
# an inverted input no cluster holds.
$(ECO2_B)/route.odb: $(ECO2_B)/eco2.hash $(ECO2_B)/eco/cone.txt $(ECO2_B)/eco/held_nets.txt
	mkdir -p $(ECO2_RESULTS) $(ECO2_B)/eco
	rm -f $(ECO2_RESULTS)/5_* $(ECO2_RESULTS)/6_*
	cp $(ECO_FROZEN_TOP_RESULTS)/5_route.sdc $(ECO2_RESULTS)/5_route.sdc
	grep -h '^scan chain' $(call stitch_log,mda_top) > $(ECO2_B)/eco/chains_before.txt
	if $(eco2_layout) ECO_CONE=$(ECO2_B)/eco/unmapped_cone.txt ECO_REACH_CLUSTERS=3 \
	    ECO_DB=$(ECO2_B)/eco/unmapped_case.odb ECO_REPORT=$(ECO2_B)/eco/unmapped_case.txt \
	    ECO_CHAIN_RECORD_OUT=$(ECO2_B)/eco/unmapped_case_chains.txt ECO_STOP_AFTER_MAPPING=1 \
	    $(run_layout_script) flow/eco/eco_metal.tcl > $(ECO2_B)/eco/unmapped_case.log 2>&1; then \
	  echo "FAIL the ECO stage built a cone of cells that no cluster holds"; exit 1; fi
	grep -m1 'ECO: no free' $(ECO2_B)/eco/unmapped_case.log
	$(eco2_layout) ECO_CONE=$(ECO2_B)/eco/cone.txt ECO_REACH_CLUSTERS=3 ECO_DB=$(ECO2_RESULTS)/5_route.odb \
	  ECO_REPORT=$(ECO2_B)/eco_report.txt ECO_CHAIN_RECORD_OUT=$(ECO2_B)/eco/chains.txt \
	  $(run_layout_script) flow/eco/eco_metal.tcl 2>&1 | tee $(ECO2_B)/eco/eco_route.log
	cp $(ECO2_RESULTS)/5_route.odb $@

# Final database, DEF, netlist, parasitics and merged GDS by the top's stock
# rules, from the ECO's routed database, and the cones checked again on the
# final netlist with the spare flop in the new register's place
$(ECO2_B)/final.def: $(ECO2_B)/route.odb
	rm -f $(ECO2_B)/final.odb $(ECO2_B)/final.def $(ECO2_B)/final.v $(ECO2_B)/final.gds
	+$(eco2_top_make) -o $(ECO2_B)/route.odb $(ECO2_B)/final.def $(ECO2_B)/final.gds
	python3 flow/eco/cones.py $(addprefix --lib ,$(ECO2_LIBS)) --frozen $(ECO2_B)/synth.v --new $(ECO2_B)/final.v \
	  --inserted-port 'scan_out*' --spare 'spare_*' \
	  $(foreach pair,$(shell sed -n 's/^new register \(.*\) is \(.*\)$$/\2=\1/p' $(ECO2_B)/eco_report.txt),--renamed '$(pair)') \
	  --expect | tee $(ECO2_B)/eco/final_check.log

eco2-route-stage: $(ECO2_B)/final.def
	cp $(ECO2_RESULTS)/6_final.spef $(ECO2_B)/final.spef
	cp $(ECO2_B)/eco/chains.txt $(ECO2_B)/chains.txt
	python3 flow/eco/rerouted.py --start $(ECO_FROZEN_TOP)/final.def --final $(ECO2_B)/final.def \
	  --report $(ECO2_B)/eco_report.txt --held $(ECO2_HELD_LAYERS) > /dev/null
	grep -E '^[a-z]' $(ECO2_B)/eco_report.txt
	cp $(ECO2_B)/eco_report.txt $(ECO2_B)/eco/held_case.txt
	if python3 flow/eco/rerouted.py --start $(ECO_FROZEN_TOP)/final.def --final $(ECO2_B)/final.def \
	    --report $(ECO2_B)/eco/held_case.txt --held $(ECO2_HELD_LAYERS) Metal3 > /dev/null; then \
	  echo "FAIL the held-layer check passed a change on Metal3"; exit 1; fi
	echo "the held-layer check rejected a change on Metal3, as it must"

endif

route-eco2: synth-eco2
	+$(call level_make,mda_top) eco2-route-stage

# Whole sign-off run of the top after both changes
signoff-eco2: route-eco2
	signoff run signoff/mda_top_eco2.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# Flat timing with the ECO partitions and the changed top
flat-timing-eco2:
	+$(MAKE) --no-print-directory flat-timing FLAT_DIR=build/flat_eco2 CORR_SIGNOFF=build/signoff/mda_corr_eco \
	  TOP_SIGNOFF=build/signoff/mda_top_eco2 FLAT_CORR_LEF=$(ECO_B)/views/mda_corr.lef

# Scan shift and four-state runs on the changed top, whose chain record is
# the ECO stage's
ECO2_SCAN = SCAN_NETLIST_mda_corr=$(ECO_B)/final.v SCAN_NETLIST_mda_top=$(ECO2_B)/final.v SCAN_DIR=build/scan_eco2 \
  SCAN_TOP_CHAINS=$(ECO2_B)/chains.txt
scan-shift-eco2: route-eco2
	+$(MAKE) --no-print-directory scan-shift-mda_top $(ECO2_SCAN)
xprop-eco2: route-eco2
	+$(MAKE) --no-print-directory xprop-mda_top $(ECO2_SCAN)

# The floorplan check and the scan tracer accept the spare flop in use on its
# chain, and must refuse a free spare stitched into a chain
check-final-eco2: route-eco2
	python3 scripts/check_floorplan.py --level mda_top --def $(ECO2_B)/final.def --config flow/mda_top/config.mk \
	  --stage final
	python3 scripts/stitch_free_spare.py --def $(ECO2_B)/final.def --out $(ECO2_B)/eco/free_spare.def
	if python3 scripts/check_floorplan.py --level mda_top --def $(ECO2_B)/eco/free_spare.def \
	    --config flow/mda_top/config.mk --stage final > $(ECO2_B)/eco/free_spare_floorplan.log; then \
	  echo "FAIL the floorplan check passed a free spare on a chain"; exit 1; fi
	grep -m1 'still tied' $(ECO2_B)/eco/free_spare_floorplan.log

scan-free-spare-eco2: scan-shift-eco2
	mkdir -p build/scan_eco2/free_spare
	python3 scripts/stitch_free_spare.py --verilog build/scan_eco2/mda_top/mda_top.v --out build/scan_eco2/free_spare/mda_top.v
	if python3 scripts/scan_shift.py trace --top mda_top --netlist build/scan_eco2/mda_top/mda_corr.v \
	    --netlist build/scan_eco2/free_spare/mda_top.v --require mda_corr $(addprefix --liberty ,$(scan_libs_mda_top)) \
	    --out build/scan_eco2/free_spare > build/scan_eco2/free_spare/trace.log; then \
	  echo "FAIL the scan tracer passed a free spare on a chain"; exit 1; fi
	grep -m1 'still tied' build/scan_eco2/free_spare/trace.log
