# ============================================================================
# scan.mk - scan flush and chain lengths of the final netlists
# ============================================================================

.PHONY: scan-sim scan-sim-bad scan-lengths scan-flush

SCAN_DIR     = build/scan
SCAN_THREADS = 4

scan-sim: scan-lengths scan-flush

scan-lengths: $(SCAN_DIR)/tm_tile/lengths.log $(SCAN_DIR)/tm_core/lengths.log

scan-flush: $(SCAN_DIR)/tm_tile/flush.log $(SCAN_DIR)/tm_core/flush.log

scan-sim-bad: $(SCAN_DIR)/bad/bypass_lengths.log $(SCAN_DIR)/bad/swap_lengths.log \
  $(SCAN_DIR)/bad/bypass_flush.log $(SCAN_DIR)/bad/swap_flush.log

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Each level's final netlist and the placement's scan definitions, which the
# later stages keep, are copied together, so that every check reads the same
# layouts while the levels are rebuilt. No rule here rebuilds them, and the
# scan definitions are not prerequisites, because the placement rule makes them.
SCAN_NETLISTS = build/tm_tile/final/tm_tile.v build/tm_core/final/tm_core.v
SCAN_SOURCES  = $(SCAN_NETLISTS) build/tm_tile/place/tm_tile.scandef build/tm_core/place/tm_core.scandef
SCAN_INPUTS   = $(addprefix $(SCAN_DIR)/inputs/,$(notdir $(SCAN_SOURCES)))
SCAN_IN       = $(SCAN_DIR)/inputs

$(SCAN_INPUTS) &: $(SCAN_NETLISTS)
	@mkdir -p $(SCAN_IN)
	@for level in tm_tile tm_core; do \
	  if [ build/$$level/place/$$level.scandef -nt build/$$level/final/$$level.v ]; then \
	    echo "build/$$level/place/$$level.scandef is newer than its final netlist: the level is being rebuilt"; exit 1; \
	  fi; \
	done
	ls -l --time-style=+%F_%T $(SCAN_SOURCES) > $(SCAN_IN)/manifest.txt
	cp $(SCAN_SOURCES) $(SCAN_IN)/
	cd $(SCAN_IN) && sha256sum $(notdir $(SCAN_SOURCES)) >> manifest.txt

# ----------------------------------------------------------------------------
# Chain lengths traced in the netlists
# ----------------------------------------------------------------------------

# The top's chains run through the tile's final netlist
SCAN_LENGTHS = python3 scripts/scan_lengths.py

$(SCAN_DIR)/tm_tile/lengths.log: $(SCAN_INPUTS) scripts/scan_lengths.py
	@mkdir -p $(@D)
	$(SCAN_LENGTHS) tm_tile $(SCAN_IN)/tm_tile.scandef $(SCAN_IN)/tm_tile.v > $(@:.log=.out) 2>&1 || \
	  { cat $(@:.log=.out); exit 1; }
	mv $(@:.log=.out) $@
	tail -n 1 $@

$(SCAN_DIR)/tm_core/lengths.log: $(SCAN_INPUTS) scripts/scan_lengths.py
	@mkdir -p $(@D)
	$(SCAN_LENGTHS) tm_core $(SCAN_IN)/tm_core.scandef $(SCAN_IN)/tm_core.v $(SCAN_IN)/tm_tile.v > $(@:.log=.out) 2>&1 || \
	  { cat $(@:.log=.out); exit 1; }
	mv $(@:.log=.out) $@
	tail -n 1 $@

# ----------------------------------------------------------------------------
# Flush through every chain
# ----------------------------------------------------------------------------

# Cell models come from the slow Liberty files; the clock gate (every size
# and threshold through the smallest one's model) and the SRAM have models of
# their own. The top runs with the tile's final netlist.
SCAN_MODELS = tb/tm_tb_pkg.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv
SCAN_FLUSH  = env THREADS=$(SCAN_THREADS) python3 scripts/scan_flush.py

$(SCAN_DIR)/tm_tile/flush.log: $(SCAN_INPUTS) scripts/scan_flush.py $(SCAN_MODELS)
	@mkdir -p $(@D)
	$(SCAN_FLUSH) $(@D) tm_tile $(SCAN_IN)/tm_tile.scandef $(SCAN_IN)/tm_tile.v \
	  -- $(call corner_libs,SS) -- $(SCAN_MODELS) > $(@:.log=.out) 2>&1 || { tail -n 30 $(@:.log=.out); exit 1; }
	mv $(@:.log=.out) $@
	tail -n 2 $@

