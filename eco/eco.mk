# ---------------------------------------------------------------
# eco.mk  Release 1.1 as an ECO on the release 1.0 database
# ---------------------------------------------------------------

ECO_PATCH    ?= eco/pass_done_w1c.patch
ECO_BUILD    ?= $(FLOW_ROOT)/build/eco1
ECO_SOURCE    = $(ECO_BUILD)/src
ECO_FLOW      = $(ECO_BUILD)/flow
ECO_RESULTS   = $(ECO_FLOW)/results
ECO_RELEASE  ?= $(FLOW_RESULTS)
ECO_CONFIG   ?= signoff/ijssel_hlr_eco1.toml

ECO_SOURCES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_SOURCE)/design.json'))['files']))" 2>/dev/null)

# The release's settings, with the patched sources
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
           NUM_CORES=$(FLOW_CORES) \
           HLR_BUILD=$(ECO_FLOW) \
           HLR_PLAN=$(FLOW_PLAN) \
           WORK_HOME=$(ECO_FLOW) \
           RESULTS_DIR=$(ECO_RESULTS) \
           LOG_DIR=$(ECO_FLOW)/logs \
           REPORTS_DIR=$(ECO_FLOW)/reports \
           OBJECTS_DIR=$(ECO_FLOW)/objects \
           VERILOG_FILES="$(addprefix $(FLOW_ROOT)/,$(ECO_SOURCES))"

.PHONY: eco eco-source eco-synth eco-cone eco-database eco-finish

# ---------------------------------------------------------------
# Patched sources and their netlist
# ---------------------------------------------------------------

eco-source:
	bash eco/source.sh $(ECO_PATCH) $(patsubst $(FLOW_ROOT)/%,%,$(ECO_SOURCE))

eco-synth: eco-source
	$(ECO_ORFS) synth

# Cones of the changed registers in the patched netlist
ECO_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
           $(foreach size,512x32 256x48 256x32,\
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

eco-cone: eco-synth
	yosys -q -p "$(foreach lib,$(ECO_LIBS),read_liberty -lib $(lib);) \
	  read_verilog $(ECO_RESULTS)/1_2_yosys.v; hierarchy -top ijssel_hlr; write_json $(ECO_BUILD)/netlist.json"
	yosys -q -p "$(foreach lib,$(ECO_LIBS),read_liberty -lib $(lib);) \
	  read_verilog $(ECO_RELEASE)/6_final.v; hierarchy -top ijssel_hlr; write_json $(ECO_BUILD)/start.json"
	python3 eco/cone.py $(ECO_BUILD)/netlist.json $(basename $(ECO_PATCH)).registers $(firstword $(ECO_LIBS)) \
	  $(ECO_BUILD)/cone.tcl $(ECO_BUILD)/cone.rpt $(ECO_BUILD)/start.json
	cat $(ECO_BUILD)/cone.rpt

# ---------------------------------------------------------------
# Edits on the routed release database
# ---------------------------------------------------------------

ECO_ROUTE = $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/eco/eco_route.tcl

# Each routing pass holds every net but the touched ones and those that
# earlier passes named, the held neighbours in their violations. A pass
# that ends clean is the route. The first pass releases none.
eco-database: eco-cone
	@[ -s $(ECO_RELEASE)/6_final.odb ] || { echo "eco: $(ECO_RELEASE)/6_final.odb is missing"; exit 1; }
	rm -rf $(ECO_RESULTS)/5_*.odb $(ECO_RESULTS)/5_*.sdc $(ECO_RESULTS)/6_* $(ECO_RESULTS)/eco \
	  $(ECO_FLOW)/reports/eco* $(ECO_BUILD)/released.txt
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/eco/eco.tcl RUN_LOG_NAME_STEM=5_eco \
	  ECO_START=$(ECO_RELEASE)/6_final.odb ECO_SDC=$(ECO_RELEASE)/6_final.sdc ECO_EDITS=$(ECO_BUILD)/cone.tcl
	cp $(ECO_FLOW)/reports/eco.rpt $(ECO_FLOW)/reports/eco_edits.rpt
	: > $(ECO_BUILD)/released.txt
	for pass in 1 2 3 4; do \
	  cp $(ECO_FLOW)/reports/eco_edits.rpt $(ECO_FLOW)/reports/eco.rpt; \
	  $(ECO_ROUTE) RUN_LOG_NAME_STEM=5_eco_route_$$pass ECO_ROUTE_ITERATIONS=8 \
	    ECO_RELEASED=$(ECO_BUILD)/released.txt > /dev/null || exit 1; \
	  grep -q "srcs:" $(ECO_FLOW)/reports/eco_route_drc.rpt || break; \
	  python3 eco/released.py $(ECO_FLOW)/reports/eco_route_drc.rpt $(ECO_FLOW)/reports/eco.rpt \
	    $(ECO_BUILD)/released.txt || exit 1; \
	done
	@if grep -q "srcs:" $(ECO_FLOW)/reports/eco_route_drc.rpt; then \
	  echo "eco: the detailed route ends with violations"; exit 1; fi
	python3 eco/def_wires.py $(ECO_RESULTS)/eco/routed.def $(ECO_RESULTS)/eco/wires.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/eco/eco_finish.tcl RUN_LOG_NAME_STEM=5_eco_finish \
	  ECO_SDC=$(ECO_RELEASE)/6_final.sdc
	@[ -s $(ECO_RESULTS)/5_route.odb ] || { echo "eco: the ECO wrote no database"; exit 1; }

# ---------------------------------------------------------------
# Finishing, as the release's last stages
# ---------------------------------------------------------------

eco-finish:
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ECO_ORFS) do-gds
	$(MAKE) --no-print-directory -C $(FLOW_ROOT) corners FLOW_BUILD=$(ECO_FLOW)

