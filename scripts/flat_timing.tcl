# ============================================================================
# flat_timing.tcl - tm_core timed flat with its routed tiles
# ============================================================================

proc fail {reason} {
  puts "flat timing failed: $reason"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {CORNER TIMING_MODE LIB_FILES MACRO_LIBS CORE_NETLIST TILE_NETLIST CORE_SPEF TILE_SPEF SDC_FILE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
set mode   $::env(TIMING_MODE)
if {$mode ni {func shift capture bist}} {
  fail "TIMING_MODE is $mode, not one of func, shift, capture, bist"
}

# The specification's core_clk skew across the hierarchy, in ps
set skew_limit 120.0
if {[info exists ::env(SKEW_LIMIT)]} {
  set skew_limit $::env(SKEW_LIMIT)
}

foreach file [concat $::env(LIB_FILES) $::env(MACRO_LIBS) $::env(CORE_NETLIST) $::env(TILE_NETLIST) \
                $::env(CORE_SPEF) $::env(TILE_SPEF) $::env(SDC_FILE)] {
  if {![file isfile $file] || ![file readable $file]} {
    fail "$file is missing"
  }
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# One corner a session, so that clock arrivals of two corners never mix
define_corners $corner
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  if {[catch {read_liberty $lib} message]} {
    fail "$lib does not read: $message"
  }
}

# The constraints are written in ps
with_output_to_variable units { report_units }
if {![regexp {time\s+1ps} $units]} {
  fail "the libraries' time unit is not 1 ps: $units"
}

foreach netlist [list $::env(TILE_NETLIST) $::env(CORE_NETLIST)] {
  if {[catch {read_verilog $netlist} message]} {
    fail "$netlist does not read: $message"
  }
}
if {[catch {link_design tm_core} linked] || !$linked} {
  fail "tm_core does not link"
}

# The eight tiles are modules of the tile netlist, not black boxes
set tiles {}
foreach index {0 1 2 3 4 5 6 7} {
  set tile [get_cells -quiet u_tile_$index]
  if {![llength $tile] || [get_property $tile ref_name] ne "tm_tile" || ![get_property $tile is_hierarchical]} {
    fail "u_tile_$index is not an instance of the tm_tile module"
  }
  lappend tiles u_tile_$index
}
set tile_total [llength [get_cells -quiet -filter "ref_name == tm_tile" *]]
if {$tile_total != [llength $tiles]} {
  fail "$tile_total instances of tm_tile, not [llength $tiles]"
}

# Fill, decap and tap cells have no timing view and no connection. Any
# other cell without a library cell is unlinked.
set leaves [get_cells -filter "is_hierarchical == 0" *]
foreach tile $tiles {
  set leaves [concat $leaves [get_cells $tile/*]]
}
set timed {}
set physical 0
set unlinked {}
foreach cell $leaves {
  set ref [get_property $cell ref_name]
  if {![dict exists $timed $ref]} {
    dict set timed $ref [expr {[llength [get_lib_cells -quiet */$ref]] > 0}]
  }
  if {[dict get $timed $ref]} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $cell]]} {
    lappend unlinked "[get_full_name $cell] ($ref)"
  } else {
    incr physical
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no library cell, first [lrange $unlinked 0 4]"
}
puts [format "linked %d cells, %d of them physical only, %d tiles" [llength $leaves] $physical [llength $tiles]]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {[catch {read_spef $::env(CORE_SPEF)} message]} {
  fail "$::env(CORE_SPEF) does not read: $message"
}

# Wire capacitance of a net, or nothing where it has none
proc wire_capacitance {net} {
  if {[catch {with_output_to_variable text { report_net -digits 6 $net }}] ||
      ![regexp {Wire capacitance: ([-0-9.e+]+)} $text -> capacitance]} {
    return ""
  }
  return $capacitance
}

# Each net across a tile edge takes the tile's share of its wire from the
# tile's file. The annotation report counts such a net as complete from
# the top's share alone, so the growth of its wire is checked instead,
# wherever a cell inside the tile is on the net.
set top_share {}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    set inside [get_nets -quiet [string map {[ \\[ ] \\]} [get_full_name $pin]]]
    if {[llength $inside] && [llength [get_pins -quiet -of_objects $inside]]} {
      dict set top_share [get_full_name $pin] [wire_capacitance $inside]
    }
  }
}

