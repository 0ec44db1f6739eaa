# ============================================================================
# synth.tcl - gatesyn script for tm_tile and tm_core
# ============================================================================
#
# gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR
# Environment: SYNTH_LIBS (cell libraries, first sets the units), SYNTH_MACRO_LIBS,
# SYNTH_BLACKBOXES (modules kept as hard macros), SYNTH_THREADS.

lassign $argv top file_list sdc out_dir
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# Libraries, macros last
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQx4_ASAP7*
  SDF*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -dont_use $dont_use $lib
}
foreach lib [string trim [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : ""}]] {
  read_liberty $lib
}

# Registers stay one to one with the RTL, so the rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set sources {}
set channel [open $file_list r]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
    continue
  }
  lappend sources $line
}
close $channel

set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  set blackboxes $::env(SYNTH_BLACKBOXES)
}
set read_options [list -top $top]
foreach module $blackboxes {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$sources

# Instantiated clock gates, also those held open
link_design $top
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $sdc

# The inner stages guide the equivalence check and leave the netlist as it is
file delete -force $out_dir/stages
# High effort: the estimate of the layout missed the clock by under 3 %, which
# the tool's note says high effort meets in two cases of three
synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
