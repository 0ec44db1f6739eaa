# ============================================================================
# gatesim.mk - four-state simulations of the final netlists
# ============================================================================

.PHONY: gatesim gatesim-reset gatesim-bist gatesim-tap gatesim-bad gatesim-force

GATESIM       = build/gatesim
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Netlists under test, copied first so that a new layout cannot change them during a run
GATESIM_TILE_SOURCE ?= build/tm_tile/final/tm_tile.v
GATESIM_CORE_SOURCE ?= build/tm_core/final/tm_core.v
GATESIM_TILE         = $(GATESIM)/inputs/tm_tile.v
GATESIM_CORE         = $(GATESIM)/inputs/tm_core.v

# The kit's cell models, without timing, with this delay on register outputs
GATESIM_CLOCK_TO_Q_PS ?= 10
GATESIM_CELLS          = $(GATESIM)/cells.v

GATESIM_TIMEOUT ?= 1800

gatesim: gatesim-reset gatesim-bist gatesim-tap

gatesim-reset: $(GATESIM)/reset_tile.log $(GATESIM)/reset_core.log

gatesim-bist: $(GATESIM)/bist_clean.log $(GATESIM)/bist_one.log $(GATESIM)/bist_pair.log \
  $(GATESIM)/bist_several.log $(GATESIM)/bist_address.log

gatesim-tap: $(GATESIM)/tap.log

gatesim-bad: $(GATESIM)/bad/reset_tile.log $(GATESIM)/bad/bist_one.log $(GATESIM)/bad/bist_address.log

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

$(GATESIM_TILE): $(GATESIM_TILE_SOURCE)
	@mkdir -p $(@D)
	cp $< $@.new
	mv $@.new $@

$(GATESIM_CORE): $(GATESIM_CORE_SOURCE)
	@mkdir -p $(@D)
	cp $< $@.new
	mv $@.new $@

# The models are written again when the kit or the delay changes
$(GATESIM)/cells.inputs: gatesim-force
	@mkdir -p $(@D)
	@echo '$(PLATFORM_DIR) $(GATESIM_CLOCK_TO_Q_PS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GATESIM_CELLS): $(GATESIM)/cells.inputs tb/gate/cell_models.py
	python3 tb/gate/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@ $(GATESIM_CLOCK_TO_Q_PS)

# ----------------------------------------------------------------------------
# Running a bench
# ----------------------------------------------------------------------------

# Runs top $(1) on the cells and sources $(2) into NAME.out, with the exit
# status as its last line. One simulation runs at a time, even under -j.
define gatesim_sim
	@test -n '$(SIM)' || { echo "$@: no simulator command (SIM)"; exit 1; }
	@mkdir -p $(@D)
	@rm -f $@
	@printf '%s\n' $(GATESIM_CELLS) $(2) > $(@:.log=.f)
	flock $(GATESIM)/.lock timeout $(GATESIM_TIMEOUT) $(SIM) -f $(@:.log=.f) --top $(1) $(GATESIM_PLUSARGS) \
	  > $(@:.log=.out) 2>&1; echo "exit status $$?" >> $(@:.log=.out)
endef

# True when NAME.out shows a zero exit and $(1) as the last line of the bench
gatesim_passed = grep -qx 'exit status 0' $(@:.log=.out) && \
  test "$$(grep '^GATESIM' $(@:.log=.out) | tail -n 1)" = '$(1)'

# A pass keeps the log as NAME.log; a failure leaves NAME.out
define gatesim_verdict
	@if $(call gatesim_passed,$(1)); then mv $(@:.log=.out) $@; grep '^GATESIM' $@; else \
	  tail -n 25 $(@:.log=.out); echo "$@: no clean exit ending in '$(1)', log in $(@:.log=.out)"; exit 1; fi
endef

