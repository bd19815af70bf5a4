FINISH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
-include $(FINISH_ROOT)/tools/finish.mk

# CLOCK TREE AND ROUTING FLOW
# These stages start from a copy of the placed database and keep their own work folder.
FINISH_WORK ?= $(FINISH_ROOT)/build/flow_cts
FINISH_VARIANT ?= $(FLOW_VARIANT)
FINISH_RESULTS = $(FINISH_WORK)/results/asap7/rrg/$(FINISH_VARIANT)
FINISH_LOGS = $(FINISH_WORK)/logs/asap7/rrg/$(FINISH_VARIANT)
FINISH_CHECKS = $(FINISH_WORK)/checks/$(FINISH_VARIANT)
FINISH_STAMPS = $(FINISH_RESULTS)/stamps
FINISH_CONFIG = $(FINISH_ROOT)/flow/config.mk

FINISH_SETTINGS = \
  PRE_CTS_TCL=$(FINISH_ROOT)/flow/cts.tcl \
  POST_CTS_TCL=$(FINISH_ROOT)/flow/post_cts.tcl \
  SKIP_CTS_REPAIR_TIMING=1 \
  CTS_ARGS="$(CTS_TOOL_ARGS)" \
  CLOCK_BALANCE_TCL=$(CLOCK_BALANCE_TCL) \
  FUNC_SDC_FILE=$(abspath $(FLOW_SDC)) \
  MIN_CLK_ROUTING_LAYER=M6 \
  PRE_GLOBAL_ROUTE_TCL=$(FINISH_ROOT)/flow/route.tcl \
  POST_GLOBAL_ROUTE_TCL=$(FINISH_ROOT)/flow/grt_final.tcl \
  POST_DETAIL_ROUTE_TCL=$(ROUTE_FINISH_TCL) \
  PRE_FILLCELL_TCL=$(FINISH_ROOT)/flow/fill.tcl \
  ROUTE_FINISH_TCL=$(ROUTE_FINISH_TCL) \
  GLOBAL_ROUTE_ARGS='-congestion_iterations 100 -verbose' \
  PRE_FINAL_REPORT_TCL=$(FINISH_ROOT)/flow/final.tcl \
  ECO_REPAIR_TCL=$(ECO_REPAIR_TCL)

FINISH_ORFS = $(MAKE) --no-print-directory -C $(FINISH_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FINISH_ROOT)/flow/config.mk WORK_HOME=$(FINISH_WORK) FLOW_VARIANT=$(FINISH_VARIANT) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) OPENROAD_EXE=$(PNR_EXE) $(FINISH_SETTINGS)

CTS_INPUTS := $(FINISH_ROOT)/flow/cts.tcl $(FINISH_ROOT)/flow/post_cts.tcl $(FINISH_ROOT)/flow/clock_drivers.tcl $(FINISH_ROOT)/flow/scan_enable.tcl $(FINISH_ROOT)/flow/hold_repair.tcl \
  $(wildcard $(FINISH_ROOT)/tools/finish.mk) $(CLOCK_BALANCE_TCL)

FINISH_REPORTS = $(FINISH_WORK)/reports/asap7/rrg/$(FINISH_VARIANT)
ROUTE_DRC = $(FINISH_REPORTS)/5_route_drc.rpt
ROUTE_MEND_DRC = $(FINISH_REPORTS)/5_4_mend_drc.rpt
SIZE_DRC = $(FINISH_REPORTS)/5_5_size_drc.rpt
ECO_DRC = $(FINISH_REPORTS)/5_5_eco_drc.rpt
MEND_DRC = $(FINISH_REPORTS)/5_6_mend_drc.rpt
FINAL_DEF = $(FINISH_RESULTS)/6_final.def
FINAL_GDS = $(FINISH_RESULTS)/6_final.gds
FINAL_NETLIST = $(FINISH_RESULTS)/6_final.v
SCAN_CHAIN_REPORT = $(FINISH_RESULTS)/scan_chains.rpt

