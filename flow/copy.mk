# ---------------------------------------------------------------
# copy.mk  Targets of a release built in a project copy
# ---------------------------------------------------------------

# Every stage runs in the copy, which reads its own constraints and
# scripts; FLOW_BUILD, FLOW_RESULTS and HLR_* of this level stay out.
COPY_MAKE = env -u FLOW_BUILD -u FLOW_RESULTS -u HLR_ROOT -u HLR_BUILD -u HLR_PLAN \
            $(MAKE) --no-print-directory -C $(1) FLOW_CORES=$(FLOW_CORES)

# $(1) target prefix, $(2) build folder, $(3) patch series,
# $(4) sign-off configuration, $(5) ceiling on starting utilization
define copy_release

$(1)_SOURCE  = $(2)/src
$(1)_RESULTS = $(2)/flow/results
$(1)_MAKE    = $$(call COPY_MAKE,$(2)/src)

.PHONY: $(1)-source $(1)-place $(1)-gds $(1)-handoff $(1)-bench-mutants $(1)-early \
        $(1)-floorplan $(1)-floorplan-bad $(1)-scan-shift $(1)-scan-shift-bad $(1)-reset-xcheck \
        $(1)-utilization $(1)-clock-report $(1)-stall-paths $(1)-supply-pins

$(1)-source:
	bash scripts/copy_source.sh $$(patsubst $$(FLOW_ROOT)/%,%,$(2)/src) $(3)

# Flow and views
$(1)-place: $(1)-source
	$$($(1)_MAKE) global_place

$(1)-gds: $(1)-source
	$$($(1)_MAKE) gds

$(1)-handoff: $(1)-source
	$$($(1)_MAKE) handoff_views HANDOFF_DIR=$(2)/handoff

# Sign-off groups for CI
$(1)-bench-mutants: $(1)-source
	signoff run $(4) --only lock,design,bench,coverage,mutants -j $$(FLOW_CORES) --out build/signoff/ci-$(1)

$(1)-early: $(1)-place
	signoff run $(4) --early $$($(1)_RESULTS)/3_3_place_gp.odb --out build/signoff/early-$(1)

$(1)-floorplan: $(1)-place
	$$($(1)_MAKE) check_floorplan UTILIZATION_MAX=$(5)

$(1)-floorplan-bad: $(1)-place
	$$($(1)_MAKE) check_floorplan_bound_bad
	$$($(1)_MAKE) check_floorplan_bad

# Project checks on the copy's database
$(1)-scan-shift:
	$$($(1)_MAKE) scan-shift

$(1)-scan-shift-bad:
	$$($(1)_MAKE) scan-shift-bad

$(1)-reset-xcheck: $(1)-source
	$$($(1)_MAKE) reset-xcheck

$(1)-utilization:
	cd $$($(1)_SOURCE) && openroad -python -exit scripts/utilization.py $$($(1)_RESULTS) --utilization-max $(5) \
	  --reference $$(FLOW_RESULTS)/2_floorplan.odb --report $(2)/util/utilization.rpt

$(1)-clock-report:
	$$($(1)_MAKE) clock-report

# TopMetal1 straps of the copy's abstract against release 1.0's
$(1)-supply-pins:
	$$(MAKE) --no-print-directory supply-pins SUPPLY_LEF=$(2)/handoff/ijssel_hlr.lef \
	  SUPPLY_RELEASE_LEF=$$(FLOW_ROOT)/build/handoff/ijssel_hlr.lef

endef
