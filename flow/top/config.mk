export DESIGN_NAME = edinara_djt
export DESIGN_NICKNAME = edinara_djt
export PLATFORM = ihp-sg13g2

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT := $(abspath $(TOP_FLOW_DIR)/../..)
export TOP_FLOW_DIR

export NUM_CORES = 4

# views of the hardened tile and the level-1 buffer srams
TILE_VIEWS = $(PROJECT)/build/flow/tile_views
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

# the kit's sram views give A_DOUT a max_capacitance of 6.4e-14 in a library counted
# in pF (64 fF meant), which stops the resizer; the flow reads copies with 0.064 pF
SRAM_VIEWS = $(PROJECT)/build/flow/top/views/$(SRAM)
$(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(shell \
  mkdir -p $(dir $(SRAM_VIEWS)) && \
  sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' \
    $(FLOW_HOME)/platforms/$(PLATFORM)/lib/$(SRAM)_$(corner).lib > $(SRAM_VIEWS)_$(corner).tmp && \
  (cmp -s $(SRAM_VIEWS)_$(corner).tmp $(SRAM_VIEWS)_$(corner).lib || cp $(SRAM_VIEWS)_$(corner).tmp $(SRAM_VIEWS)_$(corner).lib) && \
  rm $(SRAM_VIEWS)_$(corner).tmp))

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef $(TILE_VIEWS)/djt_tile.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds $(TILE_VIEWS)/djt_tile.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)_slow_1p08V_125C.lib $(TILE_VIEWS)/djt_tile_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)_fast_1p32V_m55C.lib $(TILE_VIEWS)/djt_tile_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)_typ_1p20V_25C.lib $(wildcard $(TILE_VIEWS)/djt_tile_typ.lib)
export CORNERS = slow fast

# synthesis, mapped against the setup corner
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/top/*.sv)) $(sort $(wildcard $(PROJECT)/rtl/common/*.sv))
export SYNTH_BLACKBOXES = djt_tile
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)
export SDC_FILE = $(TOP_FLOW_DIR)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8316
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan.tcl
export MAKE_TRACKS = $(TOP_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)/keepout.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# placement
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place_post.tcl
export PLACE_DENSITY = 0.55
export TNS_END_PERCENT = 100

# Sign-off times the slow corner with 12% more wire capacitance than the
# flow's nominal parasitics. Without headroom, global route found 609 long
# nets over their capacitance limit and 816 buffers went in after placement.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# wire parasitics before routing, with the clock on its own layers
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/rc.tcl

# clock tree: the cells' fanout limit of 8 holds on clock nets too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_detach.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/clock.tcl
# Hold margin after the tree: the flow's hold figure after routing came
# out 35 ps above sign-off's at the fast corner (run top-route-6). What the
# routed wires change beyond that is mended by the ECO stage.
export HOLD_SLACK_MARGIN = 0.035

# the flow has dropped SDC_FILE by the clock tree step, where the
# constraints are read again on the built tree
export TOP_SDC = $(TOP_FLOW_DIR)/flow.sdc

# routing
# Setup and hold are repaired after the tree, with the clock nets' layers
# already in the estimate, and the last misses by an ECO on the routed
# database. Timing repair at global route moved 21,000 cells in
# legalization, and the incremental route that followed did not finish in
# 40 minutes. Slew and capacitance repair there put 1,168 buffers on the
# long bus nets, and the incremental route stopped on congestion (GRT-0232).
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/eco.tcl
# A few single routing cells beside the keep-out and the east sram column
# ended one track over capacity after the default 30 rounds (3 on Metal5).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
