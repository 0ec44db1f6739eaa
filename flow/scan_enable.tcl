# ============================================================================
# scan_enable.tcl - scan_en tree over placement clusters
# ============================================================================
#
# Sourced by place.tcl after the chains are stitched. The enable pins are cut
# by recursive bisection into clusters of nearly equal size, each driven by a
# buffer at its centre. The cluster buffers are grouped the same way under
# branch buffers, until one root buffer drives the last level. The leaves
# are then marked dont_touch, because repair would otherwise rebuild them by
# fanout into a chain of buffers and inverters up to 19 deep.

set leaf_fanout   64
set branch_fanout 8
set leaf_master   BUFx12f_ASAP7_75t_R
set branch_master BUFx12f_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Splits points ({object x y} each) into groups of at most size points. Each
# cut is across the longer side, at the count that keeps the groups equal.
proc bisect {points size} {
  set count  [llength $points]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set cut [expr {round($count * double($groups / 2) / $groups)}]
  concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $size] [bisect [lrange $sorted $cut end] $size]
}

# Places a new buffer with its centre at x, y (um), inside the core, and
# moves the given input pins onto its output net
proc add_enable_buffer {name master_name x y loads} {
  set master [$::db findMaster $master_name]
  set buffer [odb::dbInst_create $::block $master $name]
  set net    [odb::dbNet_create $::block ${name}_out]
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set core [$::block getCoreArea]
  set left [expr {round($x * $::dbu) - [$master getWidth] / 2}]
  set bottom [expr {round($y * $::dbu) - [$master getHeight] / 2}]
  set left [expr {min(max($left, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set bottom [expr {min(max($bottom, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $left $bottom
  $buffer setPlacementStatus PLACED
  lappend ::enable_cells $name
  lappend ::enable_nets ${name}_out
  return $buffer
}

# Buffer tree of scan_en: buffers, depth, largest fanout, worst slew at a
# load, and every scan enable pin reached
proc report_scan_enable {} {
  set net [[$::block findBTerm scan_en] getNet]
  set buffers 0
  set depth 0
  set fanout 0
  set reached 0
  set slew 0.0
  set level [list [list $net 0]]
  while {[llength $level]} {
    set next {}
    foreach item $level {
      lassign $item net inverted
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SE" || $master eq $::tile_master} {
          incr reached [expr {!$inverted}]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          incr buffers
          lappend next [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
        }
      }
      set fanout [expr {max($fanout, $loads)}]
      set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]]]
      foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
    }
    set level $next
    incr depth
  }
  set pins 0
  foreach inst [$::block getInsts] {
    if {[$inst findITerm SE] ne "NULL" || [[$inst getMaster] getName] eq $::tile_master} {
      incr pins
    }
  }
  puts [format "scan_en tree: %d buffers, %d levels, largest fanout %d, worst load slew %.1f ps, %d of %d enable pins" \
    $buffers $depth $fanout $slew $reached $pins]
  if {$reached != $pins} {
    error "scan_en reaches $reached of $pins scan enable pins"
  }
}

# ----------------------------------------------------------------------------
# Enable pins
# ----------------------------------------------------------------------------

# Buffers already on the net are taken out and their loads gathered, so
# that the tree is built from the pins alone
set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
unset_dont_touch [get_nets -of_objects [get_ports scan_en]]
set pending [list $enable_net]
set level {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      error "scan_en passes inverter [$inst getName]"
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      $iterm disconnect
      [$inst findITerm Y] disconnect
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        lappend pending $output
      }
      continue
    }
    lappend level [list $iterm {*}[centre $iterm]]
  }
  if {$net ne $enable_net} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $enable_net
    }
    odb::dbNet_destroy $net
  }
}
set enable_pins [llength $level]

# ----------------------------------------------------------------------------
# Clusters and branches
# ----------------------------------------------------------------------------

set enable_cells {}
set enable_nets  {}
set fanout $leaf_fanout
set master $leaf_master
set stages {leaf branch trunk}
set depth  0
while {[llength $level] > $branch_fanout} {
  set stage [expr {$depth < [llength $stages] ? [lindex $stages $depth] : "level$depth"}]
  set next {}
  foreach group [bisect $level $fanout] {
    set x [expr {[::tcl::mathop::+ 0.0 {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
    set y [expr {[::tcl::mathop::+ 0.0 {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
    set buffer [add_enable_buffer scan_en_${stage}_[llength $next] $master $x $y [lmap point $group {lindex $point 0}]]
    set input [$buffer findITerm A]
    $input connect $enable_net
    lappend next [list $input $x $y]
  }
  puts "scan_en $stage level: [llength $next] buffers over [llength $level] loads"
  set level  $next
  set fanout $branch_fanout
  set master $branch_master
  incr depth
}

# The root sits amid its loads, not at the port: from there the estimated
# wire delay of a net across the whole block reached 365 ps of slew
set x [expr {[::tcl::mathop::+ 0.0 {*}[lmap point $level {lindex $point 1}]] / [llength $level]}]
set y [expr {[::tcl::mathop::+ 0.0 {*}[lmap point $level {lindex $point 2}]] / [llength $level]}]
set root [add_enable_buffer scan_en_root $branch_master $x $y [lmap point $level {lindex $point 0}]]
[$root findITerm A] connect $enable_net

# Only the leaves are kept from repair. The branch and trunk nets, and the
# net from the port to the root, may cross the whole top (426 ps of slew at
# SS there when all were kept), so repair may buffer them for slew.
set leaf_cells [lsearch -all -inline $enable_cells scan_en_leaf_*]
set_dont_touch [get_cells $leaf_cells]
set_dont_touch [get_nets [lmap cell $leaf_cells {string cat $cell _out}]]
puts "scan_en tree built: [llength $enable_cells] buffers for $enable_pins enable pins"
