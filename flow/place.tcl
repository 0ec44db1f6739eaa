# ============================================================================
# place.tcl - timing-driven placement, repair and legalization
# ============================================================================

source [file dirname [info script]]/platform.tcl
read_stage $::env(IN_DB)

set design $::env(DESIGN_NAME)
set_routing_layers -signal $::env(ROUTING_LAYERS)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Routability-driven where the level asks for it: the top's spine strips
# overflowed at global routing after repair
set options [list -timing_driven -density $::env(PLACE_DENSITY)]
if {[info exists ::env(PLACE_ROUTABILITY)]} {
  lappend options -routability_driven
}
# The scan_en tree is built after placement from where its loads stand, so
# placement's own buffering must leave the net alone
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
global_placement {*}$options
write_stage 4_1_global

# ----------------------------------------------------------------------------
# Scan chains and enable tree
# ----------------------------------------------------------------------------

# Stitched and built in the order of the first placement, ahead of repair,
# so that repair and placed timing see them
source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/scan_enable.tcl

# ----------------------------------------------------------------------------
# Ports and electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design
foreach tie [get_lib_cells {TIEHIx1_ASAP7_75t_* TIELOx1_ASAP7_75t_*}] {
  set pin [expr {[string match TIEHI* [get_name $tie]] ? "H" : "L"}]
  repair_tie_fanout [get_name $tie]/$pin
}
detailed_placement
write_stage 4_2_repair

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_scan_enable
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout}
write_stage $design
write_verilog $::env(OUT_DIR)/$design.v
