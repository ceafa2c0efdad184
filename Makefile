# Edinara-DJT build. Stages rerun when the content of their inputs changes.

SHELL := /bin/bash
ROOT := $(abspath .)
FLOW_HOME ?= /opt/orfs/flow
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile
STAGE = scripts/stage.sh
# Runs repeat exactly only at one thread count: the tile's global route
# stage on four threads differs from the one on eight.
THREADS := 8

TILE_CONFIG = $(ROOT)/flow/tile/config.mk
TOP_CONFIG = $(ROOT)/flow/top/config.mk
TILE_WORK = $(ROOT)/build/flow/tile
TOP_WORK = $(ROOT)/build/flow/top
TILE_RESULTS = $(TILE_WORK)/results/ihp-sg13g2/djt_tile/base
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/edinara_djt/base

RTL = rtl design.json designs
TILE_INPUTS = rtl/tile rtl/common/djt_clock_gate.sv flow/tile
TOP_INPUTS = rtl flow/top



.PHONY: ci bench mutants xcheck tile-units tile-place tile-gds tile-views top-synth top-floorplan \
        top-place top-gds top-route early signoff signoff-views signoff-tile signoff-flow signoff-top \
        signoff-own signoff-antenna formal clean

# the test command of the README; .ci/run calls it on every landing
ci:
	signoff run signoff/edinara_djt.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_function
	tests/xcheck/run.sh
	tests/tile_units/run.sh
	$(MAKE) tile-place
	tests/floorplan/check.sh tile $(TILE_RESULTS)/3_place.odb
	signoff run signoff/djt_tile.toml --early $(TILE_RESULTS)/3_place.odb --out build/signoff/ci_tile_early
	$(MAKE) tile-views VIEW_STAGE=3_place
	$(MAKE) top-floorplan
	tests/floorplan/check.sh top $(TOP_RESULTS)/2_floorplan.odb
	signoff run signoff/edinara_djt.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/ci_top_early

# function checks of the signoff command
bench:
	signoff run signoff/edinara_djt.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/edinara_djt.toml --only lock,design,bench,mutants --out build/signoff/mutants

# own tests
# equivalence of the surviving mutants, outside CI
formal:
	tests/formal/run.sh

xcheck:
	tests/xcheck/run.sh

tile-units:
	tests/tile_units/run.sh

# tile flow
tile-place:
	$(STAGE) build/stamps/tile-place $(TILE_INPUTS) -- \
	  $(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) NUM_CORES=$(THREADS) place

tile-gds: tile-place
	$(STAGE) build/stamps/tile-gds $(TILE_INPUTS) -- \
	  $(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) NUM_CORES=$(THREADS) finish

# tile views for the top, one corner a session
VIEW_STAGE ?= 6_final
tile-views:
	$(STAGE) build/stamps/tile-views-$(VIEW_STAGE) $(TILE_RESULTS)/$(VIEW_STAGE).odb flow/tile/views.tcl -- \
	  $(MAKE) tile-view-slow tile-view-fast tile-view-typ tile-view-gds

# the routed tile's layout goes into the top's GDS with its views
tile-view-gds:
	if [ $(VIEW_STAGE) = 6_final ]; then cp $(TILE_RESULTS)/6_final.gds build/flow/tile_views/djt_tile.gds; fi

tile-view-%:
	$(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) run RUN_SCRIPT=$(ROOT)/flow/tile/views.tcl \
	  RUN_LOG_NAME_STEM=views_$* VIEW_CORNER=$* VIEW_STAGE=$(VIEW_STAGE) VIEW_DIR=$(ROOT)/build/flow/tile_views

# top flow
top-floorplan:
	$(STAGE) build/stamps/top-floorplan $(TOP_INPUTS) build/flow/tile_views -- \
	  $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(THREADS) floorplan

top-synth:
	$(STAGE) build/stamps/top-synth $(TOP_INPUTS) -- \
	  $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(THREADS) synth

top-place:
	$(STAGE) build/stamps/top-place $(TOP_INPUTS) build/flow/tile_views -- \
	  $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(THREADS) place

top-gds: top-place
	$(STAGE) build/stamps/top-gds $(TOP_INPUTS) build/flow/tile_views -- \
	  $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(THREADS) finish

top-route: top-place
	$(STAGE) build/stamps/top-grt $(TOP_INPUTS) build/flow/tile_views -- \
	  $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(THREADS) cts grt

# constraints before routing
# The top is synthesized on the routed tile's views where they exist, and
# on the placed tile's otherwise, as in CI.
early: tile-place
	signoff run signoff/djt_tile.toml --early $(TILE_RESULTS)/3_place.odb --out build/signoff/tile_early
	$(MAKE) tile-views VIEW_STAGE=$(if $(wildcard $(TILE_RESULTS)/6_final.odb),6_final,3_place)
	$(MAKE) top-synth
	signoff run signoff/edinara_djt.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/top_early

