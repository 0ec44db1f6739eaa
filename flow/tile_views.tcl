# ============================================================================
# tile_views.tcl - abstract LEF and one corner's Liberty of tm_tile
# ============================================================================
#
# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold at the top. The flow's mode of the
# SDC leaves the clock port without a driving cell, which would otherwise be
# counted into every arc.

source [file dirname [info script]]/platform.tcl

# The views are written from the routed tile, so its arcs carry the tree's
# insertion delay and the port budgets count from the mean arrival
set ::clock_tree_built 1
read_stage $::env(IN_DB)
set_propagated_clock [all_clocks]

set design $::env(DESIGN_NAME)
set corner $::env(CORNER)

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_timing_model -library_name ${design}_$corner $::env(OUT_DIR)/${design}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$design.lef
}

# The model's least period runs 2 to 4 ps over the block's own slowest
# register path at SS (the clock-path cell derates, as the model counts
# them), and the level above takes it as a limit on its clock. A view over
# the period stops the build.
set file [open $::env(OUT_DIR)/${design}_$corner.lib]
set text [read $file]
close $file
set periods [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set periods [get_full_name $source] [get_property $clock period]
  }
}
set starts [regexp -all -indices -inline {pin\("([^"]+)"\)} $text]
set checked 0
foreach {whole name} $starts {
  set port [string range $text {*}$name]
  set end [string first {pin("} $text [expr {[lindex $whole 1] + 1}]]
  set body [string range $text [lindex $whole 1] [expr {$end < 0 ? "end" : $end - 1}]]
  if {![regexp {timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([0-9.]+)"} $body -> least]} {
    continue
  }
  if {![dict exists $periods $port]} {
    error "the $corner view gives $port a minimum period, but no clock enters there"
  }
  set period [dict get $periods $port]
  puts [format "view minimum period at %s %.2f ps, clock period %.2f ps" $port $least $period]
  if {$least > $period} {
    error "the $corner view's minimum period of $least ps at $port exceeds the clock period of $period ps"
  }
  incr checked
}
if {$checked != [regexp -all {minimum_period} $text]} {
  error "the $corner view's minimum period is written in a form this check does not read"
}
