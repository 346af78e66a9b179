# ---------------------------------------------------------------
# config.mk  ORFS settings for ijssel_hlr on IHP SG13G2
# ---------------------------------------------------------------

HLR_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HLR_BUILD ?= $(HLR_ROOT)/build/flow
HLR_PLAN  ?= $(HLR_BUILD)/plan
export HLR_ROOT HLR_BUILD HLR_PLAN

export DESIGN_NAME = ijssel_hlr
export PLATFORM    = ihp-sg13g2

# ---------------------------------------------------------------
# Libraries and macros
# ---------------------------------------------------------------

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_256x48_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS       = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

export CORNERS = slow fast

# Wire estimates and extraction at the sign-off RC corners
export LAYER_PARASITICS_FILE = $(HLR_ROOT)/flow/parasitics.tcl
export HLR_RCX_RULES         = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Synthesis maps against the slow corner, at which the clock is met.
export LIB_FILES      = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------

ifneq ($(wildcard $(HLR_ROOT)/design.json),)
  HLR_SOURCES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(HLR_ROOT)/design.json'))['files']))")
  HLR_INCLUDE := $(shell python3 -c "import json; print(' '.join(json.load(open('$(HLR_ROOT)/design.json')).get('inc') or []))")
endif
export VERILOG_FILES        = $(addprefix $(HLR_ROOT)/,$(HLR_SOURCES))
export VERILOG_INCLUDE_DIRS = $(addprefix $(HLR_ROOT)/,$(HLR_INCLUDE))
export SDC_FILE             = $(HLR_ROOT)/flow/ijssel_hlr_flow.sdc

export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 8333
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1
export SYNTH_CANONICALIZE_TCL = $(HLR_ROOT)/flow/synth_keep.tcl

# ---------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------

# DIE_AREA and CORE_AREA, written by floorplan.py from the netlist
-include $(HLR_PLAN)/outline.mk

export MAKE_TRACKS         = $(HLR_ROOT)/flow/make_tracks.tcl
export FASTROUTE_TCL       = $(HLR_ROOT)/flow/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(HLR_ROOT)/flow/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(HLR_ROOT)/flow/macro_place.tcl
export PDN_TCL             = $(HLR_ROOT)/flow/pdn.tcl
export POST_PDN_TCL        = $(HLR_ROOT)/flow/pdn_check.tcl

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HLR_ROOT)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(HLR_ROOT)/grade/pins.tcl
export POST_GLOBAL_PLACE_TCL         = $(HLR_ROOT)/flow/global_place_report.tcl
export IO_PLACER_H                   = Metal3
export IO_PLACER_V                   = Metal2 Metal4
export PLACE_DENSITY                 = 0.60

# ---------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------

# The kit's fanout limit of 8 binds the clock tree too.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export HOLD_SLACK_MARGIN      = 0.1
export SETUP_SLACK_MARGIN     = 0.0

# The SRAM inputs allow 0.6 ns of slew, which a long net at the slow
# corner just misses without a margin. Sign-off extracts 1.12 times the
# nominal capacitance at the slow corner, so the capacitance margin is
# wider (an SRAM output reached 68.5 fF of 64 on run route-3 at 20%).
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 30
export HLR_SLEW_MARGIN        = $(SLEW_MARGIN)
export HLR_CAP_MARGIN         = $(CAP_MARGIN)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(HLR_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(HLR_ROOT)/flow/cts_post.tcl

# ---------------------------------------------------------------
# Routing and finishing
# ---------------------------------------------------------------

export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5
export PRE_GLOBAL_ROUTE_TCL  = $(HLR_ROOT)/flow/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(HLR_ROOT)/flow/global_route_post.tcl
export POST_DETAIL_ROUTE_TCL = $(HLR_ROOT)/flow/route_post.tcl

# Fill without decap cells, which go in only ahead of detailed routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
