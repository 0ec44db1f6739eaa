# ============================================================================
# Makefile - synthesis and layout of tm_tile and tm_core
# ============================================================================

# Layouts repeat exactly only at a fixed thread count. Every recorded run
# was made at 7, so builds default to that count, CI's and `make signoff`
# among them, unless the command line gives another.
THREADS ?= 7

include tools/tools.mk
include tools/sim.mk
-include mk/ci.mk
-include mk/targets.mk
-include mk/flat.mk
-include mk/gatesim.mk
-include mk/scan.mk

.DEFAULT_GOAL := all

.DELETE_ON_ERROR:
.PHONY: drc-classes all synth-tile place-tile views-tile synth-core place-core images scan-sim scan-sim-bad clean FORCE \
  layout cts-tile route-tile gds-tile cts-core route-core gds-core images-routed views-core handoff signoff \
  bumps

BUILD = build
TILE  = $(BUILD)/tm_tile
CORE  = $(BUILD)/tm_core

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM

# Cell libraries of a corner (SS, TT, FF), regular threshold first
corner_libs = $(foreach vt,RVT LVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB = $(LIB_DIR)/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Each level's RTL files, in order, as its sign-off design file lists them
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
TILE_RTL := $(call design_files,signoff/designs/tm_tile.json)
CORE_RTL := $(call design_files,signoff/designs/tm_core.json)
TILE_SDC = constraints/tm_tile.sdc
CORE_SDC = constraints/tm_core.sdc

# A stage reruns when the content of its inputs or its command changes:
# each stage's "inputs" file is rewritten only when their sums differ.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON = flow/platform.tcl tools/tools.mk

# Environment of a layout session
pnr_env = env PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(1) OUT_DIR=$(@D) \
  LIB_FILES="$(call corner_libs,$(2))" MACRO_LIBS="$(3)" MACRO_LEFS="$(4)"

# Environment of a session at the slow and fast corners, from the tree on:
# $(1) design, $(2) and $(3) the macros' slow and fast views, $(4) their LEFs
pnr_corners_env = env PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(1) OUT_DIR=$(@D) LIB_FILES= MACRO_LIBS= \
  SLOW_LIBS="$(call corner_libs,SS) $(2)" FAST_LIBS="$(call corner_libs,FF) $(3)" MACRO_LEFS="$(4)"

# Streaming a routed level: $(1) DEF, $(2) macro LEFs, $(3) GDS of blocks
CELL_GDS  = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
KLAYOUT   = klayout -zz
stream = $(KLAYOUT) -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(1) \
  -rd lefs="$(CELL_LEFS) $(2)" -rd gds="$(CELL_GDS) $(3)" -rd empty='fakeram.*' -rd out=$@ \
  -r flow/def2gds.py > $(@D)/gds.log 2>&1

all: place-tile views-tile place-core images

layout: cts-tile route-tile gds-tile views-tile cts-core route-core gds-core images-routed

# ----------------------------------------------------------------------------
# tm_tile
# ----------------------------------------------------------------------------

synth-tile: $(TILE)/synth/tm_tile.v
place-tile: $(TILE)/place/tm_tile.def $(TILE)/place/func.log $(TILE)/place/shift.log
views-tile: $(TILE)/views/tm_tile.lef $(TILE)/views/tm_tile_SS.lib $(TILE)/views/tm_tile_TT.lib \
  $(TILE)/views/tm_tile_FF.lib

TILE_PNR = $(call pnr_env,tm_tile,SS,$(SRAM_LIB),$(SRAM_LEF)) SDC_FILE=$(TILE_SDC) \
  ROUTING_LAYERS=M2-M6 PLACE_DENSITY=0.72

$(TILE)/synth/inputs: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl FORCE
	$(call stamp,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH) $(call corner_libs,SS))

$(TILE)/synth/tm_tile.v: $(TILE)/synth/inputs
	printf '%s\n' $(TILE_RTL) > $(@D)/files.f
	env SYNTH_LIBS="$(call corner_libs,SS)" SYNTH_MACRO_LIBS="$(SRAM_LIB)" \
	  $(SYNTH) tm_tile $(@D)/files.f $(TILE_SDC) $(@D) > $(@D)/synth.log 2>&1

