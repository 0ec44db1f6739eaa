# ============================================================================
# targets.mk - routed levels against the remaining layout targets
# ============================================================================

.PHONY: targets targets-tm_tile targets-tm_core targets-bad

TARGETS_DIR      = build/targets
TARGETS_OPENROAD = openroad -no_init -no_splash -exit
TARGETS_BAD      = tests/cases/targets_bad

# Views that a routed level is read with
TARGETS_LEFS.tm_tile = $(CELL_LEFS) $(SRAM_LEF)
TARGETS_LEFS.tm_core = $(TARGETS_LEFS.tm_tile) $(TILE)/views/tm_tile.lef

targets: targets-tm_tile targets-tm_core targets-bad

# The routed DEF is no prerequisite, so that a check never starts a layout
# run. The script fails when the DEF or a view is missing.
targets-tm_tile targets-tm_core: targets-%:
	@mkdir -p $(TARGETS_DIR)
	@status=0; \
	env LEVEL=$* DEF_FILE=$(BUILD)/$*/final/$*.def LEF_FILES="$(TARGETS_LEFS.$*)" SDC_FILE=constraints/$*.sdc \
	  $(TARGETS_OPENROAD) scripts/check_targets.tcl > $(TARGETS_DIR)/$*.log 2>&1 || status=1; \
	grep -v '^\[' $(TARGETS_DIR)/$*.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad layouts
# ----------------------------------------------------------------------------

# The check must fail on small layouts that miss every target, with the
# expected count, and on a missing DEF
TARGETS_BAD_LEFS.tm_tile = $(CELL_LEFS)
TARGETS_BAD_LEFS.tm_core = $(CELL_LEFS) $(TARGETS_BAD)/tm_tile.lef

# One run of the check: $(1) level, $(2) DEF, $(3) log name
targets_bad_run = env LEVEL=$(1) DEF_FILE=$(2) LEF_FILES="$(TARGETS_BAD_LEFS.$(1))" SDC_FILE=$(TARGETS_BAD)/$(1).sdc \
  $(TARGETS_OPENROAD) scripts/check_targets.tcl > $(TARGETS_DIR)/$(3).log 2>&1

targets-bad:
	@mkdir -p $(TARGETS_DIR)
	@status=0; \
	if $(call targets_bad_run,tm_tile,$(TARGETS_BAD)/tm_tile.def,bad.tm_tile); then \
	  echo "tm_tile: the check passed a bad layout"; status=1; \
	fi; \
	if $(call targets_bad_run,tm_core,$(TARGETS_BAD)/tm_core.def,bad.tm_core); then \
	  echo "tm_core: the check passed a bad layout"; status=1; \
	fi; \
	if $(call targets_bad_run,tm_tile,$(TARGETS_BAD)/absent.def,bad.missing); then \
	  echo "the check passed without a DEF"; status=1; \
	fi; \
	grep -hv '^\[' $(TARGETS_DIR)/bad.tm_tile.log $(TARGETS_DIR)/bad.tm_core.log $(TARGETS_DIR)/bad.missing.log; \
	grep -qx "tm_tile targets: 6 failed" $(TARGETS_DIR)/bad.tm_tile.log || { echo "tm_tile: 6 failures expected"; status=1; }; \
	grep -qx "tm_core targets: 4 failed" $(TARGETS_DIR)/bad.tm_core.log || { echo "tm_core: 4 failures expected"; status=1; }; \
	grep -q "^FAIL missing input" $(TARGETS_DIR)/bad.missing.log || { echo "tm_tile: no missing DEF reported"; status=1; }; \
	exit $$status
