FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = rrg
export DESIGN_NICKNAME = rrg

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/rrg.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(PROJECT_DIR)/constraints/rrg_func.sdc

export NUM_CORES = 8

# LIBRARIES
# LVT comes first so that flops, clock buffers, taps and fill are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast

SRAM_MASTERS = fakeram_256x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
SRAM_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# The platform bars every scan flop and clock gate, and its own list is set after this
# file is read, so ours is forced. DFFHQx4 is barred because it has no scan twin. Flops
# and clock gates stay LVT, as the stage budget assumes. The floorplan's timing repair
# does not read this list, so the scan swap takes every flop back to LVT. Of the
# fractional sizes, the NAND, NOR, AOI and OAI gates of xp33 and xp5 are free to the
# repairs, since they are smaller than their x1 twins, and the rest are barred: x1p5 is
# larger, INVxp33 and INVxp67 take INVx1's area, and xp67 and up save nothing. Synthesis
# keeps all of them barred, so that the netlist still fills the frozen outline at 52%.
# The and-or and or-and cells of three-by-three inputs, inverting or not, are barred as in
# synthesis: the detailed router left its last M2 shorts over their pins (11 of 13 on the
# 32-entry layout of this flow).
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp75_ASAP7* \
  AOI31xp67_* OAI31xp67_* NAND2xp67_* NOR2xp67_* \
  INVxp* HAxp* HB*xp* MAJIxp* XNOR2xp* XOR2xp* A2O1A1*xp* O2A1O1*xp* FILLERxp* \
  DFFHQx4_* DFFHQN*_R DFFHQN*_SL \
  SDFH*_R SDFH*_SL DFFASRHQN*_R DFFASRHQN*_SL ICG*_R ICG*_SL \
  AO331x1_* AO332x1_* AO333x1_* OA331x1_* OA332x1_* OA333x1_* \
  AOI331xp33_* AOI332xp33_* AOI333xp33_* OAI331xp33_* OAI332xp33_* OAI333xp33_*

# HOLD DELAY CELLS
# Barred above, so that design and setup repair never take them for buffers, and freed for
# the hold repairs after the clock tree and at global route, which later design repairs
# follow. HB1xp67 gives about a BUFx2 of delay at FF in 0.058 um2 against 0.073, and
# HB4xp67 about three in 0.102 against 0.219.
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L \
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pins.tcl

# PLACEMENT
# Of the densities tried from 0.62 to 0.80, 0.70 gave the best setup slack.
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl

# TIMING REPAIR
# A hold margin just under zero stops the repair from padding ends that already meet hold.
# At zero it went on adding buffers after the worst hold slack was positive; at -1 ps the
# clock tree and global route stages of the revision's placement took 650 fewer hold
# buffers (6,278 against 6,928), and the routed repair closes what is left.
export HOLD_SLACK_MARGIN = -1
