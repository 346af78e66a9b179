# ---------------------------------------------------------------
# ijssel_hlr_flow.sdc  Implementation constraints for the flow
# ---------------------------------------------------------------

source $::env(HLR_ROOT)/constraints/ijssel_hlr_func.sdc
source $::env(HLR_ROOT)/constraints/ijssel_hlr_scan.sdc

# The flow leaves scan_en free, so that the shift paths into the scan
# inputs get hold repair together with the functional paths.
unset_case_analysis [get_ports scan_en]
