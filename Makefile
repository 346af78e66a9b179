# ---------------------------------------------------------------
# Makefile  Build, test and sign-off entry points
# ---------------------------------------------------------------

SIGNOFF_CONFIG := signoff/ijssel_hlr.toml
PYTHON         ?= python3
FLOW_CORES     ?= 8
export FLOW_CORES
export TMPDIR ?= /tmp

include flow/flow.mk

.PHONY: ci model-test cases check-cases bench bench-mutants early check-floorplan check-floorplan-bad signoff reset-xcheck reset-xcheck-bad clock-report stall-paths stall-paths-bad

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

# ---------------------------------------------------------------
# Bench and sign-off
# ---------------------------------------------------------------

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

bench-mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(FLOW_CORES) --out build/signoff/ci

early: global_place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb

check-floorplan: check_floorplan

check-floorplan-bad: check_floorplan_bad

signoff:
	signoff run $(SIGNOFF_CONFIG)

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
