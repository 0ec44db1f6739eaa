# ============================================================================
# slack_agreement.tcl - flow slack against sign-off's on its worst endpoints
# ============================================================================

proc fail {reason} {
  puts "slack agreement failed: $reason"
  exit 1
}

foreach name {SIGNOFF_TSV IN_DB SPEF_FILE SDC_FILE TIMING_MODE LIB_FILES MACRO_LIBS MACRO_LEFS PLATFORM_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(SIGNOFF_TSV) $::env(IN_DB) $::env(SPEF_FILE) $::env(SDC_FILE)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
set count 20
set limit 3.0
if {[info exists ::env(AGREEMENT_PS)]} {
  set limit $::env(AGREEMENT_PS)
}

# ----------------------------------------------------------------------------
# Sign-off's worst endpoints
# ----------------------------------------------------------------------------

# Lines "slack SIDE KIND 0 NS ENDPOINT STARTPOINT" of one mode and corner
set ends {max {} min {}}
set file [open $::env(SIGNOFF_TSV)]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} {
    continue
  }
  lassign $fields - side kind - seconds endpoint
  if {($side eq "max" && $kind ne "setup") || ($side eq "min" && $kind ne "hold")} {
    continue
  }
  if {![string is double -strict $seconds]} {
    fail "unparsed slack line: $line"
  }
  dict lappend ends $side [list [expr {$seconds * 1e3}] $endpoint]
}
close $file
foreach side {max min} {
  if {[llength [dict get $ends $side]] < $count} {
    fail "$::env(SIGNOFF_TSV) holds [llength [dict get $ends $side]] $side endpoints, fewer than $count"
  }
  dict set ends $side [lrange [lsort -real -index 0 [dict get $ends $side]] 0 [expr {$count - 1}]]
}

# ----------------------------------------------------------------------------
# The flow's timing of the same layout, one corner
# ----------------------------------------------------------------------------

# The same libraries, mode and parasitics as the routed stages, with the
# clock ports driven as in sign-off
define_corners slow
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
source [file dirname [info script]]/../flow/platform.tcl
set ::clock_tree_built 1
set ::drive_clock_ports 1
read_db $::env(IN_DB)
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc endpoint_slack {pin side} {
  set pins [get_pins -quiet $pin]
  if {![llength $pins]} {
    fail "no pin $pin in the layout"
  }
  with_output_to_variable text [list report_checks -to $pins -path_delay $side -format end -digits 3]
  if {![regexp {(-?[0-9.]+) \((VIOLATED|MET)\)} $text -> slack]} {
    fail "no $side path ends at $pin"
  }
  return $slack
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set worst 0.0
foreach side {max min} {
  puts [format "%-4s %10s %10s %8s  %s" $side sign-off flow gap endpoint]
  foreach item [dict get $ends $side] {
    lassign $item signoff endpoint
    set flow [endpoint_slack $endpoint $side]
    set gap [expr {$flow - $signoff}]
    set worst [expr {max($worst, abs($gap))}]
    puts [format "%-4s %10.1f %10.1f %+8.1f  %s" $side $signoff $flow $gap $endpoint]
  }
}
set verdict [expr {$worst <= $limit ? "pass" : "fail"}]
puts [format "slack agreement %s: largest gap %.1f ps on %d setup and %d hold endpoints, limit %.1f ps: %s" \
  $::env(TIMING_MODE) $worst $count $count $limit $verdict]