$(TILE)/floorplan/1_scan.inputs: $(TILE)/synth/tm_tile.v flow/scan.tcl flow/scan_swap.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_COMMON),$(TILE_PNR) $(PNR))

$(TILE)/floorplan/1_scan.odb: $(TILE)/floorplan/1_scan.inputs
	$(TILE_PNR) NETLIST=$(TILE)/synth/tm_tile.v $(PNR) $(PNR_LOG) $(@D)/1_scan.log flow/scan.tcl

$(TILE)/floorplan/2_floorplan.inputs: $(TILE)/floorplan/1_scan.odb flow/tile_floorplan.tcl $(TILE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_COMMON),$(TILE_PNR) $(PNR))

$(TILE)/floorplan/2_floorplan.odb: $(TILE)/floorplan/2_floorplan.inputs
	$(TILE_PNR) IN_DB=$(@D)/1_scan.odb $(PNR) $(PNR_LOG) $(@D)/2_floorplan.log flow/tile_floorplan.tcl

$(TILE)/floorplan/3_grid.inputs: $(TILE)/floorplan/2_floorplan.odb flow/tile_grid.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_COMMON),$(TILE_PNR) $(PNR))

$(TILE)/floorplan/3_grid.odb: $(TILE)/floorplan/3_grid.inputs
	$(TILE_PNR) IN_DB=$(@D)/2_floorplan.odb $(PNR) $(PNR_LOG) $(@D)/3_grid.log flow/tile_grid.tcl

$(TILE)/place/inputs: $(TILE)/floorplan/3_grid.odb flow/place.tcl flow/scan_stitch.tcl flow/scan_enable.tcl $(TILE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_COMMON),$(TILE_PNR) $(PNR))

# The scan definition is written with the placement, as a hand-off view
$(TILE)/place/tm_tile.def $(TILE)/place/tm_tile.scandef &: $(TILE)/place/inputs
	$(TILE_PNR) IN_DB=$(TILE)/floorplan/3_grid.odb $(PNR) $(PNR_LOG) $(@D)/place.log flow/place.tcl

# Functional and shift modes of the sign-off SDC at the slow corner
$(TILE)/place/func.log $(TILE)/place/shift.log: $(TILE)/place/%.log: $(TILE)/place/tm_tile.def flow/mode_timing.tcl
	$(TILE_PNR) TIMING_MODE=$* IN_DB=$(TILE)/place/tm_tile.odb $(PNR) $(PNR_LOG) $@ flow/mode_timing.tcl > /dev/null

# ----------------------------------------------------------------------------
# tm_tile: clock tree, routing, stream
# ----------------------------------------------------------------------------

cts-tile: $(TILE)/cts/tm_tile.def
route-tile: $(TILE)/final/tm_tile.def
gds-tile: $(TILE)/final/tm_tile.gds

# Skew and hold margin are the tile's shares of the hierarchy's budgets
TILE_LAYOUT = $(call pnr_corners_env,tm_tile,$(SRAM_LIB),$(SRAM_LIB),$(SRAM_LEF)) SDC_FILE=$(TILE_SDC) \
  ROUTING_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 CLOCK_SKEW=35 HOLD_MARGIN=10 LAYOUT_HOOKS=tools/layout_hooks.tcl \
  GLOBAL_ROUTE_ADJUSTMENTS="M2-M6 0.25"
LAYOUT_FLOW = flow/corners.tcl flow/clock_report.tcl tools/layout_hooks.tcl

$(TILE)/cts/inputs: $(TILE)/place/tm_tile.def flow/cts.tcl $(LAYOUT_FLOW) $(TILE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_COMMON),$(TILE_LAYOUT) $(PNR))

