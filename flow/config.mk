# Lumbyn-GFP physical flow settings, asap7

export DESIGN_NAME     = lumbyn_gfp
export DESIGN_NICKNAME = lumbyn_gfp
export PLATFORM        = asap7

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export NUM_CORES ?= 4

# Inputs
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/lumbyn_gfp.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/func.sdc

# Libraries
# The first Vt gives the taps, ties and fillers. All three are loaded, because
# synthesis may pick any of them.
export ASAP7_USE_VT = LVT RVT SLVT
MACRO_NAME          = fakeram_256x64
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(MACRO_NAME).lib

# The SRAM has a typical view only, so both corners load it.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The stock initialization sizes a first core from these figures.
# floorplan.tcl then sizes the die again, counting the scan flops.
export CORE_UTILIZATION  = 54
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN       = 2.16
export MACRO_HALO        = 2.0
export MACRO_CHANNEL     = 14.0
export FOOTPRINT_TCL     = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_insert.tcl
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export PDN_TCL           = $(FLOW_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY         = 0.60
export SCAN_CHAINS           = 16
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
