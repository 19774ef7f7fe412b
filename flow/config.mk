# Layout flow settings for prach

export PRACH_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_BUILD ?= $(PRACH_ROOT)/build/flow

# Design and platform
export DESIGN_NAME = prach
export DESIGN_NICKNAME = prach
export PLATFORM = asap7
export PLATFORM_DIR = $(PRACH_ROOT)/build/platform/asap7
export WORK_HOME = $(FLOW_BUILD)/orfs
export FLOW_VARIANT = base

# Libraries, LVT first
# Every repair sees the slow and the fast corner, with the memories'
# typical views in both. CORNER stays WC for the stages that read one.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(PRACH_ROOT)/flow/parasitics.tcl

# Netlist and constraints from synthesis
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/results/synth/prach.v
export SDC_FILE = $(PRACH_ROOT)/constraints/prach.func.sdc
export PRACH_SDC = $(SDC_FILE)
export POST_SYNTH_TCL = $(PRACH_ROOT)/flow/scan_controls.tcl

# Floorplan
include $(PRACH_ROOT)/flow/outline.mk
export FOOTPRINT_TCL = $(PRACH_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PRACH_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PRACH_ROOT)/flow/macros.tcl
export RTLMP_ARGS = -halo_width 1.08 -halo_height 0.54
export MACRO_PLACE_HALO = 1.08 0.54
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export POST_MACRO_PLACE_TCL = $(PRACH_ROOT)/flow/check_macros.tcl
export PDN_TCL = $(PRACH_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PRACH_ROOT)/flow/check_supply.tcl

# Routing layers
# Clock nets keep to M4 and above, near the M5 values of the estimates.
# The floorplan stores the layer settings for every later stage.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL = $(PRACH_ROOT)/flow/global_route.tcl

# Placement
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(PRACH_ROOT)/flow/place_settings.tcl
export POST_GLOBAL_PLACE_TCL = $(PRACH_ROOT)/flow/scan_stitch.tcl
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L
export POST_RESIZE_TCL = $(PRACH_ROOT)/flow/repair_placed.tcl
export POST_DETAIL_PLACE_TCL = $(PRACH_ROOT)/flow/check_placed.tcl
export DONT_BUFFER_PORTS = 0

# Clock tree, routing and finishing
# Kept in a file of their own, so that a change there does not place the
# design again.
include $(PRACH_ROOT)/flow/config_route.mk

# Runs repeat exactly with a fixed thread count and seed
export NUM_CORES ?= 6
export OR_SEED = 1
