# Tool commands and options

THREADS ?= 8

# Synthesis
SYNTH_TOOL = gatesyn
SYNTH_DONT_USE = sg13g2_sdf* sg13g2_dl* sg13g2_*gcp* sg13g2_sighold sg13g2_dfrbp_2 \
  sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*
synthesize = SYNTH_THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl

# Layout: the stock flow runs with laypnr in place of openroad
FLOW_TOOL = /usr/local/bin/laypnr
FLOW_TOOL_ARGS = OPENROAD_EXE=$(FLOW_TOOL) NUM_CORES=$(THREADS)
run_layout_script = $(FLOW_TOOL) -exit -threads $(THREADS)

# A constraint that matches nothing only warns while the flow reads the SDC
UNMATCHED_SDC = WARNING STA-0(349|351|354|361|363|366|471)

# Equivalence
REF_TOOL = $(SYNTH_TOOL) ref
EQUIV_TOOL = eqcheck
EQUIV_BUDGET_S = 1200

# Simulation
SIM_TOOL = poppy
simulate = $(SIM_TOOL) sim

# Every tool named here must be installed
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH_TOOL) $(FLOW_TOOL) $(EQUIV_TOOL) $(SIM_TOOL); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool" >&2; exit 1; }; \
	done