$(TILE)/cts/tm_tile.def: $(TILE)/cts/inputs
	$(TILE_LAYOUT) IN_DB=$(TILE)/place/tm_tile.odb $(PNR) $(PNR_LOG) $(@D)/cts.log flow/cts.tcl

$(TILE)/route/inputs: $(TILE)/cts/tm_tile.def flow/route.tcl $(LAYOUT_FLOW) $(TILE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_COMMON),$(TILE_LAYOUT) $(PNR))

$(TILE)/route/tm_tile.def: $(TILE)/route/inputs
	$(TILE_LAYOUT) IN_DB=$(TILE)/cts/tm_tile.odb $(PNR) $(PNR_LOG) $(@D)/route.log flow/route.tcl

# The last setup misses are mended by threshold swaps on the routed database
$(TILE)/final/inputs: $(TILE)/route/tm_tile.def flow/eco.tcl $(LAYOUT_FLOW) $(TILE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_COMMON),$(TILE_LAYOUT) $(PNR))

$(TILE)/final/tm_tile.def: $(TILE)/final/inputs
	$(TILE_LAYOUT) IN_DB=$(TILE)/route/tm_tile.odb $(PNR) $(PNR_LOG) $(@D)/eco.log flow/eco.tcl

$(TILE)/final/tm_tile.gds: $(TILE)/final/tm_tile.def flow/def2gds.py
	$(call stream,$<,$(SRAM_LEF))

# The top is laid out against the routed tile's abstract and timing views
$(TILE)/views/inputs: $(TILE)/final/tm_tile.def flow/tile_views.tcl $(TILE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_COMMON),$(TILE_PNR) $(PNR))

$(TILE)/views/tm_tile.lef $(TILE)/views/tm_tile_SS.lib: $(TILE)/views/inputs
	$(TILE_PNR) CORNER=SS IN_DB=$(TILE)/final/tm_tile.odb $(PNR) $(PNR_LOG) $(@D)/views_SS.log flow/tile_views.tcl

$(TILE)/views/tm_tile_%.lib: $(TILE)/views/inputs
	$(call pnr_env,tm_tile,$*,$(SRAM_LIB),$(SRAM_LEF)) SDC_FILE=$(TILE_SDC) CORNER=$* \
	  IN_DB=$(TILE)/final/tm_tile.odb $(PNR) $(PNR_LOG) $(@D)/views_$*.log flow/tile_views.tcl

# ----------------------------------------------------------------------------
# tm_core
# ----------------------------------------------------------------------------

synth-core: $(CORE)/synth/tm_core.v
place-core: $(CORE)/place/tm_core.def $(CORE)/place/func.log $(CORE)/place/shift.log

TILE_VIEWS = $(TILE)/views/tm_tile.lef $(TILE)/views/tm_tile_SS.lib
CORE_PNR   = $(call pnr_env,tm_core,SS,$(TILE)/views/tm_tile_SS.lib $(SRAM_LIB),$(TILE)/views/tm_tile.lef $(SRAM_LEF)) \
  SDC_FILE=$(CORE_SDC) ROUTING_LAYERS=M2-M7 PLACE_DENSITY=0.65 PLACE_ROUTABILITY=1

$(CORE)/synth/inputs: $(CORE_RTL) $(CORE_SDC) tools/synth.tcl FORCE
	$(call stamp,$(CORE_RTL) $(CORE_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH) $(call corner_libs,SS) tm_tile)

$(CORE)/synth/tm_core.v: $(CORE)/synth/inputs
	printf '%s\n' $(CORE_RTL) > $(@D)/files.f
	env SYNTH_LIBS="$(call corner_libs,SS)" SYNTH_MACRO_LIBS="$(SRAM_LIB)" SYNTH_BLACKBOXES=tm_tile \
	  $(SYNTH) tm_core $(@D)/files.f $(CORE_SDC) $(@D) > $(@D)/synth.log 2>&1

$(CORE)/floorplan/1_scan.inputs: $(CORE)/synth/tm_core.v $(TILE_VIEWS) flow/scan.tcl flow/scan_swap.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_COMMON),$(CORE_PNR) $(PNR))