# The tile's file is read once for each placed copy
foreach tile $tiles {
  if {[catch {read_spef -path $tile $::env(TILE_SPEF)} message]} {
    fail "$::env(TILE_SPEF) does not read into $tile: $message"
  }
}

set unjoined {}
dict for {name before} $top_share {
  set after [wire_capacitance [get_nets [string map {[ \\[ ] \\]} $name]]]
  if {$after eq "" || ($before ne "" && $after <= $before)} {
    lappend unjoined $name
  }
}

# A driver whose net reaches no load is left out of the extraction.
# Every other driver must be annotated in full.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation gave no counts"
}
if {$partial} {
  fail "$partial drivers are only partly annotated"
}
set dangling 0
set missing {}
set listed 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found} $line]} {
    set listed [regexp {Found \d+ unannotated} $line]
    continue
  }
  set name [string trim $line]
  if {!$listed || $name eq ""} {
    continue
  }
  # An unread input port is listed by its own name
  set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
  set pin [get_pins -quiet $pattern]
  if {![llength $pin]} {
    set pin [get_ports -quiet $pattern]
  }
  if {![llength $pin]} {
    fail "report_parasitic_annotation names $name, which is no pin or port"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
                         [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    lappend missing $name
  } else {
    incr dangling
  }
}
if {$dangling + [llength $missing] != $unannotated} {
  fail "report_parasitic_annotation counts $unannotated unannotated drivers and lists [expr {$dangling + [llength $missing]}]"
}
if {[llength $missing]} {
  fail "[llength $missing] driven nets have no parasitics, first [lrange $missing 0 4]"
}
if {[llength $unjoined]} {
  fail "[llength $unjoined] nets across a tile edge have no tile wiring, first [lrange $unjoined 0 4]"
}
puts "parasitics: every loaded net annotated, [dict size $top_share] tile pins joined, $dangling drivers without a load left out"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port budgets follow the built tree. They count from the mean arrival at
# the top's own registers, as in sign-off, where the tiles are blocks whose
# registers are not sinks of the top's tree. Read flat, the tiles' registers
# would join that mean and move the reference 10 to 42 ps later (run 11),
# so the SDC's register list is cut to the top's own each time it is read.
proc top_registers_only {args} {
  if {[info commands ::clock_arrival::sinks] eq ""
      || [string match *every_sink* [info body ::clock_arrival::sinks]]} {
    return
  }
  catch {rename ::clock_arrival::every_sink ""}
  rename ::clock_arrival::sinks ::clock_arrival::every_sink
  proc ::clock_arrival::sinks {clock} {
    dict map {corner pins} [::clock_arrival::every_sink $clock] {
      dict filter $pins script {pin latency} {
        expr {![string match u_tile_* [get_full_name $pin]]}
      }
    }
  }
}
trace add execution source leave top_registers_only

set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  fail "the constraints do not read flat: $message"
}
set_propagated_clock [all_clocks]

# The tile's own constraints cut its scan ports outside shift mode, where
# the tester holds scan_in and ignores scan_out, and its views carry no check
# on them. Flat, the same cut goes through the tiles' pins: the half-cycle
# paths from the top's lockup latches into the tiles' first scan flops only
# carry data while shifting.
if {$mode ne "shift"} {
  set_false_path -through [get_pins u_tile_*/scan_in*]
  set_false_path -through [get_pins u_tile_*/scan_out*]
}
set reference [lindex [at_mean_arrival core_clk] end]
if {$reference ne "core_clk"} {
  puts "core_clk port reference: [get_full_name $reference]"
}

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

# Worst and total slack of one side, in ps
proc slack_figures {side} {
  with_output_to_variable worst { report_worst_slack -$side -digits 3 }
  with_output_to_variable total { report_tns -$side -digits 3 }
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $worst -> wns] || ![regexp {tns \S+ (-?[0-9.]+)} $total -> tns]} {
    fail "no $side paths were timed: [string trim $worst]"
  }
  list $wns $tns
}

lassign [slack_figures max] setup_wns setup_tns
lassign [slack_figures min] hold_wns hold_tns

puts "\n==== setup, worst paths of each group ($mode, $corner)"
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1
puts "\n==== hold, worst paths of each group ($mode, $corner)"
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1