eco: eco-database
	$(MAKE) --no-print-directory -C $(FLOW_ROOT) eco-finish

# ---------------------------------------------------------------
# Project checks on the ECO database
# ---------------------------------------------------------------

.PHONY: eco-scan-shift eco-reset-xcheck eco-utilization eco-clock-report eco-stall-paths eco-handoff eco-bench-mutants

eco-scan-shift:
	bash scripts/scan_shift.sh $(ECO_RESULTS) build/scan/eco1

eco-reset-xcheck: eco-source
	bash scripts/reset_xcheck.sh $(patsubst $(FLOW_ROOT)/%,%,$(ECO_SOURCE))/rtl

eco-utilization:
	openroad -python -exit scripts/utilization.py $(ECO_RESULTS) --start $(FLOW_RESULTS)/2_floorplan.odb \
	  --report build/util/eco1.rpt

eco-clock-report:
	HLR_CHECK_OUT=build/clock/eco1 bash scripts/clock_report.sh $(ECO_RESULTS)

eco-stall-paths:
	HLR_CHECK_OUT=build/stall/eco1 HLR_PARASITICS=build/signoff/ijssel_hlr_eco1/parasitics \
	  bash scripts/stall_paths.sh $(ECO_RESULTS)

# Release 1.1 views, from the ECO database
eco-handoff:
	$(MAKE) --no-print-directory -C $(FLOW_ROOT) handoff_views FLOW_BUILD=$(ECO_FLOW) \
	  HANDOFF_DIR=$(FLOW_ROOT)/build/handoff-eco1

eco-bench-mutants: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(FLOW_CORES) --out build/signoff/ci-eco1

# Picture of the new cells (red) and the wires routed again
eco-picture:
	mkdir -p $(ECO_BUILD)/picture
	HLR_LEFS="$(FLOW_LEFS)" HLR_DEF=$(ECO_RESULTS)/6_final.def HLR_WIRES=$(ECO_RESULTS)/eco/wires.tcl \
	HLR_BOX="530 600 770 735" HLR_PICTURE=$(ECO_BUILD)/picture/eco1.png klayout -zz -r eco/excerpt.py
