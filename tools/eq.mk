# ============================================================================
# eq.mk - equivalence of each level's last netlist with its RTL
# ============================================================================

.PHONY: eqcheck

EQ_LEVELS  = tm_tile tm_core
EQ_THREADS = 4
EQ_WALL    = 600

# The stage whose netlist is proved, the last that each level's flow reaches:
# the tile is routed, the top is proved as placed until it routes.
# EQ_NETLIST and EQ_DIR point one level's check at another netlist and
# folder (see README.rst).
EQ_STAGE.tm_tile ?= final
EQ_STAGE.tm_core ?= place
EQ_DIR   ?= build

eqcheck: $(addprefix eqcheck-,$(EQ_LEVELS))

# Names that the rest of the repository uses, free of the tool's name
equivalence: eqcheck
equivalence-%: eqcheck-% ;

$(foreach level,$(EQ_LEVELS), \
  $(eval eqcheck-$(level): build/$(level)/$(EQ_STAGE.$(level))/$(level).def build/$(level)/synth/$(level).v))

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

EQ_RTL.tm_tile     = $(TILE_RTL)
EQ_CLOCKS.tm_tile  = core_clk
EQ_CONTROL.tm_tile = on
EQ_X.tm_tile      ?= free

# With three clocks the control rule has to be off, so glitches and clock
# crossings at the top are left to other checks. The tiles and the SRAMs are
# compared at their pins. Stitching drives the tiles' scan inputs from the
# top's chains, so the netlist copy gets the RTL's connection back there. The
# tile's own proof shows that these pins are not read while scan_en is 0.
EQ_RTL.tm_core      = $(CORE_RTL)
EQ_CLOCKS.tm_core   = core_clk ring_clk tck
EQ_BOXES.tm_core    = tm_tile
EQ_BOX_PINS.tm_core = tm_tile/scan_in
EQ_CONTROL.tm_core  = off

# A read past the end of an array (SV-276 from the reference) leaves an x
# that a free power-up reaches, and under golden_x free the proof then ends
# with no answer at the budget. The check stops at once and shows the read.
# The hit loader's FIFO read, which was such a read, is defined in the RTL
# (a case with a default), so both levels take free.
EQ_X.tm_core       ?= free

EQ_LIBS = $(call corner_libs,SS) $(SRAM_LIB)
EQ_REF  = gatesyn ref

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

eq_folder  = $(EQ_DIR)/$(1)/eqcheck
eq_netlist = $(or $(EQ_NETLIST),build/$(1)/$(EQ_STAGE.$(1))/$(1).v)

# A list of the job file: ['a', 'b']
eq_empty :=
eq_space := $(eq_empty) $(eq_empty)
eq_comma := ,
eq_list   = [$(subst $(eq_space),$(eq_comma)$(eq_space),$(strip $(patsubst %,'%',$(1))))]

# The checker refuses inputs in its working folder and paths through a
# symbolic link, so it runs in the real folder with its inputs in in/.
eqcheck-%:
	@test -f $(call eq_netlist,$*) || { echo "eqcheck-$*: no netlist $(call eq_netlist,$*)"; exit 1; }
	@test -f build/$*/synth/stages/hints.lec || { echo "eqcheck-$*: synthesis left no stages"; exit 1; }
	rm -rf $(call eq_folder,$*)
	mkdir -p $(call eq_folder,$*)/in
	$(EQ_REF) --top $* $(addprefix --lib ,$(EQ_LIBS)) $(addprefix --blackbox ,$(EQ_BOXES.$*)) \
	  --remove-port scan_out --threads $(EQ_THREADS) --findings $(call eq_folder,$*)/in/ref.findings \
	  -o $(call eq_folder,$*)/in/ref.v $(EQ_RTL.$*) > $(call eq_folder,$*)/ref.log 2>&1
	@! grep '^stop' $(call eq_folder,$*)/in/ref.findings
	@if [ '$(EQ_X.$*)' = free ] && grep 'SV-276' $(call eq_folder,$*)/ref.log; then \
	  echo "eqcheck-$*: the RTL reads past the end of an array, which the proof under golden_x: free does not decide"; \
	  exit 1; \
	fi
	tclsh tools/eq_netlist.tcl $(call eq_netlist,$*) $(call eq_folder,$*)/in/net.v -remove_port scan_out \
	  -reference $(call eq_folder,$*)/in/ref.v $(addprefix -box_pin ,$(EQ_BOX_PINS.$*)) \
	  -drop_cell 'TAPCELL_*' -drop_cell 'FILLER*' -drop_cell 'DECAP*'
	cp -r build/$*/synth/stages $(call eq_folder,$*)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$*'"; \
	   echo "verilog_design2_top: '$*'"; \
	   echo "liberty_files: $(call eq_list,$(EQ_LIBS))"; \
	   echo "mode: replace"; \
	   echo "golden_x: $(EQ_X.$*)"; \
	   echo "coarse_cells: true"; \
	   echo "clock: $(call eq_list,$(EQ_CLOCKS.$*))"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "control_rule: $(EQ_CONTROL.$*)"; \
	   echo "threads: $(EQ_THREADS)"; \
	   echo "budget_wall_s: $(EQ_WALL)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; \
	} > $(call eq_folder,$*)/job.yaml
	(cd $$(realpath $(call eq_folder,$*)) && $(EQ) job.yaml > eqcheck.out 2>&1); \
	status=$$?; \
	grep -h 'Verdict' $(call eq_folder,$*)/eqcheck.out || tail -n 5 $(call eq_folder,$*)/eqcheck.out; \
	echo "eqcheck-$*: exit $$status (only 0 passes)"; \
	test $$status -eq 0