# every level from a clean checkout to GDS, then the signoff command and
# the project's own checks; each failure is the next work. Run it as
# make -j2 signoff: the tile is signed off while the top is built, and the
# own checks run beside the top's sign-off. SIGNOFF_FLAGS=--release
# applies the release bars at both levels.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

signoff-views: tile-gds
	$(MAKE) tile-views VIEW_STAGE=6_final

signoff-tile: signoff-views
	-signoff run signoff/djt_tile.toml --out build/signoff/djt_tile -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-flow: signoff-views
	$(MAKE) top-gds

signoff-top: signoff-tile signoff-flow
	-signoff run signoff/edinara_djt.toml --out build/signoff/edinara_djt -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-own: signoff-flow
	rm -f build/signoff/own_checks.txt
	scripts/own.sh xcheck tests/xcheck/run.sh
	scripts/own.sh tile_units tests/tile_units/run.sh
	scripts/own.sh scan_tile tests/scan/run.sh tile $(TILE_RESULTS)/6_final.v
	scripts/own.sh scan_top tests/scan/run.sh top $(TOP_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.v
	scripts/own.sh floorplan_tile tests/floorplan/check.sh tile $(TILE_RESULTS)/6_final.odb
	scripts/own.sh floorplan_top tests/floorplan/check.sh top $(TOP_RESULTS)/6_final.odb
	scripts/own.sh hold_buffers_tile tests/layout/hold_buffers.sh $(TILE_RESULTS)/6_final.odb
	scripts/own.sh hold_buffers_top tests/layout/hold_buffers.sh $(TOP_RESULTS)/6_final.odb
	scripts/own.sh topmetal2_spacing tests/layout/topmetal2_spacing.sh $(TOP_RESULTS)/6_final.odb
	scripts/own.sh launch_resets tests/netlist/launch_resets.sh $(TOP_RESULTS)/6_final.odb
	scripts/own.sh flat_timing tests/timing/run.sh $(TOP_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.odb build/timing

# the strict antenna check after the top's sign-off, whose DRC would
# share the memory with it
signoff-antenna: signoff-top signoff-own
	scripts/own.sh antenna_tile tests/layout/antenna_inputs.sh $(TILE_RESULTS)/6_final.gds build/flow/tile_views/djt_tile.lef djt_tile
	scripts/own.sh antenna_top tests/layout/antenna_strict.sh $(TOP_RESULTS)/6_final.gds edinara_djt

signoff: signoff-top signoff-own signoff-antenna
	python3 scripts/verdict.py build/signoff/own_checks.txt build/signoff/djt_tile/report.json build/signoff/edinara_djt/report.json

clean:
	rm -rf build/*

# hand-off views of the routed top, each read back by its consumer before
# the target passes. TOP_RESULTS, VIEWS_TILES and VIEWS_TILE_RESULTS may
# name another build.
VIEWS_DIR ?= $(ROOT)/build/views
VIEWS_TILES ?= $(ROOT)/build/flow/tile_views
VIEWS_TILE_RESULTS ?= $(TILE_RESULTS)

.PHONY: views doc-pins doc-tables power-slow

views:
	scripts/views.sh $(TOP_RESULTS) $(VIEWS_TILES) $(VIEWS_TILE_RESULTS) $(VIEWS_DIR)

# pin and supply tables of the integration notes, from the routed top of
# the run named by RUN
doc-pins:
	@[ -n "$(RUN)" ] || { echo "doc-pins: name the run, as in make doc-pins RUN=top-signoff-8"; exit 2; }
	PIN_TABLE_ODB=$(TOP_RESULTS)/6_final.odb PIN_TABLE_RUN=$(RUN) PIN_TABLE_DOC=doc/integration.rst \
	  openroad -exit -no_init -no_splash -threads 1 flow/top/pin_table.tcl

# clock insertion, port budget and scan chain tables of the integration
# notes, from a build's views, scan check and sign-off, naming the run
DOC_VIEWS ?= $(VIEWS_DIR)
DOC_SCAN ?= $(ROOT)/build/scan
DOC_SIGNOFF ?= $(ROOT)/build/signoff/edinara_djt

doc-tables:
	@[ -n "$(RUN)" ] || { echo "doc-tables: name the run, as in make doc-tables RUN=top-signoff-19"; exit 2; }
	python3 scripts/doc_tables.py --run $(RUN) --views $(DOC_VIEWS) --scan $(DOC_SCAN) --signoff $(DOC_SIGNOFF) doc/integration.rst

# power of the workload at the slow corner; sign-off judges the typical one
power-slow:
	signoff run signoff/edinara_djt.toml --only power -D power_corner=slow_1p08V_125C --out build/signoff/power_slow
