# ============================================================================
# handoff.mk - hand-off views of tm_tile and tm_core
# ============================================================================

.PHONY: handoff handoff-check

# One folder a level, a manifest beside them and the layout sessions' logs
# in log/. HANDOFF_RUN names the run in the manifest.
HANDOFF        ?= $(BUILD)/handoff
HANDOFF_RUN    ?= unnamed
HANDOFF_LEVELS ?= tm_tile tm_core
HANDOFF_MODES   = func shift capture bist
HANDOFF_CORNERS = SS TT FF

# Files of one level
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v .lef .scandef _scan.txt \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

# Every view is up to date with the checkout when the manifest is written,
# so the commit that it records made all of them. Files that no rule makes
# any more are removed first.
handoff: $(HANDOFF_FILES)
	rm -f $(filter-out $(HANDOFF_FILES) $(HANDOFF)/log/%,$(wildcard $(HANDOFF)/*/*))
	python3 scripts/manifest.py write $(HANDOFF) '$(HANDOFF_RUN)' $(HANDOFF_FILES)
	python3 scripts/manifest.py check $(HANDOFF)
	ls -l $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))

handoff-check:
	python3 scripts/manifest.py check $(HANDOFF)

# A copy is written whole before it takes its name
copy_view = mkdir -p $(@D) && cp $(1) $@.new && mv $@.new $@

# Routed parasitics of level $(1) with macro LEFs $(2), extracted from the
# final DEF as sign-off extracts them. ASAP7's rules hold a single model,
# which sign-off takes at every corner, so the corners' files are equal.
define handoff_spef
	mkdir -p $(@D) $(HANDOFF)/log
	env PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(2)" EXTRACT_DEF=$(BUILD)/$(1)/final/$(1).def \
	  EXTRACT_SPEF=$(@D)/$(1).spef.new $(EXTRACTOR) flow/extract.tcl > $(HANDOFF)/log/$(1)_spef.log 2>&1
	for corner in $(HANDOFF_CORNERS); do cp $(@D)/$(1).spef.new $(@D)/$(1)_$$corner.spef; done
	rm $(@D)/$(1).spef.new
endef

# ----------------------------------------------------------------------------
# tm_tile
# ----------------------------------------------------------------------------

$(HANDOFF)/tm_tile/tm_tile.gds: $(TILE)/final/tm_tile.gds
	$(call copy_view,$<)

# The final netlist is written with the routed database
$(HANDOFF)/tm_tile/tm_tile.v: $(TILE)/final/tm_tile.def
	$(call copy_view,$(TILE)/final/tm_tile.v)

$(HANDOFF)/tm_tile/tm_tile.lef: $(TILE)/views/tm_tile.lef
	$(call copy_view,$<)

$(HANDOFF)/tm_tile/tm_tile_%.lib: $(TILE)/views/tm_tile_%.lib
	$(call copy_view,$<)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/tm_tile/tm_tile_$(corner).spef) &: $(TILE)/final/tm_tile.def \
  flow/extract.tcl
	$(call handoff_spef,tm_tile,$(SRAM_LEF))

$(HANDOFF)/tm_tile/tm_tile_%.sdc: $(TILE_SDC) scripts/handoff_sdc.py
	mkdir -p $(@D)
	python3 scripts/handoff_sdc.py $< $* $@

$(HANDOFF)/tm_tile/tm_tile.scandef $(HANDOFF)/tm_tile/tm_tile_scan.txt &: $(TILE)/place/tm_tile.scandef \
  $(TILE)/final/tm_tile.def scripts/scan_defs.py
	python3 scripts/scan_defs.py tm_tile $(TILE)/place/tm_tile.scandef $(TILE)/final/tm_tile.v $(@D)

# ----------------------------------------------------------------------------
# tm_core
# ----------------------------------------------------------------------------

$(HANDOFF)/tm_core/tm_core.gds: $(CORE)/final/tm_core.gds
	$(call copy_view,$<)

$(HANDOFF)/tm_core/tm_core.v: $(CORE)/final/tm_core.def
	$(call copy_view,$(CORE)/final/tm_core.v)

$(HANDOFF)/tm_core/tm_core.lef: $(CORE)/views/tm_core.lef
	$(call copy_view,$<)

$(HANDOFF)/tm_core/tm_core_%.lib: $(CORE)/views/tm_core_%.lib
	$(call copy_view,$<)

# The top's parasitics end at the tiles' pins: each tile instance takes the
# tile's own file
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/tm_core/tm_core_$(corner).spef) &: $(CORE)/final/tm_core.def \
  flow/extract.tcl
	$(call handoff_spef,tm_core,$(TILE)/views/tm_tile.lef $(SRAM_LEF))

$(HANDOFF)/tm_core/tm_core_%.sdc: $(CORE_SDC) scripts/handoff_sdc.py
	mkdir -p $(@D)
	python3 scripts/handoff_sdc.py $< $* $@

# The tiles' chains, which the top's chains pass, count by the tile's own
# scan definition
$(HANDOFF)/tm_core/tm_core.scandef $(HANDOFF)/tm_core/tm_core_scan.txt &: $(CORE)/place/tm_core.scandef \
  $(CORE)/final/tm_core.def $(TILE)/place/tm_tile.scandef scripts/scan_defs.py
	python3 scripts/scan_defs.py tm_core $(CORE)/place/tm_core.scandef $(CORE)/final/tm_core.v $(@D) \
	  $(TILE)/place/tm_tile.scandef
