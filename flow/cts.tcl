# ============================================================================
# cts.tcl - clock tree, repair after the tree, legalization
# ============================================================================

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_report.tcl

# Settings of the layout tool's own, kept with the tool commands
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set_mode flow
read_stage $::env(IN_DB)

set design $::env(DESIGN_NAME)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# Clock-pin slew is judged at the typical corner against 60 ps. The tree is
# built to meet it at SS, and its leaves aim lower for the routed wires to come.
set max_slew      50
set max_sink_slew 60
set max_skew $::env(CLOCK_SKEW)
set hold_margin $::env(HOLD_MARGIN)

proc report_tree {title} {
  report_clock_tree $title
  report_clock_skew -digits 1
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

# The top takes its macros' clock pins off the net first, for a trunk of its
# own; the tile has none. Clock gates are sinks of the tree, and their
# branches are balanced against the ungated registers.
estimate_parasitics -placement
if {[info exists ::env(CLOCK_TRUNK)]} {
  source $::env(CLOCK_TRUNK)
}
clock_tree_synthesis -max_skew $max_skew -max_slew $max_slew -max_sink_slew $max_sink_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree "as built"
if {[info exists ::env(CTS_HOOK)]} {
  source $::env(CTS_HOOK)
}
if {[info exists ::env(CLOCK_TRUNK)]} {
  finish_clock_trunk
}
report_cts
estimate_parasitics -placement
report_tree "after the tree"
write_stage 5_1_tree

# ----------------------------------------------------------------------------
# Repair on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, so the SDC is
# read again once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
add_shift_mode
estimate_parasitics -placement

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Setup repair may resize the tree's cells, after which the tool's own
# clean-up, where the hooks give one, restores the tree's slew and skew
if {[info procs tree_hook] ne ""} {
  tree_hook $max_slew $max_skew -placement
}
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_tree "after repair"
report_port_window "after repair"
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_stage $design