# ----------------------------------------------------------------------------
# scan_en
# ----------------------------------------------------------------------------

# In shift mode scan_en must reach every scan flop, clock gate and tile pin
# within its budget. The lead is how long before the next rising edge at the
# reference register a change of either edge must be made at the port: the
# period less the input delay and the setup slack.
set scan_en_line ""
if {$mode eq "shift"} {
  if {![info exists ::scan_budget]} {
    fail "the constraints set no scan_budget"
  }
  set period [get_property [get_clocks core_clk] period]
  foreach edge {rise fall} {
    set figures {}
    foreach side {max min} {
      set ends [find_timing_paths -path_delay $side -${edge}_from [get_ports scan_en] -group_path_count 1]
      if {![llength $ends]} {
        fail "a scan_en $edge reaches no timed endpoint ($side)"
      }
      set end [lindex $ends 0]
      lappend figures [get_property $end slack] [get_full_name [get_property $end endpoint]]
    }
    lassign $figures setup setup_end hold hold_end
    append scan_en_line [format "\nscan_en %s: setup %.1f ps at %s, hold %.1f ps at %s, lead %.3f ns" \
      $edge $setup $setup_end $hold $hold_end [expr {($period - $::scan_budget - $setup) / 1000.0}]]
  }
  puts "\n==== scan_en ($mode, $corner)$scan_en_line"
}

# ----------------------------------------------------------------------------
# core_clk skew across the hierarchy
# ----------------------------------------------------------------------------

# Every flop in the top and in the tiles and every SRAM clock pin; clock
# gates and lockup latches are not sinks of the tree. A pin's arrival is the
# mean of early and late, as in the flow's clock report.
set groups [concat top $tiles sram]
foreach group $groups {
  set arrivals($group) {}
}
set other_clock 0
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate]} {
    continue
  }
  set name [get_full_name $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    set group sram
  } elseif {[regexp {^(u_tile_[0-7])/} $name -> tile]} {
    set group $tile
  } else {
    set group top
  }
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp {\(core_clk \^\) [rf] (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    lappend arrivals($group) [expr {($early + $late) / 2.0}]
  } elseif {[regexp {\(\S+ [\^v]\) [rf] -?[0-9.]+:} $text]} {
    incr other_clock
  } else {
    lappend unclocked $name
  }
}

puts "\n==== core_clk arrival at register and SRAM clock pins ($mode, $corner, ps)"
puts [format "%-10s %7s %9s %9s %9s %9s" group pins earliest mean latest spread]
set all {}
foreach group [concat $groups all] {
  if {$group eq "all"} {
    set times $all
  } else {
    set times $arrivals($group)
    set all [concat $all $times]
  }
  if {![llength $times]} {
    fail "no core_clk arrival at any clock pin of $group"
  }
  set first [tcl::mathfunc::min {*}$times]
  set last  [tcl::mathfunc::max {*}$times]
  set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f" $group [llength $times] $first $mean $last [expr {$last - $first}]]
}
set skew [expr {$last - $first}]
puts "$other_clock register clock pins on ring_clk or tck alone, [llength $unclocked] reached by no clock"
if {[llength $unclocked]} {
  puts "  first unclocked: [lrange $unclocked 0 4]"
}
if {[llength $arrivals(sram)] != 16} {
  fail "[llength $arrivals(sram)] SRAM clock pins see core_clk, not 16"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failures {}
if {$setup_wns < 0} {
  lappend failures [format "setup %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  lappend failures [format "hold %.1f ps" $hold_wns]
}
if {$skew > $skew_limit} {
  lappend failures [format "skew %.1f ps over %.1f" $skew $skew_limit]
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] registers without a clock"
}
set verdict [expr {[llength $failures] ? "fail" : "pass"}]

puts [format "\nflat figures %s %s: setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f skew %.1f skew_limit %.1f unclocked %d ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $skew $skew_limit [llength $unclocked]]
if {[llength $failures]} {
  puts "flat misses: [join $failures {, }]"
}
puts [format "flat %s %s: setup %.3f ns, hold %.3f ns, skew %.3f ns: %s" \
  $mode $corner [expr {$setup_wns / 1000.0}] [expr {$hold_wns / 1000.0}] [expr {$skew / 1000.0}] $verdict]
if {$verdict ne "pass"} {
  exit 1
}
