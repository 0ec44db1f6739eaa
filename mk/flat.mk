# ============================================================================
# flat.mk - flat timing of tm_core with its routed tiles
# ============================================================================

.PHONY: flat-timing flat-bad

FLAT_DIR     = build/flat
FLAT_MODES   = func shift capture bist
FLAT_CORNERS = SS FF
FLAT_RUNS    = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_LOGS    = $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).log)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The routed netlists and SPEF are copied together, so that every run times
# the same layouts while the levels are rebuilt. No rule here rebuilds them.
FLAT_SOURCES = build/tm_core/final/tm_core.v build/tm_core/final/tm_core.spef \
  build/tm_tile/final/tm_tile.v build/tm_tile/final/tm_tile.spef
FLAT_INPUTS  = $(addprefix $(FLAT_DIR)/inputs/,$(notdir $(FLAT_SOURCES)))

$(FLAT_INPUTS) &: $(FLAT_SOURCES)
	@mkdir -p $(FLAT_DIR)/inputs
	@for level in tm_core tm_tile; do \
	  if [ build/$$level/final/$$level.v -nt build/$$level/final/$$level.spef ]; then \
	    echo "build/$$level/final/$$level.spef is older than its netlist: the level is being routed"; exit 1; \
	  fi; \
	done
	ls -l --time-style=+%F_%T $(FLAT_SOURCES) > $(FLAT_DIR)/inputs/manifest.txt
	cp $(FLAT_SOURCES) $(FLAT_DIR)/inputs/
	cd $(FLAT_DIR)/inputs && sha256sum $(notdir $(FLAT_SOURCES)) >> manifest.txt

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One mode and corner a session: $(1) mode, $(2) corner, $(3) more settings
flat_run = env CORNER=$(2) TIMING_MODE=$(1) LIB_FILES="$(call corner_libs,$(2))" MACRO_LIBS=$(SRAM_LIB) \
  CORE_NETLIST=$(FLAT_DIR)/inputs/tm_core.v CORE_SPEF=$(FLAT_DIR)/inputs/tm_core.spef \
  TILE_NETLIST=$(FLAT_DIR)/inputs/tm_tile.v TILE_SPEF=$(FLAT_DIR)/inputs/tm_tile.spef \
  SDC_FILE=constraints/tm_core.sdc $(3) $(PNR) scripts/flat_timing.tcl

$(FLAT_DIR)/%.log: override THREADS = 4
flat-bad: override THREADS = 4

# A missed figure still gives a log with its verdict; a run that stops
# before the verdict fails the rule.
$(FLAT_DIR)/%.log: $(FLAT_INPUTS) scripts/flat_timing.tcl constraints/tm_core.sdc
	/usr/bin/time -f '%e s %M kB' -o $(FLAT_DIR)/$*.time \
	  $(call flat_run,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*))) > $@.out 2>&1; \
	tail -n 1 $@.out | grep -Eq '^flat $(subst _, ,$*): .*: (pass|fail)$$' || { tail -n 20 $@.out; exit 1; }
	mv $@.out $@
	@tail -n 1 $@

# Runs one at a time, as each takes four threads
.NOTPARALLEL: $(FLAT_DIR)/summary.txt flat-bad

$(FLAT_DIR)/summary.txt: $(FLAT_LOGS)
	@{ printf '%-8s %-6s %10s %12s %9s %11s %8s %8s %8s %9s\n' mode corner 'setup ns' 'setup TNS' \
	     'hold ns' 'hold TNS' 'skew ns' verdict 'time s' 'peak GiB'; \
	   for run in $(FLAT_RUNS); do \
	     log=$(FLAT_DIR)/$$run.log; \
	     figures=$$(grep '^flat figures ' $$log); \
	     verdict=$$(tail -n 1 $$log | sed 's/.*: //'); \
	     set -- $$(cat $(FLAT_DIR)/$$run.time | grep ' s .* kB$$'); \
	     echo "$$figures" | awk -v verdict=$$verdict -v seconds=$$1 -v kilobytes=$$3 \
	       '{ printf "%-8s %-6s %10.3f %12.3f %9.3f %11.3f %8.3f %8s %8.0f %9.1f\n", $$3, substr($$4, 1, length($$4) - 1), \
	          $$6 / 1000, $$8 / 1000, $$10 / 1000, $$12 / 1000, $$14 / 1000, verdict, seconds, kilobytes / 1048576 }'; \
	   done; \
	   echo; \
	   echo "Inputs:"; cat $(FLAT_DIR)/inputs/manifest.txt; \
	} > $@
	@cat $@

flat-timing: $(FLAT_DIR)/summary.txt
	@if grep -Eq ' fail ' $<; then echo "flat timing: some mode or corner fails"; exit 1; fi

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# The check must stop on a tile SPEF cut after its first net and on one
# without the net of the tile's clock port, and must fail the skew of a good
# layout against a limit of 10 ps and scan_en against a budget of 9.99 ns,
# which leaves its tree 10 ps
FLAT_BAD = $(FLAT_DIR)/bad

flat-bad: $(FLAT_INPUTS) scripts/flat_timing.tcl constraints/tm_core.sdc
	@mkdir -p $(FLAT_BAD)
	sed '/^\*END/q' $(FLAT_DIR)/inputs/tm_tile.spef > $(FLAT_BAD)/tm_tile_one_net.spef
	if $(call flat_run,func,SS,TILE_SPEF=$(FLAT_BAD)/tm_tile_one_net.spef) > $(FLAT_BAD)/one_net.log 2>&1; then \
	  echo "a tile SPEF with one net passed"; exit 1; \
	fi
	grep -E '^flat timing failed: .*driven nets have no parasitics' $(FLAT_BAD)/one_net.log
	awk '/^\*[0-9]+ core_clk$$/ { id = $$1 } /^\*D_NET / { skip = ($$2 == id || $$2 == "core_clk") } \
	  !skip { print } /^\*END/ { skip = 0 }' $(FLAT_DIR)/inputs/tm_tile.spef > $(FLAT_BAD)/tm_tile_no_clock.spef
	if $(call flat_run,func,SS,TILE_SPEF=$(FLAT_BAD)/tm_tile_no_clock.spef) > $(FLAT_BAD)/no_clock.log 2>&1; then \
	  echo "a tile SPEF without its clock net passed"; exit 1; \
	fi
	grep -E '^flat timing failed: 8 nets across a tile edge .* u_tile_0/core_clk' $(FLAT_BAD)/no_clock.log
	if $(call flat_run,func,SS,SKEW_LIMIT=10) > $(FLAT_BAD)/skew_limit.log 2>&1; then \
	  echo "a skew limit of 10 ps passed"; exit 1; \
	fi
	grep -E '^flat misses: .*skew [0-9.]+ ps over 10.0' $(FLAT_BAD)/skew_limit.log
	sed 's/-max $$scan_budget \(\[get_ports scan_en\]\)/-max 9990 \1/' constraints/tm_core.sdc > $(FLAT_BAD)/tm_core_scan_en.sdc
	grep -q -- '-max 9990 \[get_ports scan_en\]' $(FLAT_BAD)/tm_core_scan_en.sdc
	if $(call flat_run,shift,SS,SDC_FILE=$(FLAT_BAD)/tm_core_scan_en.sdc) > $(FLAT_BAD)/scan_en_budget.log 2>&1; then \
	  echo "a scan_en budget of 9.99 ns passed"; exit 1; \
	fi
	grep -E '^scan_en (rise|fall): setup -' $(FLAT_BAD)/scan_en_budget.log
	@echo "flat-bad: every bad input failed as expected"