# A bad case passes only when the check fails, and on the line that matches $(2)
define gatesim_must_fail
	@if $(call gatesim_passed,$(1)); then echo "$@: the check passed a bad case"; exit 1; fi
	@grep -m 1 -E '$(2)' $(@:.log=.out) || { tail -n 25 $(@:.log=.out); \
	  echo "$@: the check failed, but not on '$(2)'"; exit 1; }
	@mv $(@:.log=.out) $@
	@echo "$@: the check failed as it must"
endef

GATESIM_BENCH_FILES = tb/tm_tb_pkg.sv tb/models/fakeram_256x128.sv tb/tm_tb_tap.sv

# ----------------------------------------------------------------------------
# Reset: control outputs known after every reset, from unknown registers
# ----------------------------------------------------------------------------

$(GATESIM)/reset_tile.log: $(GATESIM_CELLS) $(GATESIM_TILE) tb/gate/tm_gate_tile_reset_tb.sv
	$(call gatesim_sim,tm_gate_tile_reset_tb,$(GATESIM_TILE) tb/gate/tm_gate_tile_reset_tb.sv)
	$(call gatesim_verdict,GATESIM PASS tile reset)

$(GATESIM)/reset_core.log: $(GATESIM_CELLS) $(GATESIM_TILE) $(GATESIM_CORE) $(GATESIM_BENCH_FILES) \
  tb/gate/tm_gate_core_reset_tb.sv
	$(call gatesim_sim,tm_gate_core_reset_tb,$(GATESIM_BENCH_FILES) $(GATESIM_TILE) $(GATESIM_CORE) \
	  tb/gate/tm_gate_core_reset_tb.sv)
	$(call gatesim_verdict,GATESIM PASS core reset)

# ----------------------------------------------------------------------------
# Memory BIST through the TAP
# ----------------------------------------------------------------------------

# SRAM n is {buffer, copy, layer}, and u_bank_b holds copy b div 4 of layer b mod 4.
# The stuck-at-1 in SRAM 6 fails at the first read of 0 at its word. The pair
# case puts a stuck-at-1 in SRAM 11, the buffer-1 SRAM of bank 3, at word 17,
# which a compare behind the ping-pong mux would miss. Of the several, SRAM 13
# and SRAM 15 fail in the same read of up(r0,w1) at word 44, and SRAM 2 later,
# in up(r1,w0), so SRAM 13 is the first. Address bit 6 of SRAM 9 stuck at 1
# makes words 0 to 63 share rows with words 64 to 127, so the read of 0 at word
# 64 in up(r0,w1) finds the 1 written at word 0.
GATESIM_ONE_FAULT      = '+sram_fault=u_bank_6.g_sram[0]:200:5:1'
GATESIM_PAIR_FAULT     = '+sram_fault=u_bank_3.g_sram[1]:17:64:1'
GATESIM_SEVERAL_FAULTS = '+sram_fault=u_bank_5.g_sram[1]:44:77:1,u_bank_7.g_sram[1]:44:3:1,u_bank_2.g_sram[0]:17:120:0'
GATESIM_ADDRESS_FAULT  = '+sram_address_fault=u_bank_1.g_sram[1]:6:1'

$(GATESIM)/bist_clean.log:   GATESIM_PLUSARGS = +expect_fail=0
$(GATESIM)/bist_one.log:     GATESIM_PLUSARGS = $(GATESIM_ONE_FAULT) +expect_fail=1 +expect_sram=6 +expect_address=200
$(GATESIM)/bist_pair.log:    GATESIM_PLUSARGS = $(GATESIM_PAIR_FAULT) +expect_fail=1 +expect_sram=11 +expect_address=17
$(GATESIM)/bist_several.log: GATESIM_PLUSARGS = $(GATESIM_SEVERAL_FAULTS) +expect_fail=1 +expect_sram=13 +expect_address=44
$(GATESIM)/bist_address.log: GATESIM_PLUSARGS = $(GATESIM_ADDRESS_FAULT) +expect_fail=1 +expect_sram=9 +expect_address=64

