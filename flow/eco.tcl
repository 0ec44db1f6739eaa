# ============================================================================
# eco.tcl - threshold swaps on the routed database
# ============================================================================

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_report.tcl

if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# Port budgets follow the tree, so the SDC is read with the tree built.
# The clock ports are driven as in sign-off.
set ::clock_tree_built 1
set ::drive_clock_ports 1
set_mode flow
read_stage $::env(IN_DB)
set_propagated_clock [all_clocks]
add_shift_mode

set design $::env(DESIGN_NAME)
set out    $::env(OUT_DIR)
set block  [ord::get_db_block]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

proc report_stage {title} {
  puts "---- $title"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_design_area
}

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------

# Timing is read from a written SPEF, as the route stage reads it
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/routed.spef
read_spef $out/routed.spef
read_constraints_again
report_stage "routed, before the ECO"

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------

# Cells of one footprint differ only in threshold, with the same outline and
# pins, so a swap keeps every wire and fill cell where the router put them.
# Nothing is added, moved or resized, and the clock tree stays as built.
set cells_before [llength [$block getInsts]]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# A swap can take the detailed wires off the nets of the cell it changes.
# Such nets keep their global routes, which the same pins still fit, and are
# wired again by the detailed router below. (Run inside an incremental
# global route, the swaps took the wires off every net that they touched,
# seven in the tile where none had lost them before.)
if {[worst_slack -max] < 0} {
  repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_last_gasp
}

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    error "the ECO added $name"
  }
  set before [[[ord::get_db] findMaster [dict get $masters_before $name]] getWidth]
  if {[[$inst getMaster] getWidth] != $before} {
    error "the ECO changed the outline of $name"
  }
  if {[[$inst getMaster] getName] ne [dict get $masters_before $name]} {
    incr swapped
  }
}
if {[llength [$block getInsts]] != $cells_before} {
  error "the ECO removed cells"
}
puts "threshold swaps: $swapped"

set unwired {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unwired [$net getName]
  }
}
puts "nets without wires after the swaps: [llength $unwired] [lrange $unwired 0 9]"
if {[llength $unwired] > 0} {
  detailed_route -output_drc $out/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
  puts "detailed route after the swaps: $violations violations"
  if {$violations > 0} {
    error "the ECO's detailed route left $violations violations"
  }
}

# ----------------------------------------------------------------------------
# Dead buffer chains
# ----------------------------------------------------------------------------

# Placement's repair can leave chains of buffers whose first input has no
# driver and whose last output has no load (run 11, layout c: 25 such chains
# at the top, each ending where a tie cell's loads were moved). They carry no
# signal, and the sign-off's structure check counts their inputs as
# undriven. Each chain is followed from its undriven input; it is removed
# only if every cell in it is a buffer or inverter that drives nothing but
# the chain, and any other chain stops the stage. The sites it leaves are
# filled again.
proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}
proc single_stage {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}
proc stage_pins {inst} {
  set in ""
  set out ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set out $iterm
    } elseif {[$iterm isInputSignal]} {
      set in $iterm
    }
  }
  list $in $out
}

set dead_cells {}
set dead_nets {}
foreach inst [$block getInsts] {
  if {![single_stage $inst]} {
    continue
  }
  lassign [stage_pins $inst] din dout
  if {$din eq "" || [net_driver [$din getNet]] ne ""} {
    continue
  }
  set chain [list $inst]
  set nets {}
  if {[$din getNet] ne "NULL"} {
    lappend nets [$din getNet]
  }
  for {set i 0} {$i < [llength $chain]} {incr i} {
    lassign [stage_pins [lindex $chain $i]] din dout
    set net [$dout getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend nets $net
    if {[llength [$net getBTerms]] > 0} {
      error "the undriven chain from [$inst getName] reaches a port"
    }
    foreach iterm [$net getITerms] {
      if {$iterm eq $dout} {
        continue
      }
      set load [$iterm getInst]
      if {![single_stage $load]} {
        error "the undriven chain from [$inst getName] reaches [$load getName]/[[$iterm getMTerm] getName]"
      }
      lappend chain $load
    }
  }
  lappend dead_cells {*}$chain
  lappend dead_nets {*}$nets
}
set dead_cells [lsort -unique $dead_cells]
set dead_nets [lsort -unique $dead_nets]
puts "dead buffer chains: [llength $dead_cells] cells on [llength $dead_nets] nets"
if {[llength $dead_cells] > 0} {
  foreach net $dead_nets {
    odb::dbNet_destroy $net
  }
  foreach inst $dead_cells {
    odb::dbInst_destroy $inst
  }
  set fill_cells {}
  foreach flavour {R L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement
}

# ----------------------------------------------------------------------------
# Final database, netlist and checks
# ----------------------------------------------------------------------------

# The database is written before extraction, which drops the router's patches
write_stage $design
write_verilog -remove_cells [get_lib_cells {TAPCELL* FILLER* DECAP*}] $out/$design.v
drt::check_drc -output_file $out/drc.rpt

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$design.spef
read_spef $out/$design.spef
read_constraints_again

report_stage "routed, extracted"
report_clock_tree "routed"
report_port_window "routed"
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wire_length -summary -detailed_route
