# ============================================================================
# eco_hold.tcl - hold buffers on the extracted wires of a routed level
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
}

extract_routed ${design}_eco
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Hold is repaired before routing on estimated wires, and the top lost up
# to 16 ps of it to the extracted ones (run 12: -4.1 ps at FF on scan hops
# from the SRAM banks into the dispatch entries' gated registers, 72 ps
# apart in the tree). The database is left as the ECO wrote it unless an
# end misses.
if {[worst_slack -min] >= 0} {
  puts "hold met on the extracted wires: the database stays as written"
  file copy -force $out/${design}_eco.spef $out/$design.spef
  exit
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# The rows are cleared of fill so that buffers find sites, and only the nets
# that the buffers cut are routed again
remove_fillers
set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
detailed_placement
global_route -end_incremental
puts "hold buffers on the extracted wires: [expr {[llength [$block getInsts]] - $cells_before}] cells"

detailed_route -output_drc $out/eco_hold_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route after the hold buffers: $violations violations"
if {$violations > 0} {
  error "the detailed route after the hold buffers left $violations violations"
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

# ----------------------------------------------------------------------------
# Final database, netlist and checks
# ----------------------------------------------------------------------------

write_stage $design
write_verilog -remove_cells [get_lib_cells {TAPCELL* FILLER* DECAP*}] $out/$design.v
drt::check_drc -output_file $out/drc.rpt

extract_routed $design

puts "---- routed, extracted, after the hold buffers"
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
