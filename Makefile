# ---------------------------------------------------------------
# Makefile  Build, test and sign-off entry points
# ---------------------------------------------------------------

SIGNOFF_CONFIG := signoff/ijssel_hlr.toml
PYTHON         ?= python3
FLOW_CORES     ?= 8
export FLOW_CORES
export TMPDIR ?= /tmp

include flow/flow.mk
include flow/copy.mk
include eco/eco.mk
include grade/grade.mk
include lp/lp.mk

.PHONY: ci model-test cases check-cases bench bench-mutants early check-floorplan check-floorplan-bad signoff reset-xcheck reset-xcheck-bad clock-report stall-paths stall-paths-bad
.PHONY: clock-report-period-bad stall-paths-period-bad supply-pins supply-pins-bad

ci:
	bash scripts/ci.sh

# ---------------------------------------------------------------
# Reference model and cases
# ---------------------------------------------------------------

model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/make_cases.py

# The committed cases must equal what the generator writes now
check-cases: cases
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain --untracked-files=all -- tests/cases)"

# ---------------------------------------------------------------
# Bench and sign-off
# ---------------------------------------------------------------

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

bench-mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(FLOW_CORES) --out build/signoff/ci

early: global_place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb

check-floorplan: check_floorplan

check-floorplan-bad: check_floorplan_bad

# Every stage from the checkout, the full sign-off and the project checks
signoff:
	bash scripts/signoff.sh

# ---------------------------------------------------------------
# Project checks beside sign-off
# ---------------------------------------------------------------

reset-xcheck:
	bash scripts/reset_xcheck.sh

reset-xcheck-bad:
	bash scripts/reset_xcheck_bad.sh

clock-report:
	bash scripts/clock_report.sh $(FLOW_RESULTS)

stall-paths:
	bash scripts/stall_paths.sh $(FLOW_RESULTS)

# The report must fail with a core clock that no stall path can meet
stall-paths-bad:
	! bash scripts/stall_paths.sh $(FLOW_RESULTS) tests/cases/stall_bad/short_period.sdc

# Both reports must refuse constraints whose clk period is not the design's
PERIOD_BAD_DESIGN = tests/cases/period_bad/design.json
CLOCK_PERIOD_BAD  = $(or $(HLR_CHECK_OUT),build/clock)/period_bad
STALL_PERIOD_BAD  = $(or $(HLR_CHECK_OUT),build/stall)/period_bad

clock-report-period-bad:
	rm -f $(CLOCK_PERIOD_BAD)/slow.log $(CLOCK_PERIOD_BAD)/fast.log
	! HLR_DESIGN_JSON=$(PERIOD_BAD_DESIGN) HLR_CHECK_OUT=$(CLOCK_PERIOD_BAD) bash scripts/clock_report.sh $(FLOW_RESULTS)
	grep -q "^clock report (slow): clk period [0-9.]* ns differs from the design's 6.000 ns$$" $(CLOCK_PERIOD_BAD)/slow.log
	grep -q "^clock report (fast): clk period [0-9.]* ns differs from the design's 6.000 ns$$" $(CLOCK_PERIOD_BAD)/fast.log

stall-paths-period-bad:
	rm -f $(STALL_PERIOD_BAD)/slow.log $(STALL_PERIOD_BAD)/fast.log
	! HLR_DESIGN_JSON=$(PERIOD_BAD_DESIGN) HLR_CHECK_OUT=$(STALL_PERIOD_BAD) bash scripts/stall_paths.sh $(FLOW_RESULTS)
	grep -q "^stall paths (slow): clk period [0-9.]* ns differs from the design's 6.000 ns$$" $(STALL_PERIOD_BAD)/slow.log
	grep -q "^stall paths (fast): clk period [0-9.]* ns differs from the design's 6.000 ns$$" $(STALL_PERIOD_BAD)/fast.log

# The grade's abstract must keep release 1.0's TopMetal1 straps
SUPPLY_LEF         ?= build/g133/handoff/ijssel_hlr.lef
SUPPLY_RELEASE_LEF ?= build/handoff/ijssel_hlr.lef
SUPPLY_BAD         ?= build/supply

supply-pins:
	$(PYTHON) scripts/supply_pins.py $(SUPPLY_LEF) $(SUPPLY_RELEASE_LEF)

supply-pins-bad:
	rm -f $(SUPPLY_BAD)/shifted_strap.lef $(SUPPLY_BAD)/supply_pins_bad.log
	mkdir -p $(SUPPLY_BAD)
	$(PYTHON) tests/cases/supply_pins_bad/shift_strap.py $(SUPPLY_RELEASE_LEF) $(SUPPLY_BAD)/shifted_strap.lef
	! $(PYTHON) scripts/supply_pins.py $(SUPPLY_BAD)/shifted_strap.lef $(SUPPLY_RELEASE_LEF) > $(SUPPLY_BAD)/supply_pins_bad.log
	grep -q "^FAIL VDD TopMetal1 rect .* only in $(SUPPLY_BAD)/shifted_strap.lef (1)$$" $(SUPPLY_BAD)/supply_pins_bad.log
	grep -q "^FAIL VDD TopMetal1 rect .* only in $(SUPPLY_RELEASE_LEF) (1)$$" $(SUPPLY_BAD)/supply_pins_bad.log

.PHONY: scan-shift scan-shift-bad utilization utilization-bad

scan-shift:
	bash scripts/scan_shift.sh $(FLOW_RESULTS)

# The simulation must fail when one flip-flop of chain 3 leaves scan_en
scan-shift-bad:
	rm -f build/scan/bad.odb build/scan/bad/scan_shift.rpt
	mkdir -p build/scan
	openroad -python -exit tests/cases/scan_bad/tie_scan_enable.py $(FLOW_RESULTS)/6_final.odb build/scan/bad.odb
	! bash scripts/scan_shift.sh build/scan/bad.odb build/scan/bad
	grep -q "^FAIL chain 3:" build/scan/bad/scan_shift.rpt

utilization:
	openroad -python -exit scripts/utilization.py $(FLOW_RESULTS)

# The report must fail on the floorplan under an outline 10% too large
utilization-bad:
	rm -f build/util/wide_outline.odb build/util/utilization_bad.rpt
	mkdir -p build/util
	HLR_ODB=$(FLOW_RESULTS)/2_floorplan.odb HLR_OUT=build/util/wide_outline.odb \
	  openroad -exit -no_splash tests/cases/utilization_bad/wide_outline.tcl > build/util/wide_outline.log
	! openroad -python -exit scripts/utilization.py $(FLOW_RESULTS) --start build/util/wide_outline.odb \
	  --report build/util/utilization_bad.rpt
	grep -q "^FAIL start utilization" build/util/utilization_bad.rpt
