# ---------------------------------------------------------------
# grade.mk  Release 2.0, the 7.5 ns grade, built in a project copy
# ---------------------------------------------------------------

GRADE_BUILD   ?= $(FLOW_ROOT)/build/g133
GRADE_CONFIG  ?= signoff/ijssel_hlr_133.toml
GRADE_RELEASE ?= $(FLOW_RESULTS)/6_final.odb

$(eval $(call copy_release,grade,$(GRADE_BUILD),grade/series,$(GRADE_CONFIG),56))

GRADE_SOURCE  = $(grade_SOURCE)
GRADE_RESULTS = $(grade_RESULTS)
GRADE_MAKE    = $(grade_MAKE)

.PHONY: grade-pins grade-clock-report-bad grade-stall-paths grade-stall-paths-bad

# The committed pin list must equal what the release 1.0 database gives
grade-pins:
	@[ -s $(GRADE_RELEASE) ] || { echo "grade: $(GRADE_RELEASE) is missing"; exit 1; }
	mkdir -p $(GRADE_BUILD)
	openroad -python -exit grade/release_pins.py $(GRADE_RELEASE) $(GRADE_BUILD)/release_pins.txt
	diff grade/release_pins.txt $(GRADE_BUILD)/release_pins.txt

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
