# ---------------------------------------------------------------
# grade.mk  Release 2.0, the 7.5 ns grade, built in a project copy
# ---------------------------------------------------------------

GRADE_BUILD   ?= $(FLOW_ROOT)/build/g133
GRADE_SOURCE   = $(GRADE_BUILD)/src
GRADE_RESULTS  = $(GRADE_BUILD)/flow/results
GRADE_CONFIG  ?= signoff/ijssel_hlr_133.toml
GRADE_RELEASE ?= $(FLOW_RESULTS)/6_final.odb

# Every stage runs in the copy, which reads its own constraints and
# scripts; FLOW_BUILD, FLOW_RESULTS and HLR_* of this level stay out.
GRADE_MAKE = env -u FLOW_BUILD -u FLOW_RESULTS -u HLR_ROOT -u HLR_BUILD -u HLR_PLAN \
             $(MAKE) --no-print-directory -C $(GRADE_SOURCE) FLOW_CORES=$(FLOW_CORES)

.PHONY: grade-source grade-place grade-gds grade-handoff grade-pins grade-bench-mutants grade-early \
        grade-floorplan grade-floorplan-bad grade-scan-shift grade-scan-shift-bad grade-reset-xcheck \
        grade-utilization grade-clock-report grade-clock-report-bad grade-stall-paths grade-stall-paths-bad \
        grade-supply-pins

grade-source:
	bash grade/source.sh $(patsubst $(FLOW_ROOT)/%,%,$(GRADE_SOURCE))

# ---------------------------------------------------------------
# Flow and views
# ---------------------------------------------------------------

grade-place: grade-source
	$(GRADE_MAKE) global_place

grade-gds: grade-source
	$(GRADE_MAKE) gds

grade-handoff: grade-source
	$(GRADE_MAKE) handoff_views HANDOFF_DIR=$(GRADE_BUILD)/handoff

# The committed pin list must equal what the release 1.0 database gives
grade-pins:
	@[ -s $(GRADE_RELEASE) ] || { echo "grade: $(GRADE_RELEASE) is missing"; exit 1; }
	mkdir -p $(GRADE_BUILD)
	openroad -python -exit grade/release_pins.py $(GRADE_RELEASE) $(GRADE_BUILD)/release_pins.txt
	diff grade/release_pins.txt $(GRADE_BUILD)/release_pins.txt

# ---------------------------------------------------------------
# Sign-off groups for CI
# ---------------------------------------------------------------

grade-bench-mutants: grade-source
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j $(FLOW_CORES) --out build/signoff/ci-133

grade-early: grade-place
	signoff run $(GRADE_CONFIG) --early $(GRADE_RESULTS)/3_3_place_gp.odb --out build/signoff/early-133

# The grade's own ceiling of 56% on starting utilization
grade-floorplan: grade-place
	$(GRADE_MAKE) check_floorplan UTILIZATION_MAX=56

grade-floorplan-bad: grade-place
	$(GRADE_MAKE) check_floorplan_bound_bad
	$(GRADE_MAKE) check_floorplan_bad

# ---------------------------------------------------------------
# Project checks on the grade's database, from the copy
# ---------------------------------------------------------------

grade-scan-shift:
	$(GRADE_MAKE) scan-shift

grade-scan-shift-bad:
	$(GRADE_MAKE) scan-shift-bad

grade-reset-xcheck: grade-source
	$(GRADE_MAKE) reset-xcheck

grade-utilization:
	cd $(GRADE_SOURCE) && openroad -python -exit scripts/utilization.py $(GRADE_RESULTS) --utilization-max 56 \
	  --reference $(FLOW_RESULTS)/2_floorplan.odb --report $(GRADE_BUILD)/util/utilization.rpt

grade-clock-report:
	$(GRADE_MAKE) clock-report

# The grade's database timed with release 1.0's constraints must fail
GRADE_PERIOD_LINE = clk period 8.333 ns differs from the design's 7.500 ns

grade-clock-report-bad:
	rm -rf $(GRADE_BUILD)/clock/release_constraints
	! env HLR_CONSTRAINTS=$(FLOW_ROOT)/constraints HLR_CHECK_OUT=build/clock/release_constraints \
	  $(GRADE_MAKE) clock-report
	grep -q "^clock report (slow): $(GRADE_PERIOD_LINE)$$" $(GRADE_BUILD)/clock/release_constraints/slow.log
	grep -q "^clock report (fast): $(GRADE_PERIOD_LINE)$$" $(GRADE_BUILD)/clock/release_constraints/fast.log

GRADE_PARASITICS = $(FLOW_ROOT)/build/signoff/ijssel_hlr_133/parasitics

grade-stall-paths:
	env HLR_PARASITICS=$(GRADE_PARASITICS) $(GRADE_MAKE) stall-paths

grade-stall-paths-bad:
	rm -rf $(GRADE_BUILD)/stall/release_constraints
	! env HLR_CONSTRAINTS=$(FLOW_ROOT)/constraints HLR_CHECK_OUT=build/stall/release_constraints \
	  HLR_PARASITICS=$(GRADE_PARASITICS) $(GRADE_MAKE) stall-paths
	grep -q "^stall paths (slow): $(GRADE_PERIOD_LINE)$$" $(GRADE_BUILD)/stall/release_constraints/slow.log
	grep -q "^stall paths (fast): $(GRADE_PERIOD_LINE)$$" $(GRADE_BUILD)/stall/release_constraints/fast.log
	env HLR_PARASITICS=$(GRADE_PARASITICS) $(GRADE_MAKE) stall-paths-bad

# TopMetal1 straps of the grade's abstract against release 1.0's
grade-supply-pins:
	$(MAKE) --no-print-directory supply-pins SUPPLY_LEF=$(GRADE_BUILD)/handoff/ijssel_hlr.lef \
	  SUPPLY_RELEASE_LEF=$(FLOW_ROOT)/build/handoff/ijssel_hlr.lef