$(GATESIM)/bist_clean.log:   GATESIM_PASS = GATESIM PASS BIST clean
$(GATESIM)/bist_one.log:     GATESIM_PASS = GATESIM PASS BIST fail at SRAM 6 address 200
$(GATESIM)/bist_pair.log:    GATESIM_PASS = GATESIM PASS BIST fail at SRAM 11 address 17
$(GATESIM)/bist_several.log: GATESIM_PASS = GATESIM PASS BIST fail at SRAM 13 address 44
$(GATESIM)/bist_address.log: GATESIM_PASS = GATESIM PASS BIST fail at SRAM 9 address 64

GATESIM_BIST_FILES = $(GATESIM_BENCH_FILES) tb/gate/tm_gate_pkg.sv tb/gate/tm_gate_sram_monitor.sv \
  $(GATESIM_TILE) $(GATESIM_CORE) tb/gate/tm_gate_bist_tb.sv

$(GATESIM)/bist_%.log: $(GATESIM_CELLS) $(GATESIM_BIST_FILES)
	$(call gatesim_sim,tm_gate_bist_tb,$(GATESIM_BIST_FILES))
	$(call gatesim_verdict,$(GATESIM_PASS))

# ----------------------------------------------------------------------------
# TAP instructions, SCAN_MODE entry and exit
# ----------------------------------------------------------------------------

GATESIM_TAP_FILES = $(GATESIM_BENCH_FILES) $(GATESIM_TILE) $(GATESIM_CORE) tb/gate/tm_gate_tap_tb.sv

$(GATESIM)/tap.log: $(GATESIM_CELLS) $(GATESIM_TAP_FILES)
	$(call gatesim_sim,tm_gate_tap_tb,$(GATESIM_TAP_FILES))
	$(call gatesim_verdict,GATESIM PASS TAP)

# ----------------------------------------------------------------------------
# Bad cases: each check must fail on them
# ----------------------------------------------------------------------------

# The tile with its idle output cut from its driver
$(GATESIM)/bad/tm_tile_cut.v: $(GATESIM_TILE) tb/gate/cut_output.py
	@mkdir -p $(@D)
	python3 tb/gate/cut_output.py $< tm_tile idle $@

$(GATESIM)/bad/reset_tile.log: $(GATESIM_CELLS) $(GATESIM)/bad/tm_tile_cut.v tb/gate/tm_gate_tile_reset_tb.sv
	$(call gatesim_sim,tm_gate_tile_reset_tb,$(GATESIM)/bad/tm_tile_cut.v tb/gate/tm_gate_tile_reset_tb.sv)
	$(call gatesim_must_fail,GATESIM PASS tile reset,^GATESIM FAIL .* idle z )

# The single fault's run, expecting the word after the faulty one
$(GATESIM)/bad/bist_one.log: GATESIM_PLUSARGS = $(GATESIM_ONE_FAULT) +expect_fail=1 +expect_sram=6 +expect_address=201

$(GATESIM)/bad/bist_one.log: $(GATESIM_CELLS) $(GATESIM_BIST_FILES)
	$(call gatesim_sim,tm_gate_bist_tb,$(GATESIM_BIST_FILES))
	$(call gatesim_must_fail,GATESIM PASS BIST fail at SRAM 6 address 201,^GATESIM FAIL .* expected SRAM 6 address 201$$)

# The address fault's run, expecting the word after the first aliased one
$(GATESIM)/bad/bist_address.log: GATESIM_PLUSARGS = $(GATESIM_ADDRESS_FAULT) +expect_fail=1 +expect_sram=9 +expect_address=65

$(GATESIM)/bad/bist_address.log: $(GATESIM_CELLS) $(GATESIM_BIST_FILES)
	$(call gatesim_sim,tm_gate_bist_tb,$(GATESIM_BIST_FILES))
	$(call gatesim_must_fail,GATESIM PASS BIST fail at SRAM 9 address 65,^GATESIM FAIL .* expected SRAM 9 address 65$$)