# KIT FILES FOR THE OWN CHECKS
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
FINISH_SLOW_LIBS = $(wildcard $(foreach vt,LVT RVT SLVT,$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)) \
  $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib
FINISH_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeram_256x128.lef

.PHONY: finish cts grt route eco final finish-checks

# From the placed database to the sign-off files, the hand-off views and the own checks.
finish: cts final handoff finish-checks

# PLACED DATABASE
$(FINISH_RESULTS)/3_place.odb: $(PLACED_DEF)
	mkdir -p $(FINISH_RESULTS)
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FINISH_RESULTS)/
	cp $(FLOW_WORK)/reports/asap7/rrg/$(FLOW_VARIANT)/scan_chains.rpt $(SCAN_CHAIN_REPORT)

# CLOCK TREE
# The tree is measured right after it is built, before timing repair, and again once
# timing is repaired.
cts: $(FINISH_CHECKS)/clock_skew_tree.txt $(FINISH_CHECKS)/clock_skew_cts.txt

$(eval $(call stamp-rule,$(FINISH_STAMPS)/cts.sha,$(FINISH_RESULTS)/3_place.odb $(CTS_INPUTS) $(FINISH_CONFIG),$(FINISH_SETTINGS)))
$(FINISH_RESULTS)/4_cts.odb: $(FINISH_STAMPS)/cts.sha
	rm -f $(FINISH_RESULTS)/4_1_tree.odb
	$(FINISH_ORFS) do-4_1_cts do-4_cts

$(FINISH_CHECKS)/clock_skew_tree.txt: $(FINISH_RESULTS)/4_cts.odb
	mkdir -p $(@D)
	$(call run-clock-skew,$(FINISH_RESULTS)/4_1_tree.odb,placement) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -E "^(sinks|insertion|skew|spread|derated|slew)" $@.log | tee $@

$(FINISH_CHECKS)/clock_skew_cts.txt: $(FINISH_RESULTS)/4_cts.odb
	mkdir -p $(@D)
	$(call run-clock-skew,$<,placement) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -E "^(sinks|insertion|skew|spread|derated|slew)" $@.log | tee $@

# GLOBAL AND DETAILED ROUTING
# Overflow left by the last global route and the markers left by the detailed router are
# checked with the other figures of the routed design.
grt: $(FINISH_RESULTS)/5_1_grt.odb

$(eval $(call stamp-rule,$(FINISH_STAMPS)/grt.sha,$(FINISH_RESULTS)/4_cts.odb $(FINISH_ROOT)/flow/route.tcl $(FINISH_ROOT)/flow/clock_drivers.tcl $(FINISH_ROOT)/flow/hold_repair.tcl \
  $(FINISH_ROOT)/flow/grt_final.tcl $(FINISH_CONFIG),$(FINISH_SETTINGS)))
$(FINISH_RESULTS)/5_1_grt.odb: $(FINISH_STAMPS)/grt.sha
	$(FINISH_ORFS) do-5_1_grt

route: $(FINISH_RESULTS)/5_route.odb

