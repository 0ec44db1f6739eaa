# ============================================================================
# Makefile - synthesis and layout of tm_tile and tm_core
# ============================================================================

include tools/tools.mk
-include mk/ci.mk

.DEFAULT_GOAL := all

.DELETE_ON_ERROR:
.PHONY: all synth-tile place-tile views-tile synth-core place-core images clean FORCE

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

all: place-tile views-tile place-core images

# ----------------------------------------------------------------------------
# tm_tile
# ----------------------------------------------------------------------------

synth-tile: $(TILE)/synth/tm_tile.v
place-tile: $(TILE)/place/tm_tile.def $(TILE)/place/func.log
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

$(TILE)/place/inputs: $(TILE)/floorplan/3_grid.odb flow/place.tcl $(TILE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_COMMON),$(TILE_PNR) $(PNR))

$(TILE)/place/tm_tile.def: $(TILE)/place/inputs
	$(TILE_PNR) IN_DB=$(TILE)/floorplan/3_grid.odb $(PNR) $(PNR_LOG) $(@D)/place.log flow/place.tcl

# Functional mode of the sign-off SDC at the slow corner
$(TILE)/place/func.log: $(TILE)/place/tm_tile.def flow/mode_timing.tcl
	$(TILE_PNR) TIMING_MODE=func IN_DB=$(TILE)/place/tm_tile.odb $(PNR) $(PNR_LOG) $@ flow/mode_timing.tcl > /dev/null

$(TILE)/views/inputs: $(TILE)/place/tm_tile.def flow/tile_views.tcl $(TILE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_COMMON),$(TILE_PNR) $(PNR))

$(TILE)/views/tm_tile.lef $(TILE)/views/tm_tile_SS.lib: $(TILE)/views/inputs
	$(TILE_PNR) CORNER=SS IN_DB=$(TILE)/place/tm_tile.odb $(PNR) $(PNR_LOG) $(@D)/views_SS.log flow/tile_views.tcl

$(TILE)/views/tm_tile_%.lib: $(TILE)/views/inputs
	$(call pnr_env,tm_tile,$*,$(SRAM_LIB),$(SRAM_LEF)) SDC_FILE=$(TILE_SDC) CORNER=$* \
	  IN_DB=$(TILE)/place/tm_tile.odb $(PNR) $(PNR_LOG) $(@D)/views_$*.log flow/tile_views.tcl

# ----------------------------------------------------------------------------
# tm_core
# ----------------------------------------------------------------------------

synth-core: $(CORE)/synth/tm_core.v
place-core: $(CORE)/place/tm_core.def $(CORE)/place/func.log

TILE_VIEWS = $(TILE)/views/tm_tile.lef $(TILE)/views/tm_tile_SS.lib
CORE_PNR   = $(call pnr_env,tm_core,SS,$(TILE)/views/tm_tile_SS.lib $(SRAM_LIB),$(TILE)/views/tm_tile.lef $(SRAM_LEF)) \
  SDC_FILE=$(CORE_SDC) ROUTING_LAYERS=M2-M7 PLACE_DENSITY=0.65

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

$(CORE)/place/inputs: $(CORE)/floorplan/3_grid.odb flow/place.tcl $(CORE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_COMMON),$(CORE_PNR) $(PNR))

$(CORE)/place/tm_core.def: $(CORE)/place/inputs
	$(CORE_PNR) IN_DB=$(CORE)/floorplan/3_grid.odb $(PNR) $(PNR_LOG) $(@D)/place.log flow/place.tcl

$(CORE)/place/func.log: $(CORE)/place/tm_core.def flow/mode_timing.tcl
	$(CORE_PNR) TIMING_MODE=func IN_DB=$(CORE)/place/tm_core.odb $(PNR) $(PNR_LOG) $@ flow/mode_timing.tcl > /dev/null

# ----------------------------------------------------------------------------
# Pictures of the placed levels
# ----------------------------------------------------------------------------

# Drawn at 0.1 um a pixel, so that standard cells show, then scaled down
VIEWER = env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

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

clean:
	rm -rf $(TILE) $(CORE)

FORCE:
