# ============================================================================
# ci.mk - checks run on every landing
# ============================================================================

.PHONY: ci ci-steps

CI_DIR    = build/ci
CI_CHECKS = lock,design,bench,coverage,mutants
CI_LEVELS = tm_tile tm_core
CI_JOBS   = 12
CI_STEPS  = tools lock \
  $(foreach level,$(CI_LEVELS),sources-$(level)) \
  $(foreach level,$(CI_LEVELS),early-$(level) floorplan-$(level) chains-$(level)) \
  floorplan-bad bumps bumps-bad \
  $(foreach level,$(CI_LEVELS),equivalence-$(level)) \
  $(foreach level,$(CI_LEVELS),route-$(level) targets-$(level)) targets-bad targets-listed-bad \
  flat-timing flat-bad gatesim gatesim-bad

ci: $(addprefix ci-,$(CI_STEPS))

ci-steps:
	@echo $(CI_STEPS)

# A failed step is open where signoff/pending lists every item that it
# failed, as STEP/ITEM. $(1) step, $(2) log.
ci_listed = python3 scripts/pending_items.py $(1) $(2) signoff/pending

# Runs a step and leaves its verdict in CI_DIR: pass, fail, or open.
# $(1) step, $(2) command.
define ci_step
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/$(1).result
	@if $(2) > $(CI_DIR)/$(1).log 2>&1; then \
	  echo pass > $(CI_DIR)/$(1).result; \
	elif $(call ci_listed,$(1),$(CI_DIR)/$(1).log); then \
	  echo open > $(CI_DIR)/$(1).result; \
	else \
	  echo fail > $(CI_DIR)/$(1).result; \
	fi
	@echo "$(1): $$(cat $(CI_DIR)/$(1).result) (log in $(CI_DIR)/$(1).log)"
	@grep -qx pass $(CI_DIR)/$(1).result || tail -n 25 $(CI_DIR)/$(1).log
	@grep -qvx fail $(CI_DIR)/$(1).result
endef

# ----------------------------------------------------------------------------
# Tools and lock
# ----------------------------------------------------------------------------

# The first word of each tool command that tools/tools.mk defines
CI_TOOL_COMMANDS = $(foreach command,SYNTH PNR SIM EQ,$(firstword \
  $(foreach word,$($(command)),$(if $(filter env,$(word))$(findstring =,$(word)),,$(word)))))

ci-tools:
	$(call ci_step,tools,sh -c 'status=0; \
	  for tool in $(CI_TOOL_COMMANDS) signoff openroad verilator; do \
	    if command -v $$tool; then :; else echo "$$tool is not installed"; status=1; fi; \
	  done; \
	  test -n "$(strip $(CI_TOOL_COMMANDS))" || { echo "tools/tools.mk defines no tool command"; status=1; }; \
	  exit $$status')

ci-lock:
	$(call ci_step,lock,signoff lock)

# ----------------------------------------------------------------------------
# Sources: lock, design and bench of each level
# ----------------------------------------------------------------------------

ci-sources-%:
	$(call ci_step,sources-$*,signoff run signoff/$*.toml --only $(CI_CHECKS) -j $(CI_JOBS))

# ----------------------------------------------------------------------------
# Placed levels: constraints, floorplan and scan chains
# ----------------------------------------------------------------------------

$(foreach level,$(CI_LEVELS), \
  $(eval ci-early-$(level) ci-floorplan-$(level) ci-chains-$(level): build/$(level)/place/$(level).def))

# The top is read with the tile's abstract and every corner's timing view
ci-early-tm_core: views-tile

ci-early-%:
	$(call ci_step,early-$*,signoff run signoff/$*.toml --early $<)

# Views that a placed level is read with
CI_LEFS.tm_tile = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(SRAM_LEF)
CI_LEFS.tm_core = $(CI_LEFS.tm_tile) build/tm_tile/views/tm_tile.lef

# The signal layers that the flow gives the router at each level
CI_FLOW.tm_tile = $(TILE_PNR)
CI_FLOW.tm_core = $(CORE_PNR)
ci_routing_layers = $(patsubst ROUTING_LAYERS=%,%,$(filter ROUTING_LAYERS=%,$(CI_FLOW.$(1))))

CI_OPENROAD = openroad -no_init -no_splash -exit

ci-floorplan-%:
	$(call ci_step,floorplan-$*,env LEVEL=$* PART=floorplan DEF_FILE=$< LEF_FILES="$(CI_LEFS.$*)" \
	  ROUTING_LAYERS=$(call ci_routing_layers,$*) $(CI_OPENROAD) scripts/check_floorplan.tcl)

# The top's chains count in the tile's chain lengths, which the tile's step writes
ci-chains-tm_core: ci-chains-tm_tile
ci-chains-%:
	$(call ci_step,chains-$*,env LEVEL=$* PART=chains DEF_FILE=$< LEF_FILES="$(CI_LEFS.$*)" \
	  CHAIN_FILE=$(CI_DIR)/tm_tile.chains $(CI_OPENROAD) scripts/check_floorplan.tcl)

# The check must fail on hand-written layouts that break the floorplan rules
CI_BAD = tests/cases/floorplan_bad

ci-floorplan-bad:
	$(call ci_step,floorplan-bad,sh -c 'for level in tm_tile tm_core; do \
	  env LEVEL=$$level PART=floorplan DEF_FILE=$(CI_BAD)/$$level.def LEF_FILES="$(CI_LEFS.tm_tile)" \
	    ROUTING_LAYERS=M2-M8 $(CI_OPENROAD) scripts/check_floorplan.tcl | tee $(CI_DIR)/floorplan-bad.$$level; \
	done; \
	grep -qx "tm_tile floorplan: 6 failed" $(CI_DIR)/floorplan-bad.tm_tile && \
	grep -qx "tm_core floorplan: 10 failed" $(CI_DIR)/floorplan-bad.tm_core')

# ----------------------------------------------------------------------------
# Sign-off's supply feed points
# ----------------------------------------------------------------------------

# The committed table must be the one that the top's grid gives
ci-bumps: build/tm_core/floorplan/3_grid.odb
	$(call ci_step,bumps,sh -c 'python3 scripts/bumps.py build/tm_core/floorplan/3_grid.def $(CI_DIR)/bumps.toml && \
	  diff signoff/tm_core.bumps.toml $(CI_DIR)/bumps.toml')

# A grid without M9 straps gives no table
ci-bumps-bad:
	$(call ci_step,bumps-bad,sh -c '! python3 scripts/bumps.py $(CI_BAD)/tm_core.def $(CI_DIR)/bumps-bad.toml')

# ----------------------------------------------------------------------------
# Equivalence of each level's last netlist with its RTL
# ----------------------------------------------------------------------------

$(foreach level,$(CI_LEVELS), \
  $(eval ci-equivalence-$(level): build/$(level)/$(EQ_STAGE.$(level))/$(level).def build/$(level)/synth/$(level).v))

ci-equivalence-%:
	$(call ci_step,equivalence-$*,$(MAKE) --no-print-directory equivalence-$*)

# ----------------------------------------------------------------------------
# Routed levels: slack, router violations and the project's own checks
# ----------------------------------------------------------------------------

# The level is routed inside the step, so that a route that stops is a miss
# of this step, which signoff/pending may list
ci-route-%:
	$(call ci_step,route-$*,sh -c '$(MAKE) --no-print-directory build/$*/final/$*.def && \
	  python3 scripts/route_result.py build/$*/route/route.log build/$*/final/eco.log build/$*/final/drc.rpt \
	  $(if $(filter tm_core,$*),build/$*/final/eco_hold.log)')

ci-targets-tm_tile ci-targets-tm_core: ci-targets-%: ci-route-%
	$(call ci_step,targets-$*,$(MAKE) --no-print-directory targets-$*)

ci-targets-bad:
	$(call ci_step,targets-bad,$(MAKE) --no-print-directory targets-bad)

# A tile that misses the SLVT share besides the scan-only wire must fail the
# tile's step while signoff/pending lists the scan-only wire alone
CI_LISTED_BAD = $(CI_DIR)/targets-listed-bad.tile

ci-targets-listed-bad:
	$(call ci_step,targets-listed-bad,sh -c 'env LEVEL=tm_tile DEF_FILE=$(TARGETS_BAD)/tm_tile_slvt.def LEF_FILES="$(CELL_LEFS)" \
	  SDC_FILE=constraints/tm_tile.sdc $(TARGETS_OPENROAD) scripts/check_targets.tcl > $(CI_LISTED_BAD) 2>&1 \
	  && { echo "the check passed a bad layout"; exit 1; }; \
	  grep -v "^\[" $(CI_LISTED_BAD); \
	  grep -qx "tm_tile targets: 2 failed" $(CI_LISTED_BAD) || { echo "2 failures expected"; exit 1; }; \
	  if $(call ci_listed,targets-tm_tile,$(CI_LISTED_BAD)); then \
	    echo "verdict open: the unlisted SLVT miss would pass the tile step"; exit 1; \
	  fi; \
	  echo "verdict fail"')

# Flat timing and the gate-level simulations read both routed levels
ci-flat-timing ci-flat-bad ci-gatesim ci-gatesim-bad: ci-route-tm_tile ci-route-tm_core

ci-flat-timing:
	$(call ci_step,flat-timing,$(MAKE) --no-print-directory flat-timing)

ci-flat-bad:
	$(call ci_step,flat-bad,$(MAKE) --no-print-directory flat-bad)

ci-gatesim:
	$(call ci_step,gatesim,$(MAKE) --no-print-directory gatesim)

ci-gatesim-bad:
	$(call ci_step,gatesim-bad,$(MAKE) --no-print-directory gatesim-bad)
