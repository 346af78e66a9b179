# ---------------------------------------------------------------
# flow.mk  Physical flow stages of ijssel_hlr through ORFS
# ---------------------------------------------------------------

FLOW_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD  ?= $(FLOW_ROOT)/build/flow
FLOW_CORES  ?= 4
FLOW_PYTHON ?= python3

FLOW_RESULTS = $(FLOW_BUILD)/results
FLOW_PLAN    = $(FLOW_BUILD)/plan
FLOW_LEFS    = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
               $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
               $(foreach size,512x32 256x48 256x32,\
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
       NUM_CORES=$(FLOW_CORES) \
       HLR_BUILD=$(FLOW_BUILD) \
       WORK_HOME=$(FLOW_BUILD) \
       RESULTS_DIR=$(FLOW_RESULTS) \
       LOG_DIR=$(FLOW_BUILD)/logs \
       REPORTS_DIR=$(FLOW_BUILD)/reports \
       OBJECTS_DIR=$(FLOW_BUILD)/objects

export TMPDIR ?= /tmp

.PHONY: synth floorplan global_place place cts route final gds corners picture check_floorplan check_floorplan_bad \
        check_floorplan_bound_bad \
        handoff handoff_views

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------

synth:
	$(ORFS) synth

# ---------------------------------------------------------------
# Floorplan, macros, pins, grid and scan flip-flops
# ---------------------------------------------------------------

# A constraint that matches nothing stops the flow, as reading the SDC
# only warns. The outline follows the netlist, and a changed plan makes
# every later stage stale, which ORFS does not see, so its results go.
floorplan: synth
	@if grep "WARNING STA-" $(FLOW_BUILD)/logs/1_synth.log; then \
	  echo "flow.mk: the constraints name objects that the netlist lacks"; false; fi
	$(FLOW_PYTHON) $(FLOW_ROOT)/flow/floorplan.py \
	  --netlist $(FLOW_RESULTS)/1_2_yosys.v --plan $(FLOW_PLAN)
	if [ -f $(FLOW_RESULTS)/2_1_floorplan.odb ] && \
	   [ $(FLOW_PLAN)/plan.tcl -nt $(FLOW_RESULTS)/2_1_floorplan.odb ]; then \
	  $(ORFS) clean_floorplan clean_place clean_cts clean_route clean_finish; \
	fi
	$(ORFS) floorplan

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------

# Global placement alone, as CI runs it, with its picture
global_place: floorplan
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	HLR_DEF=$(FLOW_RESULTS)/3_3_place_gp.def HLR_PICTURE=$(FLOW_BUILD)/ijssel_hlr_placed.png \
	HLR_LEFS="$(FLOW_LEFS)" klayout -zz -r $(FLOW_ROOT)/flow/picture.py

place: global_place
	$(ORFS) place

CHECK_FLOORPLAN = openroad -python -exit $(FLOW_ROOT)/scripts/check_floorplan.py \
                  --start $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_RESULTS)/3_3_place_gp.odb

# UTILIZATION_MAX replaces the release's 53% target by a ceiling.
check_floorplan: global_place
	$(CHECK_FLOORPLAN) --config $(FLOW_ROOT)/flow/config.mk $(if $(UTILIZATION_MAX),--utilization-max $(UTILIZATION_MAX))

# The check must refuse settings that let signals onto TopMetal2.
check_floorplan_bad: global_place
	! $(CHECK_FLOORPLAN) --config $(FLOW_ROOT)/tests/cases/floorplan_bad/config.mk

# The 56% ceiling must refuse the floorplan under an outline 5% too small.
FLOORPLAN_BAD ?= $(FLOW_BUILD)/floorplan_bad

check_floorplan_bound_bad: global_place
	rm -f $(FLOORPLAN_BAD)/narrow_outline.odb $(FLOORPLAN_BAD)/bound.log
	mkdir -p $(FLOORPLAN_BAD)
	HLR_ODB=$(FLOW_RESULTS)/2_floorplan.odb HLR_OUT=$(FLOORPLAN_BAD)/narrow_outline.odb \
	  openroad -exit -no_splash $(FLOW_ROOT)/tests/cases/floorplan_bad/narrow_outline.tcl > $(FLOORPLAN_BAD)/narrow_outline.log
	! openroad -python -exit $(FLOW_ROOT)/scripts/check_floorplan.py --start $(FLOORPLAN_BAD)/narrow_outline.odb \
	  --placed $(FLOW_RESULTS)/3_3_place_gp.odb --config $(FLOW_ROOT)/flow/config.mk \
	  --utilization-max 56 > $(FLOORPLAN_BAD)/bound.log
	grep -q "^FAIL utilization [0-9.]*% is above 56%$$" $(FLOORPLAN_BAD)/bound.log

# ---------------------------------------------------------------
# Clock tree, routing and finishing
# ---------------------------------------------------------------

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

gds: final
	$(ORFS) gds
	$(MAKE) --no-print-directory -C $(FLOW_ROOT) corners

