# ============================================================================
# eco_hold.tcl - BIST-mode threshold swaps and hold buffers on the extracted
# wires of a routed level
# ============================================================================

set ::flow_dir [file dirname [info script]]
source $::flow_dir/corners.tcl
source $::flow_dir/clock_report.tcl

if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

set ::clock_tree_built 1
set ::drive_clock_ports 1
set_mode flow
read_stage $::env(IN_DB)
set_propagated_clock [all_clocks]
add_shift_mode

# BIST mode as a mode of its own. The flow's mode leaves the enable
# registers free, so no earlier stage times BIST mode as sign-off and flat
# timing do. The timer can read a gate's inputs as switching together, which
# the sign-off timer does not, and which inputs it groups depends on the
# mode's constants: run 14's flat timing missed setup by 1.9 ps in BIST mode
# at SS on the read of u_bank_5.rd_valid into the crossbar, through an OA222
# read so in BIST mode alone (48.7 ps for 40.9 ps in the functional mode).
# The swaps below are judged in all three modes.
proc add_bist_mode {} {
  set ::env(TIMING_MODE) bist
  read_sdc -mode bist $::env(SDC_FILE)
  unset ::env(TIMING_MODE)
  set_mode bist
  set_propagated_clock [all_clocks]
  if {![info exists ::bist_scenes]} {
    define_scene bist_SS -mode bist -liberty $::env(SLOW_LIBS)
    define_scene bist_FF -mode bist -liberty $::env(FAST_LIBS)
    set ::bist_scenes 1
  }
  set_mode flow
  set_scene SS
}
add_bist_mode

set design $::env(DESIGN_NAME)
set out    $::env(OUT_DIR)
set block  [ord::get_db_block]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# Wires extracted by sign-off's extractor, from the DEF
proc extract_routed {name} {
  set out $::env(OUT_DIR)
  write_def $out/$name.def
  exec env EXTRACT_DEF=$out/$name.def EXTRACT_SPEF=$out/$name.spef \
    openroad -no_init -no_splash -threads 1 -exit $::flow_dir/extract.tcl \
    > $out/${name}_extract.log 2>@1
  read_spef $out/$name.spef
  read_constraints_again
  add_bist_mode
}

# Worst slack of one side in one scene, in ps
proc scene_slack {side scene} {
  set slack [worst_slack -$side -scene $scene]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "no $side slack in scene $scene: $slack"
  }
  return $slack
}
proc report_scenes {title} {
  puts "---- $title"
  foreach scene {SS FF shift_SS shift_FF bist_SS bist_FF} {
    puts [format "%-9s setup %7.2f ps  hold %7.2f ps" $scene [scene_slack max $scene] [scene_slack min $scene]]
  }
}

extract_routed ${design}_eco
report_scenes "extracted, before the swaps"

# ----------------------------------------------------------------------------
# Threshold swaps for setup in every mode
# ----------------------------------------------------------------------------

# As in the ECO stage: cells of one footprint differ only in threshold, so
# a swap keeps every wire and fill cell. The margin is the one that hold
# keeps below, for the timer's own difference from sign-off's.
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set setup_worst [tcl::mathfunc::min {*}[lmap scene {SS shift_SS bist_SS} {scene_slack max $scene}]]
if {$setup_worst < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_HOLD_MARGIN) -sequence vt_swap -match_cell_footprint -skip_last_gasp
}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    error "the swaps added $name"
  }
  set before [[[ord::get_db] findMaster [dict get $masters_before $name]] getWidth]
  if {[[$inst getMaster] getWidth] != $before} {
    error "the swaps changed the outline of $name"
  }
  if {[[$inst getMaster] getName] ne [dict get $masters_before $name]} {
    puts "swapped [$inst getName]: [dict get $masters_before $name] -> [[$inst getMaster] getName]"
    incr swapped
  }
}
if {[dict size $masters_before] != [llength [$block getInsts]]} {
  error "the swaps removed cells"
}
puts "threshold swaps for setup in every mode: $swapped"
if {$swapped} {
  report_scenes "extracted, after the swaps"
}

# Nets whose detailed wires a swap took off
proc unwired_nets {} {
  set unwired {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unwired [$net getName]
    }
  }
  return $unwired
}

# Hold is repaired before routing on estimated wires, and the top lost up
# to 16 ps of it to the extracted ones (run 12: -4.1 ps at FF on scan hops
# from the SRAM banks into the dispatch entries' gated registers, 72 ps
# apart in the tree). The database is left as the ECO wrote it unless a
# swap was made or an end misses.
set hold_met [expr {[tcl::mathfunc::min {*}[lmap scene {FF SS shift_FF shift_SS bist_FF bist_SS} {scene_slack min $scene}]] >= 0}]
if {$hold_met && !$swapped} {
  puts "setup and hold met on the extracted wires: the database stays as written"
  file copy -force $out/${design}_eco.spef $out/$design.spef
  exit
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# The rows are cleared of fill so that buffers find sites, and only the nets
# that the buffers cut are routed again
if {!$hold_met} {
  remove_fillers
  set cells_before [llength [$block getInsts]]
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
  detailed_placement
  global_route -end_incremental
  puts "hold buffers on the extracted wires: [expr {[llength [$block getInsts]] - $cells_before}] cells"
}

set unwired [unwired_nets]
puts "nets without wires: [llength $unwired] [lrange $unwired 0 9]"
if {!$hold_met || [llength $unwired]} {
  detailed_route -output_drc $out/eco_hold_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
  puts "detailed route after the swaps and hold buffers: $violations violations"
  if {$violations > 0} {
    error "the detailed route after the swaps and hold buffers left $violations violations"
  }
}

if {!$hold_met} {
  set fill_cells {}
  foreach flavour {R L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_cells
  global_connect
}
check_placement

# ----------------------------------------------------------------------------
# Final database, netlist and checks
# ----------------------------------------------------------------------------

write_stage $design
write_verilog -remove_cells [get_lib_cells {TAPCELL* FILLER* DECAP*}] $out/$design.v
drt::check_drc -output_file $out/drc.rpt

extract_routed $design

puts "---- routed, extracted, after the swaps and hold buffers"
report_scenes "routed, extracted, every mode"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
report_clock_tree "routed, after the hold buffers"
report_port_window "routed, after the hold buffers"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wire_length -summary -detailed_route