$(CORE)/floorplan/1_scan.odb: $(CORE)/floorplan/1_scan.inputs
	$(CORE_PNR) NETLIST=$(CORE)/synth/tm_core.v $(PNR) $(PNR_LOG) $(@D)/1_scan.log flow/scan.tcl

$(CORE)/floorplan/2_floorplan.inputs: $(CORE)/floorplan/1_scan.odb flow/core_floorplan.tcl $(CORE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_COMMON),$(CORE_PNR) $(PNR))

$(CORE)/floorplan/2_floorplan.odb: $(CORE)/floorplan/2_floorplan.inputs
	$(CORE_PNR) IN_DB=$(@D)/1_scan.odb $(PNR) $(PNR_LOG) $(@D)/2_floorplan.log flow/core_floorplan.tcl

$(CORE)/floorplan/3_grid.inputs: $(CORE)/floorplan/2_floorplan.odb flow/core_grid.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_COMMON),$(CORE_PNR) $(PNR))

$(CORE)/floorplan/3_grid.odb: $(CORE)/floorplan/3_grid.inputs
	$(CORE_PNR) IN_DB=$(@D)/2_floorplan.odb $(PNR) $(PNR_LOG) $(@D)/3_grid.log flow/core_grid.tcl

# The top's chain segments make up the lengths of the tile's chains
# Every timing-driven stage of the top reads the tile's timing views, so
# each stamps them: a tile view that changes reruns the stages that read it.
TILE_TIMING = $(TILE)/views/tm_tile_SS.lib $(TILE)/views/tm_tile_FF.lib

$(CORE)/place/inputs: $(CORE)/floorplan/3_grid.odb flow/place.tcl flow/scan_stitch.tcl flow/scan_enable.tcl $(TILE)/place/tm_tile.scandef \
  $(TILE)/views/tm_tile_SS.lib $(CORE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_COMMON),$(CORE_PNR) $(PNR))

$(CORE)/place/tm_core.def $(CORE)/place/tm_core.scandef &: $(CORE)/place/inputs
	$(CORE_PNR) SCAN_TILE_DEF=$(TILE)/place/tm_tile.scandef IN_DB=$(CORE)/floorplan/3_grid.odb \
	  $(PNR) $(PNR_LOG) $(@D)/place.log flow/place.tcl

$(CORE)/place/func.log $(CORE)/place/shift.log: $(CORE)/place/%.log: $(CORE)/place/tm_core.def flow/mode_timing.tcl
	$(CORE_PNR) TIMING_MODE=$* IN_DB=$(CORE)/place/tm_core.odb $(PNR) $(PNR_LOG) $@ flow/mode_timing.tcl > /dev/null

# ----------------------------------------------------------------------------
# tm_core: clock trunk and tree, routing, stream
# ----------------------------------------------------------------------------

cts-core: $(CORE)/cts/tm_core.def
route-core: $(CORE)/final/tm_core.def
gds-core: $(CORE)/final/tm_core.gds

# The top misses setup by about 10 % of the period after its tree (run 08).
# It is routed with that miss, so that sign-off sees every other problem;
# the route stage still stops on a miss of more than a quarter period.
# Hold is repaired to 8 ps before routing. With 5 and no later session,
# the routed top read -0.2 ps in the flow and -6.0 ps in sign-off (run 10).
# With 12, the tree stage alone put in 10,410 of run 12's 19,130 hold
# buffers (7.49 % of cell area against 7 %), while the session after
# routing, on sign-off's extraction, mends the ends that lose more.
CORE_LAYOUT = $(call pnr_corners_env,tm_core,$(TILE)/views/tm_tile_SS.lib $(SRAM_LIB), \
    $(TILE)/views/tm_tile_FF.lib $(SRAM_LIB),$(TILE)/views/tm_tile.lef $(SRAM_LEF)) SDC_FILE=$(CORE_SDC) \
  ROUTING_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 CLOCK_SKEW=35 HOLD_MARGIN=8 LAYOUT_HOOKS=tools/layout_hooks.tcl \
  CLOCK_TRUNK=flow/core_clock.tcl SETUP_GUARD=0.25 \
  GLOBAL_ROUTE_ADJUSTMENTS="M2 0.25 M3 0.2 M4 0.1 M5 0.1 M6 0.1 M7 0.1" \
  PORT_WINDOW_PORTS="{seed_* hit_* result_ready} {seed_ready hit_ready result_valid result_data*}"

