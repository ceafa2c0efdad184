export DESIGN_NAME = djt_tile
export DESIGN_NICKNAME = djt_tile
export PLATFORM = ihp-sg13g2

TILE_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(TILE_FLOW_DIR)/../..)
export TILE_FLOW_DIR

export NUM_CORES = 4

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/tile/*.sv)) \
                       $(PROJECT_DIR)/rtl/common/djt_clock_gate.sv
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SDC_FILE = $(TILE_FLOW_DIR)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8316
export ABC_AREA = 1

# abc maps against the setup corner, so that its delay target means the slow cells
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
# The core holds the scan netlist (about 358,000 um2 with four region units)
# with the 23% growth that the first routed tile showed (tree, repair, hold
# and antenna cells) at 59% utilization: 750,600 um2, a core of 609.12 by
# 1232.28 um on the Metal2 pitch and 326 rows.
export DIE_AREA = 0 0 618.72 1239.84
export CORE_AREA = 4.80 3.78 613.92 1236.06
export MAKE_TRACKS = $(TILE_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(TILE_FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal4
export REMOVE_ABC_BUFFERS = 1

# pins are placed with the floorplan, so the pad files that the platform
# attaches to a footprint script are not wanted
export FOOTPRINT_TCL = $(TILE_FLOW_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0

export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/scan.tcl
export POST_TAPCELL_TCL = $(TILE_FLOW_DIR)/diode_reserve.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl

# placement
# Timing-driven placement keeps the configuration decode next to the tables
# that it selects. Without it, tile_id paths spread across half the tile and
# miss setup at the slow corner.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/stitch.tcl
export POST_RESIZE_TCL = $(TILE_FLOW_DIR)/place.tcl

# Sign-off times the slow corner with 12% more wire capacitance than the
# flow's nominal parasitics, so slew, capacitance and setup are repaired with
# headroom. Without it, a weak gate on a 400 um net passed the flow's slew
# limit, reached 2.9 ns at sign-off and missed setup by 0.47 ns.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)/cts.tcl
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.05

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/diodes.tcl

# The kit's decap cells break M1.b beside some cells, so the rows are filled
# with plain fill cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
