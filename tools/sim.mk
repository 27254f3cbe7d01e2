# Simulator commands for the testbenches, included by the Makefile

SIM_TESTS ?= workload looks frames fullscale drops regport backpressure
SIM_PERIOD ?= 8.503
SIM_DIR ?= build/sim
SIM_JOBS ?= 4

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

SIM_RTL := rtl/common/mda_pkg.sv \
	$(filter-out rtl/common/mda_pkg.sv,$(wildcard rtl/common/*.sv)) \
	$(wildcard rtl/corr/*.sv) \
	$(wildcard rtl/top/*.sv)

SIM_KIT := $(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(CELL_MODELS)/sg13g2_stdcell.v \
	$(CELL_MODELS)/sg13g2_udp.v

SIM_CASES := $(wildcard tests/cases/*.txt)

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j $(SIM_JOBS)
POPPY_FLAGS := -nospecify --threads 1 --build-threads $(SIM_JOBS)

# A run passes when it prints BENCH PASS and no error line.
define sim_judge
	if grep -q '^BENCH PASS' $(1) && ! grep -q -E '^ERROR|BENCH FAIL|%Error|Assertion failed' $(1); \
	then echo "pass $(1)"; else echo "FAIL $(1)"; fi
endef

.PHONY: bench-verilator bench-sim bench-unit bench-cases

bench-cases:
	python3 tests/cases/gen_cases.py

$(SIM_DIR)/top.f: $(SIM_RTL) tb/mda_tb.sv
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_RTL) $(SIM_KIT) tb/mda_tb.sv > $@

$(SIM_DIR)/unit.f: $(SIM_RTL) tb/shift_fit_tb.sv
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_RTL) $(SIM_KIT) tb/shift_fit_tb.sv > $@

$(SIM_DIR)/verilator/mda_tb: $(SIM_DIR)/top.f
	verilator $(VERILATOR_FLAGS) --top-module mda_tb -f $< -Mdir $(SIM_DIR)/verilator -o mda_tb \
		> $(SIM_DIR)/verilator_build.log 2>&1 || (tail -20 $(SIM_DIR)/verilator_build.log; exit 1)

bench-verilator: $(SIM_DIR)/verilator/mda_tb $(SIM_CASES)
	@status=0; for test in $(SIM_TESTS); do \
		log=$(SIM_DIR)/verilator_$$test.log; \
		start=$$(date +%s%N); \
		timeout 300 $(SIM_DIR)/verilator/mda_tb +test=$$test +period_ns=$(SIM_PERIOD) > $$log 2>&1 || true; \
		echo "$$test $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
		result=$$($(call sim_judge,$$log)); echo "$$result"; \
		case "$$result" in pass*) ;; *) status=1 ;; esac; \
	done; exit $$status

bench-sim: $(SIM_DIR)/top.f $(SIM_CASES)
	@status=0; for test in $(SIM_TESTS); do \
		log=$(SIM_DIR)/poppy_$$test.log; \
		start=$$(date +%s%N); \
		timeout 900 poppy sim $(POPPY_FLAGS) --cache $(SIM_DIR)/poppy_cache -f $(SIM_DIR)/top.f --top mda_tb \
			+test=$$test +period_ns=$(SIM_PERIOD) > $$log 2>&1 || true; \
		echo "$$test $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
		result=$$($(call sim_judge,$$log)); echo "$$result"; \
		case "$$result" in pass*) ;; *) status=1 ;; esac; \
	done; exit $$status

bench-unit: $(SIM_DIR)/unit.f tests/cases/shift_fit.txt
	verilator $(VERILATOR_FLAGS) --top-module shift_fit_tb -f $(SIM_DIR)/unit.f -Mdir $(SIM_DIR)/unit -o shift_fit_tb \
		> $(SIM_DIR)/unit_build.log 2>&1 || (tail -20 $(SIM_DIR)/unit_build.log; exit 1)
	$(SIM_DIR)/unit/shift_fit_tb +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/verilator_unit.log 2>&1
	poppy sim $(POPPY_FLAGS) -f $(SIM_DIR)/unit.f --top shift_fit_tb +period_ns=$(SIM_PERIOD) \
		> $(SIM_DIR)/poppy_unit.log 2>&1
	@status=0; for log in $(SIM_DIR)/verilator_unit.log $(SIM_DIR)/poppy_unit.log; do \
		result=$$($(call sim_judge,$$log)); echo "$$result"; \
		case "$$result" in pass*) ;; *) status=1 ;; esac; \
	done; exit $$status
