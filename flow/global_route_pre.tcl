# ---------------------------------------------------------------
# global_route_pre.tcl  Routing layers and diodes at the SRAMs
# ---------------------------------------------------------------

source $::env(HLR_ROOT)/flow/fastroute.tcl

# Diodes beside the SRAMs' inputs and beside the gates that they drive
# (macro_diodes.tcl), placed before the first global route. Route_post.tcl
# adds those that repairs take off their nets.
source $::env(HLR_ROOT)/flow/macro_diodes.tcl
::macro_diodes macro_diode
global_connect
detailed_placement
check_placement -verbose