$(eval $(call stamp-rule,$(FINISH_STAMPS)/route.sha,$(FINISH_RESULTS)/5_1_grt.odb $(ROUTE_FINISH_TCL) $(FINISH_ROOT)/flow/fill.tcl $(FINISH_CONFIG),$(FINISH_SETTINGS)))
$(FINISH_RESULTS)/5_route.odb: $(FINISH_STAMPS)/route.sha
	$(FINISH_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc ROUTE_DRC_REPORT=$(ROUTE_DRC)

# ROUTE MEND
# Cells under the router's last markers are legalized with room around them and their nets
# routed again. The mend runs before the routed ECO, whose rounds are undone when they bring
# markers: on a route that still had its markers, each round's routing around them left a
# few more, and all six rounds were undone. It runs again on what the ECO leaves.
MEND_SETTINGS = $(FINISH_ROOT)/flow/mend.tcl $(ROUTE_FINISH_TCL) $(FINISH_CONFIG)
ROUTED_STEM ?= 5_route
ROUTED_DRC ?= $(ROUTE_DRC)
$(eval $(call stamp-rule,$(FINISH_STAMPS)/mend_route.sha,$(FINISH_RESULTS)/$(ROUTED_STEM).odb $(MEND_SETTINGS),$(FINISH_SETTINGS)))
$(FINISH_RESULTS)/5_4_mend.odb: $(FINISH_STAMPS)/mend_route.sha
	$(FINISH_ORFS) run RUN_SCRIPT=$(FINISH_ROOT)/flow/mend.tcl RUN_LOG_NAME_STEM=5_4_mend \
	  MEND_INPUT=$(ROUTED_STEM) MEND_OUTPUT=5_4_mend MEND_DRC_REPORT=$(ROUTED_DRC) ROUTE_DRC_REPORT=$(ROUTE_MEND_DRC)

# ROUTED SIZING
# Repair buffers and the NAND, NOR, AOI and OAI gates take the smallest size that keeps
# the limits and the setup goal on extracted parasitics, and their nets are routed again.
$(eval $(call stamp-rule,$(FINISH_STAMPS)/size.sha,$(FINISH_RESULTS)/5_4_mend.odb $(FINISH_ROOT)/flow/size.tcl \
  $(FINISH_ROOT)/flow/scan_enable.tcl $(ROUTE_FINISH_TCL) $(FINISH_CONFIG),$(FINISH_SETTINGS)))
$(FINISH_RESULTS)/5_5_size.odb: $(FINISH_STAMPS)/size.sha
	$(FINISH_ORFS) run RUN_SCRIPT=$(FINISH_ROOT)/flow/size.tcl RUN_LOG_NAME_STEM=5_5_size ROUTE_DRC_REPORT=$(SIZE_DRC)

# ECO ON THE ROUTED DATABASE
# The last clock skew, setup, hold and transition violations are repaired on extracted
# parasitics. The platform has no metal fill rules, so the flow's fill step would only copy
# the routed database; the last mend's result takes its place.
eco: $(FINISH_RESULTS)/6_1_fill.odb

$(eval $(call stamp-rule,$(FINISH_STAMPS)/eco.sha,$(FINISH_RESULTS)/5_5_size.odb $(FINISH_ROOT)/flow/eco.tcl \
  $(FINISH_ROOT)/flow/scan_enable.tcl $(ECO_REPAIR_TCL) $(ROUTE_FINISH_TCL) $(FINISH_CONFIG),$(FINISH_SETTINGS)))
$(FINISH_RESULTS)/5_5_eco.odb: $(FINISH_STAMPS)/eco.sha
	$(FINISH_ORFS) run RUN_SCRIPT=$(FINISH_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco ROUTE_DRC_REPORT=$(ECO_DRC)

$(eval $(call stamp-rule,$(FINISH_STAMPS)/mend_eco.sha,$(FINISH_RESULTS)/5_5_eco.odb $(MEND_SETTINGS),$(FINISH_SETTINGS)))
$(FINISH_RESULTS)/5_6_mend.odb: $(FINISH_STAMPS)/mend_eco.sha
	$(FINISH_ORFS) run RUN_SCRIPT=$(FINISH_ROOT)/flow/mend.tcl RUN_LOG_NAME_STEM=5_6_mend \
	  MEND_INPUT=5_5_eco MEND_OUTPUT=5_6_mend MEND_DRC_REPORT=$(ECO_DRC) ROUTE_DRC_REPORT=$(MEND_DRC)

$(FINISH_RESULTS)/6_1_fill.odb: $(FINISH_RESULTS)/5_6_mend.odb
	cp $(FINISH_RESULTS)/5_6_mend.sdc $(FINISH_RESULTS)/6_1_fill.sdc
	cp $(FINISH_RESULTS)/5_6_mend.odb $@

# FINAL VIEWS
# DEF, GDS, netlist, SPEF and SDC for sign-off.
final: $(FINAL_GDS)

$(eval $(call stamp-rule,$(FINISH_STAMPS)/final.sha,$(FINISH_RESULTS)/6_1_fill.odb $(FINISH_ROOT)/flow/final.tcl $(FINISH_CONFIG),$(FINISH_SETTINGS)))
$(FINAL_DEF) $(FINAL_NETLIST) &: $(FINISH_STAMPS)/final.sha
	$(FINISH_ORFS) do-6_final.sdc do-6_report

$(FINAL_GDS): $(FINAL_DEF)
	$(FINISH_ORFS) do-gds

# ROUTED PICTURE
# The routed layout with the M8-M9 mesh hidden, drawn at 1000 pixels and scaled down as
# the placement picture is.
ROUTED_PICTURE = $(FINISH_RESULTS)/6_final.png
.PHONY: routed-picture
routed-picture: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(FINAL_DEF) $(FINISH_ROOT)/flow/picture.tcl
	FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(@:.png=_full.png) PICTURE_HIDDEN="M8 M9 V7 V8" \
	  openroad -exit -no_init $(FINISH_ROOT)/flow/picture.tcl
	convert $(@:.png=_full.png) -resize 600x -colors 64 $@

# FAST CORNER LIBRARIES
# The kit has two versions of the simple cells at FF; the flow's fast corner takes the older.
FINISH_FAST_LIBS = $(filter-out %_250407.lib.gz,$(wildcard $(foreach vt,LVT RVT SLVT,$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_*.lib*))) \
  $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib

# OWN CHECKS ON THE ROUTED DESIGN
finish-checks: $(foreach check,routing clock_skew_routed clock_slew trunk_layers slvt_share scan_shift four_state_reset \
  instance_origins floorplan_routed, $(FINISH_CHECKS)/$(check).txt)

# The floorplan check with the routed layout in place of the placement: outline, macros, pins and chains as
# placed, and the routed utilization at most 65%.
$(FINISH_CHECKS)/floorplan_routed.txt: $(FINAL_DEF) $(FLOORPLAN_DEF) $(FINISH_ROOT)/scripts/check_floorplan.tcl
	mkdir -p $(@D)
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(FINAL_DEF) FLOW_CONFIG=$(FINISH_ROOT)/flow/config.mk \
	  openroad -exit -no_init $(FINISH_ROOT)/scripts/check_floorplan.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	grep -E "^(PASS|FAIL)|check_floorplan" $@.log | tee $@

# Placed instances by origin, after placement and routed.
$(FINISH_CHECKS)/instance_origins.txt: $(FINAL_DEF) $(PLACED_DEF) $(FINISH_ROOT)/scripts/instance_origins.tcl
	mkdir -p $(@D)
	CHECK_LEFS="$(FINISH_LEFS)" LAYOUTS="$(PLACED_DEF) $(FINAL_DEF)" \
	  $(PNR_EXE) -exit -no_init $(FINISH_ROOT)/scripts/instance_origins.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -E "^layout|^  |instance_origins" $@.log | tee $@

GLOBAL_ROUTE_LOG ?= $(FINISH_LOGS)/5_1_grt.log
$(FINISH_CHECKS)/routing.txt: $(FINAL_DEF)
	mkdir -p $(@D)
	{ $(call run-routing-check,$(GLOBAL_ROUTE_LOG),$(MEND_DRC)); } \
	  > $@.log 2>&1 || { cat $@.log; exit 1; }
	cp $@.log $@

$(FINISH_CHECKS)/clock_skew_routed.txt: $(FINAL_DEF)
	mkdir -p $(@D)
	$(call run-clock-skew,$<,extraction) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -E "^(sinks|insertion|skew|spread|derated|slew)" $@.log | tee $@

# CLOCK-PATH SLEWS
# Every pin of the clock network against the SDC's clock-path limit, in both modes at the
# three corners, on one extraction that gives the vias the kit's cut resistance. The
# extraction runs in OpenROAD, since the layout tool's own keeps the vias at zero ohms
# whatever resistance their layers are given: on release 2.2's layout it read 58.3 ps at
# the worst clock pin with and without them, and OpenROAD's 60.1 ps with them.
CLOCK_SLEW_SPEF = $(FINISH_CHECKS)/clock_slew/cuts.spef
CLOCK_SLEW_LIBS_SS = $(FINISH_SLOW_LIBS)
CLOCK_SLEW_LIBS_TT = $(FINISH_TT_LIBS)
CLOCK_SLEW_LIBS_FF = $(FINISH_FAST_LIBS)
CLOCK_SLEW_ROLE_SS = slow
CLOCK_SLEW_ROLE_TT = typical
CLOCK_SLEW_ROLE_FF = fast

$(CLOCK_SLEW_SPEF): $(FINAL_DEF) $(FINISH_ROOT)/scripts/extract_spef.tcl
	mkdir -p $(@D)
	CHECK_LAYOUT=$< CHECK_LEFS="$(FINISH_LEFS)" CHECK_RC=$(ASAP7_DIR)/setRC.tcl CHECK_RCX=$(ASAP7_DIR)/rcx_patterns.rules \
	  CHECK_SPEF=$@.new openroad -no_splash -no_init -threads $(CHECK_THREADS) -exit $(FINISH_ROOT)/scripts/extract_spef.tcl \
	  > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }
	mv $@.new $@

$(FINISH_CHECKS)/clock_slew.txt: $(CLOCK_SLEW_SPEF) $(FINISH_ROOT)/scripts/clock_slew.tcl $(FUNC_SDC) $(SHIFT_SDC) $(GRADE)
	@status=0; rm -f $@.log; \
	for mode in func shift; do for corner in SS TT FF; do \
	  case $$corner in SS) libs="$(CLOCK_SLEW_LIBS_SS)"; role=$(CLOCK_SLEW_ROLE_SS);; \
	    TT) libs="$(CLOCK_SLEW_LIBS_TT)"; role=$(CLOCK_SLEW_ROLE_TT);; FF) libs="$(CLOCK_SLEW_LIBS_FF)"; role=$(CLOCK_SLEW_ROLE_FF);; esac; \
	  log=$(FINISH_CHECKS)/clock_slew/$$mode.$$corner.log; \
	  CHECK_LAYOUT=$(FINAL_DEF) CHECK_LEFS="$(FINISH_LEFS)" CHECK_LIBS="$$libs" CHECK_ROLE=$$role \
	    CHECK_SDC=$(FINISH_ROOT)/constraints/rrg_$$mode.sdc CHECK_SPEF=$(CLOCK_SLEW_SPEF) CHECK_LABEL=$$mode/$$corner \
	    $(PNR_EXE) -threads $(CHECK_THREADS) -exit $(FINISH_ROOT)/scripts/clock_slew.tcl > $$log 2>&1 || status=1; \
	  grep -E "^clock_slew|^  over" $$log >> $@.log || { echo "clock_slew $$mode/$$corner: FAIL: no result in $$log"; status=1; }; \
	done; done; \
	cat $@.log; test $$status -eq 0 && cp $@.log $@

$(FINISH_CHECKS)/trunk_layers.txt: $(FINAL_DEF)
	mkdir -p $(@D)
	python3 $(FINISH_ROOT)/scripts/trunk_layers.py --def $< --clock clk_core --layers M6,M7 --least 0.95 \
	  $(FINISH_LEFS:%=--lef %) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep "^trunk wire" $@.log | tee $@

$(FINISH_CHECKS)/slvt_share.txt: $(FINAL_DEF)
	mkdir -p $(@D)
	$(call run-slvt-share,$<) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep "^slvt share" $@.log | tee $@

# Run-time copies of the kit's cell models, one for each threshold, with the shared
# primitives kept once.
CELL_MODELS = $(foreach vt,R L SL,$(FINISH_CHECKS)/models/cells_$(vt).v) $(FINISH_CHECKS)/models/primitives.v
SRAM_MODELS = $(ASAP7_DIR)/verilog/fakeram_256x64.v $(ASAP7_DIR)/verilog/fakeram_256x128.v

$(FINISH_CHECKS)/models/primitives.v:
	mkdir -p $(@D)
	perl -0ne 'print "$$1\n" while /(^primitive\b.*?^endprimitive\b)/gms' \
	  $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v > $@

$(FINISH_CHECKS)/models/cells_%.v:
	mkdir -p $(@D)
	cat $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v $(ASAP7_DIR)/verilog/stdcell/empty.v \
	  | perl -0pe 's/^primitive\b.*?^endprimitive\b//gms; s/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

$(FINISH_CHECKS)/scan_shift.txt: $(FINAL_NETLIST) $(SCAN_CHAIN_REPORT) $(CELL_MODELS)
	mkdir -p $(FINISH_CHECKS)/scan
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(FINAL_NETLIST) $(FINISH_CHECKS)/scan/scan_shift_tb.sv \
	  > $(FINISH_CHECKS)/scan/files.f
	{ $(run-scan-shift); } > $@.log 2>&1 || { grep -v "^warning: ce_in" $@.log | tail -20; exit 1; }
	grep -E "^chain|passed" $@.log | tee $@

$(FINISH_CHECKS)/four_state_reset.txt: $(FINAL_NETLIST) $(FINISH_ROOT)/scripts/four_state_reset.sv $(CELL_MODELS)
	mkdir -p $(FINISH_CHECKS)/reset
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(FINAL_NETLIST) $(FINISH_ROOT)/scripts/four_state_reset.sv \
	  > $(FINISH_CHECKS)/reset/files.f
	{ $(run-four-state-reset); } > $@.log 2>&1 || { grep -v "^warning: ce_in" $@.log | tail -20; exit 1; }
	grep -E "^four_state_reset|passed" $@.log | tee $@

# POWER ESTIMATE OF A STAGE
# A stage's database priced at TT with the workload's activity, which sign-off's activity
# check writes for every pin of the layout it signs. Layout levers are judged by it at
# global route before detailed routing: make power-estimate ESTIMATE_STAGE=5_1_grt.
ESTIMATE_STAGE ?= 5_1_grt
ESTIMATE_ACTIVITY ?= $(FINISH_ROOT)/build/signoff/rrg/activity/activity.tcl
FINISH_TT_LIBS = $(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*))) \
  $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib

.PHONY: power-estimate
power-estimate:
	@test -f $(ESTIMATE_ACTIVITY) || { echo "power-estimate: no activity file $(ESTIMATE_ACTIVITY): run sign-off's activity check first"; exit 1; }
	mkdir -p $(FINISH_CHECKS)
	ESTIMATE_LAYOUT=$(FINISH_RESULTS)/$(ESTIMATE_STAGE).odb ESTIMATE_LIBS="$(FINISH_TT_LIBS)" ESTIMATE_SDC=$(FLOW_SDC) \
	  ESTIMATE_ACTIVITY=$(ESTIMATE_ACTIVITY) ESTIMATE_RC=$(ASAP7_DIR)/setRC.tcl ESTIMATE_WIRES=global_routing \
	  $(PNR_EXE) -threads $(CHECK_THREADS) -exit $(FINISH_ROOT)/scripts/power_estimate.tcl \
	  > $(FINISH_CHECKS)/power_estimate_$(ESTIMATE_STAGE).log 2>&1 || { tail -20 $(FINISH_CHECKS)/power_estimate_$(ESTIMATE_STAGE).log; exit 1; }
	grep -E "^estimate|^group" $(FINISH_CHECKS)/power_estimate_$(ESTIMATE_STAGE).log | tee $(FINISH_CHECKS)/power_estimate_$(ESTIMATE_STAGE).txt

# AREA BREAKDOWN
-include $(FINISH_ROOT)/flow/breakdown.mk