$(SCAN_DIR)/tm_core/flush.log: $(SCAN_INPUTS) scripts/scan_flush.py $(SCAN_MODELS)
	@mkdir -p $(@D)
	$(SCAN_FLUSH) $(@D) tm_core $(SCAN_IN)/tm_core.scandef $(SCAN_IN)/tm_core.v $(SCAN_IN)/tm_tile.v \
	  -- $(call corner_libs,SS) -- $(SCAN_MODELS) > $(@:.log=.out) 2>&1 || { tail -n 30 $(@:.log=.out); exit 1; }
	mv $(@:.log=.out) $@
	tail -n 2 $@

# ----------------------------------------------------------------------------
# Bad cases: each check must fail on them
# ----------------------------------------------------------------------------

SCAN_BAD = $(SCAN_DIR)/bad

# The tile with chain_2 skipping its 101st flop
$(SCAN_BAD)/tm_tile_bypass.v: $(SCAN_INPUTS) scripts/scan_bypass.py
	@mkdir -p $(@D)
	python3 scripts/scan_bypass.py $(SCAN_IN)/tm_tile.scandef chain_2 100 $(SCAN_IN)/tm_tile.v $@

# The tile with chain_0 and chain_1 leaving by each other's output. Both
# chains keep their flops, so where their lengths are equal only the ends differ.
$(SCAN_BAD)/tm_tile_swap.v: $(SCAN_INPUTS) scripts/scan_swap.py
	@mkdir -p $(@D)
	python3 scripts/scan_swap.py tm_tile $(SCAN_IN)/tm_tile.v 0 1 $@

# Passes when the check on $(1) failed with a row for each chain in $(2) (a
# pattern of chain names) that matches $(3), and every other row ends in ok
define scan_lengths_must_fail
	@mkdir -p $(@D)
	@if $(SCAN_LENGTHS) tm_tile $(SCAN_IN)/tm_tile.scandef $(1) > $(@:.log=.out) 2>&1; then \
	  cat $(@:.log=.out); echo "$@: the length check passed a bad chain"; exit 1; fi
	@test "$$(grep -cE '^($(2)) .*$(3)' $(@:.log=.out))" = "$$(echo '$(2)' | tr '|' '\n' | wc -l)" || \
	  { cat $(@:.log=.out); echo "$@: no row matching '$(3)' for each of $(2)"; exit 1; }
	@! grep -E '^chain_[0-9]+ ' $(@:.log=.out) | grep -vE '^($(2)) ' | grep -v ' ok$$'
	@mv $(@:.log=.out) $@
	@grep -E '^($(2)) ' $@
	@echo "$@: the check failed as it must"
endef

$(SCAN_BAD)/bypass_lengths.log: $(SCAN_BAD)/tm_tile_bypass.v scripts/scan_lengths.py
	$(call scan_lengths_must_fail,$<,chain_2,after 100 elements the chain reaches flop .* flop )

$(SCAN_BAD)/swap_lengths.log: $(SCAN_BAD)/tm_tile_swap.v scripts/scan_lengths.py
	$(call scan_lengths_must_fail,$<,chain_0|chain_1,ends at scan_out\[[01]\])

# Passes when the flush on $(1) failed with mismatches on the chains in $(2)
# (a bracket of chain numbers) and on no other chain
define scan_flush_must_fail
	@mkdir -p $(@D)
	if $(SCAN_FLUSH) $(@:.log=) tm_tile $(SCAN_IN)/tm_tile.scandef $(1) \
	  -- $(call corner_libs,SS) -- $(SCAN_MODELS) > $(@:.log=.out) 2>&1; then \
	  echo "$@: the flush passed a bad chain"; exit 1; fi
	grep -q '^mismatch: chain $(2) ' $(@:.log=.out) || { tail -n 30 $(@:.log=.out); exit 1; }
	! grep '^mismatch: chain [^$(patsubst [%],%,$(2))] ' $(@:.log=.out)
	grep -q '^scan flush: 6 chains, [0-9]* cycles, [1-9][0-9]* mismatches$$' $(@:.log=.out) || \
	  { tail -n 30 $(@:.log=.out); exit 1; }
	mv $(@:.log=.out) $@
	grep '^scan flush' $@
endef

$(SCAN_BAD)/bypass_flush.log: $(SCAN_BAD)/tm_tile_bypass.v scripts/scan_flush.py $(SCAN_MODELS)
	$(call scan_flush_must_fail,$<,[2])

$(SCAN_BAD)/swap_flush.log: $(SCAN_BAD)/tm_tile_swap.v scripts/scan_flush.py $(SCAN_MODELS)
	$(call scan_flush_must_fail,$<,[01])
