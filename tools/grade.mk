# The 133 MHz grade's own runs, included by the Makefile
# (make scan-shift-133-mda_top xprop-133-mda_corr flat-timing-133 clock-report-133)

GRADE_CORR_B = build/mda_corr_133
GRADE_TOP_B = build/mda_top_133

# Scan shift and four-state runs on the grade's netlists and chain records
GRADE_SCAN = SCAN_NETLIST_mda_corr=$(GRADE_CORR_B)/final.v SCAN_NETLIST_mda_top=$(GRADE_TOP_B)/final.v \
  SCAN_DIR=build/scan_133 SCAN_CORR_CHAINS=$(call stitch_log,mda_corr_133) SCAN_TOP_CHAINS=$(call stitch_log,mda_top_133)
.PHONY: scan-shift-133-mda_corr scan-shift-133-mda_top xprop-133-mda_corr xprop-133-mda_top
scan-shift-133-mda_corr: route-mda_corr_133
	+$(MAKE) --no-print-directory scan-shift-mda_corr $(GRADE_SCAN)
scan-shift-133-mda_top: route-mda_top_133
	+$(MAKE) --no-print-directory scan-shift-mda_top $(GRADE_SCAN)
xprop-133-mda_corr: route-mda_corr_133
	+$(MAKE) --no-print-directory xprop-mda_corr $(GRADE_SCAN)
xprop-133-mda_top: route-mda_top_133
	+$(MAKE) --no-print-directory xprop-mda_top $(GRADE_SCAN)

# Flat timing and the clock report across the grade's two levels, from their
# sign-off runs
GRADE_FLAT = FLAT_DIR=build/flat_133 CORR_SIGNOFF=build/signoff/mda_corr_133 TOP_SIGNOFF=build/signoff/mda_top_133 \
  FLAT_CORR_LEF=$(GRADE_CORR_B)/views/mda_corr_133.lef FLAT_SDC_func=constraints/mda_top_133.func.sdc \
  FLAT_SDC_shift=constraints/mda_top_133.shift.sdc
.PHONY: flat-timing-133 clock-report-133
flat-timing-133:
	+$(MAKE) --no-print-directory flat-timing $(GRADE_FLAT)
clock-report-133:
	+$(MAKE) --no-print-directory clock-report $(GRADE_FLAT)

# The partition's port arrivals in flat timing held to its budgets, which
# must also fail with every late budget cut to 0.1 ns
.PHONY: check-budgets-133
check-budgets-133:
	python3 scripts/port_budgets.py --config signoff/mda_corr_133.toml --def $(GRADE_CORR_B)/final.def \
	  --out build/flat_133/budgets.csv
	python3 scripts/check_budgets.py --budgets build/flat_133/budgets.csv --flat build/flat_133 \
	  | tee build/flat_133/budgets.txt
	awk -F, -v OFS=, 'NR > 1 { $$7 = 0.1 } 1' build/flat_133/budgets.csv > build/flat_133/budgets_cut.csv
	if python3 scripts/check_budgets.py --budgets build/flat_133/budgets_cut.csv --flat build/flat_133 \
	    > build/flat_133/budgets_cut.txt; then echo "FAIL the budget check passed budgets of 0.1 ns"; exit 1; fi
	grep -m 1 '^FAIL' build/flat_133/budgets_cut.txt
	echo "budget check ran, and failed as it must on budgets of 0.1 ns"