$(CORE)/cts/inputs: $(CORE)/place/tm_core.def $(TILE_TIMING) flow/cts.tcl flow/core_clock.tcl \
  $(LAYOUT_FLOW) $(CORE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_COMMON),$(CORE_LAYOUT) $(PNR))

$(CORE)/cts/tm_core.def: $(CORE)/cts/inputs
	$(CORE_LAYOUT) IN_DB=$(CORE)/place/tm_core.odb $(PNR) $(PNR_LOG) $(@D)/cts.log flow/cts.tcl

$(CORE)/route/inputs: $(CORE)/cts/tm_core.def $(TILE_TIMING) flow/route.tcl $(LAYOUT_FLOW) $(CORE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_COMMON),$(CORE_LAYOUT) $(PNR))

$(CORE)/route/tm_core.def: $(CORE)/route/inputs
	$(CORE_LAYOUT) IN_DB=$(CORE)/cts/tm_core.odb $(PNR) $(PNR_LOG) $(@D)/route.log flow/route.tcl

# The last setup misses are mended by threshold swaps on the routed
# database. Hold misses are then mended by buffers on wires extracted as
# sign-off extracts them, in a session of its own that rewrites the final
# database only where an end misses. The margin covers the timer's own
# difference from sign-off's on the same parasitics (run 12: up to 2.5 ps).
ECO_HOLD = ECO_HOLD_MARGIN=3

$(CORE)/final/inputs: $(CORE)/route/tm_core.def $(TILE_TIMING) flow/eco.tcl flow/eco_hold.tcl flow/extract.tcl $(LAYOUT_FLOW) \
  $(CORE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_COMMON),$(CORE_LAYOUT) $(ECO_HOLD) $(PNR))

$(CORE)/final/tm_core.def: $(CORE)/final/inputs
	$(CORE_LAYOUT) IN_DB=$(CORE)/route/tm_core.odb $(PNR) $(PNR_LOG) $(@D)/eco.log flow/eco.tcl
	$(CORE_LAYOUT) $(ECO_HOLD) IN_DB=$(CORE)/final/tm_core.odb $(PNR) $(PNR_LOG) $(@D)/eco_hold.log flow/eco_hold.tcl

$(CORE)/final/tm_core.gds: $(CORE)/final/tm_core.def $(TILE)/final/tm_tile.gds flow/def2gds.py
	$(call stream,$<,$(TILE)/views/tm_tile.lef $(SRAM_LEF),$(TILE)/final/tm_tile.gds)

# ----------------------------------------------------------------------------
# tm_core: abstract and timing views
# ----------------------------------------------------------------------------

views-core: $(CORE)/views/tm_core.lef $(CORE)/views/tm_core_SS.lib $(CORE)/views/tm_core_TT.lib \
  $(CORE)/views/tm_core_FF.lib

core_views_env = $(call pnr_env,tm_core,$(1),$(TILE)/views/tm_tile_$(1).lib $(SRAM_LIB),$(TILE)/views/tm_tile.lef $(SRAM_LEF)) \
  SDC_FILE=$(CORE_SDC) CORNER=$(1)

$(CORE)/views/inputs: $(CORE)/final/tm_core.def flow/tile_views.tcl $(CORE_SDC) $(TILE)/views/tm_tile_TT.lib \
  $(TILE)/views/tm_tile_FF.lib FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_COMMON),$(CORE_PNR) $(PNR))

$(CORE)/views/tm_core.lef $(CORE)/views/tm_core_SS.lib &: $(CORE)/views/inputs
	$(call core_views_env,SS) IN_DB=$(CORE)/final/tm_core.odb $(PNR) $(PNR_LOG) $(@D)/views_SS.log flow/tile_views.tcl

