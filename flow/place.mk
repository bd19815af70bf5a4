PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
-include $(PROJECT_ROOT)/tools/place.mk

# PLACEMENT FLOW
PNR_EXE ?= $(shell command -v openroad)
FLOW_VARIANT ?= base
FLOW_WORK := $(PROJECT_ROOT)/build/flow
FLOW_NETLIST ?= $(or $(SYNTH_NETLIST),$(PROJECT_ROOT)/build/synth/rrg.v)
FLOW_SDC ?= $(or $(FUNC_SDC),$(PROJECT_ROOT)/constraints/rrg_func.sdc)
FLOW_SDC_FILES = $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.tcl)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/rrg/$(FLOW_VARIANT)
FLOW_INPUTS := $(addprefix $(PROJECT_ROOT)/flow/,config.mk floorplan.tcl post_floorplan.tcl scan.tcl \
  flow_checks.tcl macros.tcl pdn.tcl pins.tcl pre_global_place.tcl post_global_place.tcl write_def.tcl)

# The flow drops SDC_FILE after its first stage, so the checks in the hooks find the
# constraints under FLOW_CONSTRAINTS.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) FLOW_CONSTRAINTS=$(abspath $(FLOW_SDC)) \
  OPENROAD_EXE=$(PNR_EXE)

FLOORPLAN_DEF = $(FLOW_RESULTS)/2_floorplan.def
PLACED_DEF = $(FLOW_RESULTS)/3_place.def
LAYOUT_PICTURE = $(FLOW_RESULTS)/3_place.png

.PHONY: place layout-picture check-floorplan
place: $(PLACED_DEF)
layout-picture: $(LAYOUT_PICTURE)

# The netlist goes straight into the flow's results, so that its own synthesis step is
# never run. The constraints are sourced from where they stand, because they read files
# beside them.
$(eval $(call stamp-rule,$(FLOW_RESULTS)/stamps/place.sha,$(FLOW_NETLIST) $(FLOW_SDC_FILES) $(FLOW_INPUTS),$(FLOW_VARIANT)))

$(PLACED_DEF): $(FLOW_RESULTS)/stamps/place.sha
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(FLOW_SDC))" > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan do-place
	ODB_FILE=$(FLOW_RESULTS)/2_floorplan.odb DEF_FILE=$(FLOORPLAN_DEF) LEGALIZED=0 \
	  $(PNR_EXE) -exit -no_init $(PROJECT_ROOT)/flow/write_def.tcl
	ODB_FILE=$(FLOW_RESULTS)/3_place.odb DEF_FILE=$@ LEGALIZED=1 $(PNR_EXE) -exit -no_init $(PROJECT_ROOT)/flow/write_def.tcl

# PICTURE
# The viewer leaves out cells that are smaller than a pixel, so the picture is drawn at
# 1000 pixels and scaled down.
$(LAYOUT_PICTURE): $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(@:.png=_full.png) \
	  openroad -exit -no_init $(PROJECT_ROOT)/flow/picture.tcl
	convert $(@:.png=_full.png) -resize 600x -colors 64 $@

# PLACEMENT REPORT
# Instance counts, timing at SS with the 20 worst paths by unit, the scan_en tree, a density
# map, and a trial global route with the receive bus over the SRAM field and the transition
# on its wires.
.PHONY: place-report
place-report:
	@test -f $(PLACED_DEF) || { echo "No placement in $(FLOW_RESULTS): run make place first"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report

# FLOORPLAN CHECK
check-floorplan:
	@test -f $(PLACED_DEF) || { echo "No placement in $(FLOW_RESULTS): run make place first"; exit 1; }
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(PLACED_DEF) FLOW_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	  openroad -exit -no_init $(PROJECT_ROOT)/scripts/check_floorplan.tcl