# Final timing at the sign-off corners, by mode, and the SPEF of each corner
corners:
	rm -f $(FLOW_BUILD)/reports/6_corners_*.rpt
	for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/final_corners.tcl HLR_MODE=$$mode \
	    RUN_LOG_NAME_STEM=6_corners_$$mode > /dev/null || exit 1; \
	done
	cat $(FLOW_BUILD)/reports/6_corners_func.rpt $(FLOW_BUILD)/reports/6_corners_shift.rpt

# Picture of the routed design, logic cells and clock tree cells
picture:
	HLR_DEF=$(FLOW_RESULTS)/6_final.def HLR_PICTURE=$(FLOW_BUILD)/ijssel_hlr_routed.png \
	HLR_LEFS="$(FLOW_LEFS)" klayout -zz -r $(FLOW_ROOT)/flow/picture.py

# ---------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------

HANDOFF_SOURCE ?= 6_final
HANDOFF_DIR    ?= $(FLOW_ROOT)/build/handoff
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_ROUTED  = $(filter 6_%,$(HANDOFF_SOURCE))
HANDOFF_INPUTS  = $(FLOW_RESULTS)/$(HANDOFF_SOURCE).odb \
                  $(if $(HANDOFF_ROUTED),$(addprefix $(FLOW_RESULTS)/$(HANDOFF_SOURCE),.gds .spef _slow.spef _fast.spef)) \
                  $(addprefix $(FLOW_ROOT)/constraints/ijssel_hlr_,func.sdc shift.sdc scan.sdc)

HANDOFF = HLR_ROOT=$(FLOW_ROOT) HANDOFF_RESULTS=$(FLOW_RESULTS) HANDOFF_SOURCE=$(HANDOFF_SOURCE) \
          HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_PYTHON=$(HANDOFF_PYTHON) \
          openroad -no_init -no_splash -threads 4 -exit

# The load sessions see the delivery and the kit alone.
HANDOFF_LOAD = HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_LEFS="$(FLOW_LEFS)" \
               HANDOFF_ROUTED=$(if $(HANDOFF_ROUTED),1,0) openroad -no_init -no_splash -threads 4 -exit

handoff: gds
	$(MAKE) --no-print-directory -C $(FLOW_ROOT) handoff_views

# Views from the results as they stand. An earlier HANDOFF_SOURCE (for
# example 3_place) gives models on estimated parasitics and ideal clocks,
# and no GDS or SPEF.
handoff_views:
	@for input in $(HANDOFF_INPUTS); do \
	  [ -s $$input ] || { echo "handoff: $$input is missing"; exit 1; }; done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_STEP=abstract $(HANDOFF) -log $(HANDOFF_DIR)/logs/abstract.log $(FLOW_ROOT)/flow/handoff.tcl
	for corner in slow typ fast; do \
	  HANDOFF_STEP=model HANDOFF_CORNER=$$corner $(HANDOFF) -log $(HANDOFF_DIR)/logs/model_$$corner.log \
	    $(FLOW_ROOT)/flow/handoff.tcl || exit 1; \
	done
	$(if $(HANDOFF_ROUTED),cp $(FLOW_RESULTS)/$(HANDOFF_SOURCE).gds $(HANDOFF_DIR)/ijssel_hlr.gds)
	$(if $(HANDOFF_ROUTED),cp $(FLOW_RESULTS)/$(HANDOFF_SOURCE)_slow.spef $(HANDOFF_DIR)/ijssel_hlr_max.spef)
	$(if $(HANDOFF_ROUTED),cp $(FLOW_RESULTS)/$(HANDOFF_SOURCE).spef $(HANDOFF_DIR)/ijssel_hlr_typ.spef)
	$(if $(HANDOFF_ROUTED),cp $(FLOW_RESULTS)/$(HANDOFF_SOURCE)_fast.spef $(HANDOFF_DIR)/ijssel_hlr_min.spef)
	for mode in func shift; do \
	  HANDOFF_STEP=constraints HANDOFF_MODE=$$mode $(HANDOFF) -log $(HANDOFF_DIR)/logs/constraints_$$mode.log \
	    $(FLOW_ROOT)/flow/handoff.tcl || exit 1; \
	done
	HANDOFF_VIEW=model $(HANDOFF_LOAD) -log $(HANDOFF_DIR)/logs/load_model.log $(FLOW_ROOT)/scripts/load_views.tcl
	for mode in func shift; do \
	  HANDOFF_VIEW=netlist HANDOFF_MODE=$$mode $(HANDOFF_LOAD) -log $(HANDOFF_DIR)/logs/load_netlist_$$mode.log \
	    $(FLOW_ROOT)/scripts/load_views.tcl || exit 1; \
	done
	@if grep -H "WARNING" $(HANDOFF_DIR)/logs/load_*.log; then \
	  echo "handoff: the views do not load without warnings"; exit 1; fi
	HANDOFF_STEP=manifest $(HANDOFF) -log $(HANDOFF_DIR)/logs/manifest.log $(FLOW_ROOT)/flow/handoff.tcl
