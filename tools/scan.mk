# Scan shift and four-state runs on the layout's netlists, included by the Makefile
# (make scan-shift-mda_corr, make xprop-mda_top)

SCAN_DIR = build/scan
SCAN_TIMEOUT = 900
SCAN_SEED ?= 1
SCAN_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SCAN_CELL_MODELS = $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v

# Per level: the libraries the tracer reads, the SRAM models and the bench's define
scan_libs_mda_corr = $(STDCELL_SLOW_LIB) $(SCAN_SRAM_LIBS)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
scan_libs_mda_top = $(scan_libs_mda_corr) $(SCAN_SRAM_LIBS)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
scan_models_mda_corr = $(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
scan_models_mda_top = $(scan_models_mda_corr) $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
scan_define_mda_top = -D SCAN_TOP
xprop_define_mda_top = -D XPROP_TOP
scan_netlists_mda_corr = mda_corr.v
scan_netlists_mda_top = mda_corr.v mda_top.v

# The stitch's own chain report, partition chains offset by their place on the top's ports
SCAN_CORR_CHAINS ?= $(call stitch_log,mda_corr)
scan_stitch_mda_corr = $(SCAN_CORR_CHAINS):0
# A metal-only change at the top writes a chain record of its own (SCAN_TOP_CHAINS)
SCAN_TOP_CHAINS ?= $(call stitch_log,mda_top)
scan_stitch_mda_top = $(SCAN_TOP_CHAINS):0 $(SCAN_CORR_CHAINS):9,13,17,21
stitch_log = $(firstword $(shell grep -l '^scan chain' build/$(1)/flow/logs/ihp-sg13g2/$(1)/base/3_*.log 2>/dev/null))

# Bad cases
SCAN_CUT_CHAIN_mda_corr = 1
SCAN_CUT_CHAIN_mda_top = 3
SCAN_RESET_REGISTER = pt_start_q
XPROP_FLOATING_mda_corr = u_ctrl.state_q[1]$$_DFF_PN0_
XPROP_FLOATING_mda_top = u_ingest.state[1]$$_DFFE_PP0P_
XPROP_FLOATING_NETLIST_mda_corr = mda_corr.v
XPROP_FLOATING_NETLIST_mda_top = mda_top.v

latest_netlist = $(firstword $(wildcard build/$(1)/final.v build/$(1)/placed.v))
SCAN_NETLIST_mda_corr ?= $(call latest_netlist,mda_corr)
SCAN_NETLIST_mda_top ?= $(call latest_netlist,mda_top)
scan_sim = timeout $(SCAN_TIMEOUT) $(SIM_TOOL) sim $(POPPY_FLAGS) --timescale 1ns/10ps
elapsed = echo "$(1): $$(( $$(date +%s) - $(2) )) s"

# Netlists are copied first, since the layout may write them again meanwhile
scan-netlists-%:
	mkdir -p $(SCAN_DIR)/$*
	test -f "$(SCAN_NETLIST_mda_corr)" || { echo "FAIL no partition netlist in build/mda_corr"; exit 1; }
	cp $(SCAN_NETLIST_mda_corr) $(SCAN_DIR)/$*/mda_corr.v
	echo "$(SCAN_NETLIST_mda_corr)" > $(SCAN_DIR)/$*/sources.txt
	$(if $(filter mda_top,$*),test -f "$(SCAN_NETLIST_mda_top)" || { echo "FAIL no top netlist in build/mda_top"; exit 1; })
	$(if $(filter mda_top,$*),cp $(SCAN_NETLIST_mda_top) $(SCAN_DIR)/$*/mda_top.v)
	$(if $(filter mda_top,$*),echo "$(SCAN_NETLIST_mda_top)" >> $(SCAN_DIR)/$*/sources.txt)

# $(call scan_rejects,LEVEL,CASE,TRACER_MESSAGE): the tracer and the shift run
# must both fail on the bad netlists in CASE, the run with the good chain lengths
define scan_rejects
	if python3 scripts/scan_shift.py trace --top $(1) $(addprefix --netlist $(SCAN_DIR)/$(1)/$(2)/,$(scan_netlists_$(1))) \
	  $(addprefix --liberty ,$(scan_libs_$(1))) --out $(SCAN_DIR)/$(1)/$(2) > $(SCAN_DIR)/$(1)/$(2)/trace.log; then \
	  echo "FAIL the tracer passed the $(2) case"; exit 1; fi
	grep -m 3 -E '$(3)' $(SCAN_DIR)/$(1)/$(2)/trace.log
	printf '%s\n' $(scan_models_$(1)) $(SCAN_CELL_MODELS) $(addprefix $(SCAN_DIR)/$(1)/$(2)/,$(scan_netlists_$(1))) \
	  tb/scan_shift_tb.sv > $(SCAN_DIR)/$(1)/$(2)/files.f
	if $(scan_sim) $(scan_define_$(1)) -f $(SCAN_DIR)/$(1)/$(2)/files.f --top scan_shift_tb \
	  +chains=$(SCAN_DIR)/$(1)/good +mode=shift +seed=$(SCAN_SEED) > $(SCAN_DIR)/$(1)/$(2)/shift.log 2>&1; then \
	  echo "FAIL the shift run passed the $(2) case"; exit 1; fi
	grep -E '^SCAN FAIL: [0-9]+ chains' $(SCAN_DIR)/$(1)/$(2)/shift.log
endef

# Chains traced, shifted with the resets high and with rst_n pulsed, then the
# bad netlists: a chain cut in the middle, the partition reset taken from its
# pt_start port register, and at the top the core reset bypass moved ahead of
# the synchronizer's last flop
scan-shift-%: scan-netlists-%
	cd $(SCAN_DIR)/$* && rm -rf good cut reset bypass && mkdir -p good cut reset bypass
	python3 scripts/scan_shift.py trace --top $* $(addprefix --netlist $(SCAN_DIR)/$*/,$(scan_netlists_$*)) \
	  --require mda_corr $(addprefix --liberty ,$(scan_libs_$*)) \
	  $(addprefix --stitch-report ,$(filter-out :%,$(scan_stitch_$*))) --out $(SCAN_DIR)/$*/good
	printf '%s\n' $(scan_models_$*) $(SCAN_CELL_MODELS) $(addprefix $(SCAN_DIR)/$*/,$(scan_netlists_$*)) \
	  tb/scan_shift_tb.sv > $(SCAN_DIR)/$*/good/files.f
	for mode in shift reset; do \
	  start=$$(date +%s); \
	  $(scan_sim) $(scan_define_$*) -f $(SCAN_DIR)/$*/good/files.f --top scan_shift_tb \
	    +chains=$(SCAN_DIR)/$*/good +mode=$$mode +seed=$(SCAN_SEED) > $(SCAN_DIR)/$*/good/$$mode.log 2>&1 \
	    || { tail -30 $(SCAN_DIR)/$*/good/$$mode.log; echo "FAIL $$mode run"; exit 1; }; \
	  $(call elapsed,$$mode run,$$start); \
	  grep -E '^(scan shift|chain|rst_n|SCAN)' $(SCAN_DIR)/$*/good/$$mode.log; \
	  if ! grep -q '^SCAN PASS' $(SCAN_DIR)/$*/good/$$mode.log || grep -q '^ERROR' $(SCAN_DIR)/$*/good/$$mode.log; then \
	    echo "FAIL $$mode run"; exit 1; fi; \
	done

	cp $(addprefix $(SCAN_DIR)/$*/,$(scan_netlists_$*)) $(SCAN_DIR)/$*/cut/
	python3 scripts/scan_shift.py cut --netlist $(SCAN_DIR)/$*/$(lastword $(scan_netlists_$*)) \
	  --chains $(SCAN_DIR)/$*/good/chains.json --chain $(SCAN_CUT_CHAIN_$*) \
	  --out $(SCAN_DIR)/$*/cut/$(lastword $(scan_netlists_$*))
	$(call scan_rejects,$*,cut,^FAIL chain $(SCAN_CUT_CHAIN_$*): broken)

	cp $(addprefix $(SCAN_DIR)/$*/,$(scan_netlists_$*)) $(SCAN_DIR)/$*/reset/
	python3 scripts/scan_shift.py register-reset --netlist $(SCAN_DIR)/$*/mda_corr.v --register $(SCAN_RESET_REGISTER) \
	  --out $(SCAN_DIR)/$*/reset/mda_corr.v
	$(call scan_rejects,$*,reset,is not held off in shift)

	$(if $(filter mda_top,$*),cp $(addprefix $(SCAN_DIR)/$*/,$(scan_netlists_$*)) $(SCAN_DIR)/$*/bypass/)
	$(if $(filter mda_top,$*),python3 scripts/scan_shift.py unbypass --netlist $(SCAN_DIR)/$*/mda_top.v \
	  --register u_core_reset.stage2 --out $(SCAN_DIR)/$*/bypass/mda_top.v)
	$(if $(filter mda_top,$*),$(call scan_rejects,$*,bypass,is not held off in shift))
	echo "scan shift of $* passed, and every bad netlist failed as it must"

# Four-state run from an unknown start, then the same with one flop's reset floating
xprop-%: scan-netlists-%
	cd $(SCAN_DIR)/$* && rm -rf xprop xprop_bad && mkdir -p xprop xprop_bad
	printf '%s\n' $(scan_models_$*) $(SCAN_CELL_MODELS) $(addprefix $(SCAN_DIR)/$*/,$(scan_netlists_$*)) \
	  tb/xprop_tb.sv > $(SCAN_DIR)/$*/xprop/files.f
	start=$$(date +%s); \
	$(scan_sim) $(xprop_define_$*) -f $(SCAN_DIR)/$*/xprop/files.f --top xprop_tb > $(SCAN_DIR)/$*/xprop/run.log 2>&1 \
	  || { tail -30 $(SCAN_DIR)/$*/xprop/run.log; echo "FAIL four-state run"; exit 1; }; \
	$(call elapsed,four-state run,$$start)
	grep -E '^(xprop|control|data|ID|pair|peak|XPROP)' $(SCAN_DIR)/$*/xprop/run.log
	grep -q '^XPROP PASS' $(SCAN_DIR)/$*/xprop/run.log && ! grep -q '^ERROR' $(SCAN_DIR)/$*/xprop/run.log

	cp $(addprefix $(SCAN_DIR)/$*/,$(scan_netlists_$*)) $(SCAN_DIR)/$*/xprop_bad/
	python3 scripts/xprop.py --netlist $(SCAN_DIR)/$*/$(XPROP_FLOATING_NETLIST_$*) --flop '$(XPROP_FLOATING_$*)' \
	  --out $(SCAN_DIR)/$*/xprop_bad/$(XPROP_FLOATING_NETLIST_$*)
	printf '%s\n' $(scan_models_$*) $(SCAN_CELL_MODELS) $(addprefix $(SCAN_DIR)/$*/xprop_bad/,$(scan_netlists_$*)) \
	  tb/xprop_tb.sv > $(SCAN_DIR)/$*/xprop_bad/files.f
	if $(scan_sim) $(xprop_define_$*) -f $(SCAN_DIR)/$*/xprop_bad/files.f --top xprop_tb \
	  > $(SCAN_DIR)/$*/xprop_bad/run.log 2>&1; then echo "FAIL the four-state run passed a floating reset"; exit 1; fi
	grep -E '^(control|XPROP FAIL)' $(SCAN_DIR)/$*/xprop_bad/run.log
	grep -q '^XPROP FAIL: [0-9]* errors' $(SCAN_DIR)/$*/xprop_bad/run.log
	echo "four-state run of $* passed, and the floating reset failed as it must"