$(CORE)/views/tm_core_%.lib: $(CORE)/views/inputs
	$(call core_views_env,$*) IN_DB=$(CORE)/final/tm_core.odb $(PNR) $(PNR_LOG) $(@D)/views_$*.log flow/tile_views.tcl

# ----------------------------------------------------------------------------
# Hand-off views of both levels
# ----------------------------------------------------------------------------

include mk/handoff.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Sign-off's supply feed points follow the top's grid and die: the committed
# table is written again after a change of either
bumps: $(CORE)/floorplan/3_grid.odb
	python3 scripts/bumps.py $(CORE)/floorplan/3_grid.def signoff/tm_core.bumps.toml

# Both levels from the sources to GDS and hand-off views, the sign-off
# command on each, tile first, and the project's own checks. Every part
# runs, and the target fails when any part failed.
signoff: layout handoff
	status=0; \
	signoff run signoff/tm_tile.toml -j 4 || status=1; \
	signoff run signoff/tm_core.toml -j 3 || status=1; \
	$(MAKE) --no-print-directory -k targets flat-timing flat-bad gatesim gatesim-bad scan-sim scan-sim-bad \
	  drc-classes || status=1; \
	exit $$status

# Every marker of a DRC rule that failed in the top's sign-off run must lie
# between a signal pin and a supply rail of one SRAM, as the kit's abstract
# draws both, with no wire of the design in the gap
drc-classes:
	python3 scripts/drc_classes.py $(BUILD)/signoff/tm_core $(CORE)/final/tm_core.def \
	  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SRAM_LEF)

# ----------------------------------------------------------------------------
# Pictures of the placed levels
# ----------------------------------------------------------------------------

# Drawn at 0.1 um a pixel, so that standard cells show, then scaled down
VIEWER = env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
EXTRACTOR = openroad -no_init -no_splash -threads 1 -exit

images: doc/img/tm_tile.png doc/img/tm_core.png

doc/img/tm_tile.png: $(TILE)/place/tm_tile.def flow/image.tcl
	@mkdir -p $(@D)
	env PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(SRAM_LEF)" DEF_FILE=$< IMAGE=$(TILE)/place/image.png \
	  $(VIEWER) flow/image.tcl > $(TILE)/place/image.log 2>&1
	convert $(TILE)/place/image.png -resize 600x -colors 32 $@

doc/img/tm_core.png: $(CORE)/place/tm_core.def flow/image.tcl
	@mkdir -p $(@D)
	env PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(TILE)/views/tm_tile.lef $(SRAM_LEF)" DEF_FILE=$< IMAGE=$(CORE)/place/image.png \
	  $(VIEWER) flow/image.tcl > $(CORE)/place/image.log 2>&1
	convert $(CORE)/place/image.png -resize 1000x -colors 32 $@

# Routed levels, cells and macros as above
images-routed: doc/img/tm_tile_routed.png doc/img/tm_core_routed.png

doc/img/tm_tile_routed.png: $(TILE)/final/tm_tile.def flow/image.tcl
	@mkdir -p $(@D)
	env PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(SRAM_LEF)" DEF_FILE=$< IMAGE=$(TILE)/final/image.png \
	  $(VIEWER) flow/image.tcl > $(TILE)/final/image.log 2>&1
	convert $(TILE)/final/image.png -resize 600x -colors 32 $@

doc/img/tm_core_routed.png: $(CORE)/final/tm_core.def flow/image.tcl
	@mkdir -p $(@D)
	env PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(TILE)/views/tm_tile.lef $(SRAM_LEF)" DEF_FILE=$< \
	  IMAGE=$(CORE)/final/image.png $(VIEWER) flow/image.tcl > $(CORE)/final/image.log 2>&1
	convert $(CORE)/final/image.png -resize 1000x -colors 32 $@

clean:
	rm -rf $(TILE) $(CORE)

FORCE:
