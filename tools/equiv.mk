# Equivalence of the placed netlist with the RTL, by eqcheck
#
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real build folder of the level and reads the
# reference, the netlist and the synthesis stages one folder below it.

EQUIV_CLOCKS = $(shell python3 -c 'import json, sys; print(", ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_JSON))
EQUIV_CONTROL = $(if $(findstring $(comma),$(EQUIV_CLOCKS)),control_rule: off,)
comma = ,

$(B)/equiv/ref.v: $(B)/synth.v
	mkdir -p $(@D)
	$(REF_TOOL) --top $(DESIGN_NAME) --lib $(STDCELL_SLOW_LIB) $(addprefix --lib ,$(ADDITIONAL_SLOW_LIBS)) \
	  $(addprefix --blackbox ,$(SYNTH_BLACKBOXES)) --remove-port scan_out --findings $(B)/equiv/ref.findings -o $@ $(RTL_FILES)

$(B)/equiv/net.v: $(B)/placed.def
	mkdir -p $(@D)
	python3 tools/remove_outputs.py --port scan_out $(B)/placed.v > $@

$(B)/equiv/job.yaml: $(B)/equiv/ref.v $(B)/equiv/net.v
	{ echo "input_paths:"; \
	  echo "  - ['equiv/ref.v', 'equiv/ref.v.boxes']"; \
	  echo "  - ['equiv/net.v', 'equiv/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: ['$(STDCELL_SLOW_LIB)'$(foreach lib,$(ADDITIONAL_SLOW_LIBS),, '$(lib)')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQUIV_CLOCKS)]"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(EQUIV_CONTROL),echo "$(EQUIV_CONTROL)";) \
	  echo "hints: ['synth/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: equiv/report.json"; \
	  echo "log_file: equiv/eqcheck.log"; } > $@

# Only exit 0 is a proof: 2 (no answer) can hide a real fault.
$(B)/equiv/passed: $(B)/equiv/job.yaml
	rm -f $@
	cd $(realpath $(B)) && $(EQUIV_TOOL) --config equiv/job.yaml
	touch $@
