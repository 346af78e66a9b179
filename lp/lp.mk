# ---------------------------------------------------------------
# lp.mk  Release 1.2, power recovery, built in a project copy
# ---------------------------------------------------------------

LP_BUILD  ?= $(FLOW_ROOT)/build/lp
LP_CONFIG ?= signoff/ijssel_hlr_lp.toml

$(eval $(call copy_release,lp,$(LP_BUILD),lp/series,$(LP_CONFIG),56))

LP_PARASITICS = $(FLOW_ROOT)/build/signoff/ijssel_hlr_lp/parasitics

.PHONY: lp-stall-paths lp-stall-paths-bad lp-clock-report-period-bad lp-stall-paths-period-bad lp-utilization-bad \
        lp-reset-xcheck-bad

lp-stall-paths:
	env HLR_PARASITICS=$(LP_PARASITICS) $(lp_MAKE) stall-paths

lp-stall-paths-bad:
	env HLR_PARASITICS=$(LP_PARASITICS) $(lp_MAKE) stall-paths-bad

# Both reports must refuse constraints whose clk period is not the design's
lp-clock-report-period-bad:
	$(lp_MAKE) clock-report-period-bad

lp-stall-paths-period-bad:
	env HLR_PARASITICS=$(LP_PARASITICS) $(lp_MAKE) stall-paths-period-bad

lp-utilization-bad:
	$(lp_MAKE) utilization-bad

lp-reset-xcheck-bad: lp-source
	$(lp_MAKE) reset-xcheck-bad
