# ============================================================================
# route.tcl - global and detailed routing, fill, routed timing
# ============================================================================

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_report.tcl

# Settings of the layout tool's own, kept with the tool commands
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# Port budgets follow the tree, so the SDC is read with the tree built.
# From here on the clock ports are driven as in sign-off.
set ::clock_tree_built 1
set ::drive_clock_ports 1
set_mode flow
read_stage $::env(IN_DB)
set_propagated_clock [all_clocks]
add_shift_mode

set design      $::env(DESIGN_NAME)
set out         $::env(OUT_DIR)
set hold_margin $::env(HOLD_MARGIN)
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
# Global route
# ----------------------------------------------------------------------------

# Capacity kept back for the detailed router by layer. The lowest layers
# carry the cells' pin access and the M1/M2 rails, the upper ones the clock
# and the long nets; GLOBAL_ROUTE_ADJUSTMENTS holds the level's pairs.
foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow stops the stage here, with the congestion report beside the log
global_route -congestion_report_file $out/congestion.rpt
report_wire_length -summary -global_route

estimate_parasitics -global_routing
read_constraints_again
report_stage "global route"
report_port_window "at global route"
report_clock_tree "at global route, before repair"

# The tool's own clean-up of the tree on the global routes, where the hooks
# give one, ahead of the repairs that would pad its skew with hold cells
if {[info procs tree_hook] ne ""} {
  global_route -start_incremental
  tree_hook 50 $::env(CLOCK_SKEW) -global_routing
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_clock_tree "at global route, evened"
}

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# The scan_en leaves are kept from repair since placement (scan_enable.tcl).
# A leaf whose loads pass the slew limit on the global routes is given back
# to repair, which buffers it: in run 14 one leaf reached across the SRAM
# row, 424 ps here and 344 ps at sign-off against 320 ps.
proc release_slow_enable_leaves {} {
  sta::with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set released {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin]} {
      continue
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ![string match scan_en_leaf_*_out [$net getName]] || [lsearch -exact $released [$net getName]] >= 0} {
      continue
    }
    lappend released [$net getName]
  }
  foreach name $released {
    unset_dont_touch [get_nets $name]
    unset_dont_touch [get_cells [string range $name 0 end-4]]
  }
  puts "scan_en leaves over the slew limit, given back to repair: [llength $released] $released"
}
release_slow_enable_leaves

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
read_constraints_again
report_stage "global route, repaired"
report_clock_tree "at global route"

# Detailed routing starts only with setup within 2 % of the period, since
# later repairs recover little of a larger miss. SETUP_GUARD, a share of
# the period, widens that for a trial route.
set period [get_property [get_clocks core_clk] period]
set guard 0.02
if {[info exists ::env(SETUP_GUARD)]} {
  set guard $::env(SETUP_GUARD)
}
if {[worst_slack -max] < -$guard * $period} {
  error "setup misses by [format %.1f [expr {-[worst_slack -max]}]] ps at global route"
}
write_stage 6_1_global

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The platform has no diode cell, so violations are mended by layer jumps
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
  check_antennas
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1
puts "detailed route: [detailed_route_num_drvs] violations"

# ----------------------------------------------------------------------------
# Orphan buffers
# ----------------------------------------------------------------------------

# Repair can leave a buffer whose input lost its net and whose output
# drives nothing. Such a cell is removed before fill takes its sites.
set orphans 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match INV* $master]} {
    continue
  }
  set input  [$inst findITerm A]
  set output [$inst findITerm Y]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] ne "NULL"} {
    continue
  }
  set net [$output getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
    continue
  }
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
  incr orphans
}
puts "orphan buffers removed: $orphans"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every row is filled, so that each n-well reaches a tap
set fill_cells {}
foreach flavour {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement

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
report_port_window "routed"
report_clock_tree "routed"
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wire_length -summary -detailed_route
