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
# floorplan.tcl then sets release 2.0's core, 211.950 x 140.130 um in a die
# of 216.270 x 144.450 um.
export CORE_UTILIZATION  = 54
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN       = 2.16
export CORE_ROWS         = 519
export CORE_SITES        = 3925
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
export MIN_CLK_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY         = 0.60
export SCAN_CHAINS           = 16
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Clock trees
# SLVT buffers keep the insertion delay under 350 ps at the slow corner,
# where LVT ones reached it. Skew is bounded below the 80 ps target to leave
# room for routing. The builder gives the trees no rule of its own, because
# post_cts.tcl puts one on the trunks after timing repair.
export PRE_CTS_TCL        = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL       = $(FLOW_DIR)/post_cts.tcl
export CTS_BUFFERS        = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                            BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ARGS           = -buf_list {$(CTS_BUFFERS)} -root_buf BUFx16f_ASAP7_75t_SL \
                            -max_skew 60 -apply_ndr none

# Sizes that each store's clock gate may take in post_cts.tcl. A gate keeps
# its synthesized cell unless another one lands the store pin nearer the
# registers that feed the store.
export STORE_GATE_CELLS = ICGx4DC_ASAP7_75t_SL ICGx5p33DC_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL \
                          ICGx8DC_ASAP7_75t_SL ICGx4DC_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L \
                          ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L

# The routing layers are unset in the tree step, so the builder gets the
# trunks' layers under a name of our own.
export CLOCK_TRUNK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# Timing repair
# The repair runs in post_cts.tcl, after the SDC is read again with the trees
# built. SDC_FILE is unset by then, so its path goes under a name of our own.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_SDC           = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 10

# Static test nets
# Nets that only test_mode and scan_en drive are repaired with the case
# analysis lifted after each stage's own repair (static_nets.tcl). The slew
# margin, in percent of the limit, shrinks as the wires become known.
export STATIC_SLEW_MARGIN_CTS   = 25
export STATIC_SLEW_MARGIN_GRT   = 15
export STATIC_SLEW_MARGIN_ROUTE = 10
export STATIC_SLEW_MARGIN_ECO   = 5

# Global and detailed routing
# Signals stay on M2 to M7 (above), and the tree's trunks on M5 to M7.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl

# HOLD_SLACK_MARGIN is unset in the routing step, where detail_route.tcl
# repairs hold once more.
export ROUTED_HOLD_SLACK_MARGIN = $(HOLD_SLACK_MARGIN)

# ECO
# The settings of the routed-design ECO alone are in eco.mk, so that a change
# to them redoes the ECO and not the flow.

# Final report and GDS
# The stores have no layout in the kit. The GDS keeps each one as an empty
# cell of its own name, placed where the DEF has it.
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
export GDS_ALLOW_EMPTY       = fakeram_256x64
