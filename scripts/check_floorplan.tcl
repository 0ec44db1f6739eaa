# ============================================================================
# check_floorplan.tcl - placed layout against floorplan and scan targets
# ============================================================================

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The tile's 68 % utilization target is for the routed layout, which the
# targets check judges. The floorplan sizes the outline for the scan
# netlist to fill 62 % before the tree, repairs and hold buffers (run 10:
# 64.0 % placed, 68.1 % routed), and the placed layout is held within 3
# points of that.
set targets {
  tm_tile {utilization 62.0 aspect 1.2 top_layer M6 chains 6}
  tm_core {aspect 0.75 top_layer M7 chains 48}
}
set utilization_points 3.0
set ratio_tolerance    0.01
set keep_out           60.0
set channel_limit      12.0
set chain_spread       0.01
set edge_tolerance     0.5

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set failures 0

proc verdict {passed text} {
  global failures
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL missing input: $name is not set"
    exit 1
  }
  return $::env($name)
}

set level [input LEVEL]
set part  [input PART]
if {![dict exists $targets $level] || $part ni {floorplan chains}} {
  puts "FAIL LEVEL $level or PART $part is unknown"
  exit 1
}
set target [dict get $targets $level]

foreach file [concat [input LEF_FILES] [input DEF_FILE]] {
  if {![file readable $file]} {
    puts "FAIL missing input: $file"
    exit 1
  }
}
foreach lef [input LEF_FILES] {
  read_lef $lef
}
read_def [input DEF_FILE]

set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]
set die   [$block getDieArea]
set die_x1 [expr {[$die xMin] / $dbu}]
set die_y1 [expr {[$die yMin] / $dbu}]
set die_x2 [expr {[$die xMax] / $dbu}]
set die_y2 [expr {[$die yMax] / $dbu}]

# Box of an odb object in um: x1 y1 x2 y2
proc box_of {object} {
  set box [$object getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $::dbu}}
}

# Die edge that a box touches, or none
proc edge_of {box} {
  lassign $box x1 y1 x2 y2
  set tolerance $::edge_tolerance
  if {$y2 >= $::die_y2 - $tolerance} { return north }
  if {$y1 <= $::die_y1 + $tolerance} { return south }
  if {$x1 <= $::die_x1 + $tolerance} { return west }
  if {$x2 >= $::die_x2 - $tolerance} { return east }
  return none
}

# The first few of a list of offenders, for a verdict line
proc some {names} {
  if {![llength $names]} {
    return ""
  }
  set text ": [join [lrange $names 0 4]]"
  if {[llength $names] > 5} {
    append text " and [expr {[llength $names] - 5}] more"
  }
  return $text
}

proc signal_bterms {} {
  lmap bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
  }
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "layer $name is no metal layer"
  }
  return $number
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

proc check_outline {} {
  global block target die_x1 die_y1 die_x2 die_y2 dbu
  set core [$block getCoreArea]
  set core_width  [expr {([$core xMax] - [$core xMin]) / $dbu}]
  set core_height [expr {([$core yMax] - [$core yMin]) / $dbu}]

  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  }

  if {[dict exists $target utilization]} {
    set wanted [dict get $target utilization]
    set found  [expr {100.0 * $cell_area / ($core_width * $core_height)}]
    verdict [expr {abs($found - $wanted) <= $::utilization_points}] \
      [format "utilization %.1f %% (target %.0f %%, within %.0f points)" $found $wanted $::utilization_points]
    set ratio [expr {$core_height / $core_width}]
    set what  "core height/width"
  } else {
    set ratio [expr {($die_y2 - $die_y1) / ($die_x2 - $die_x1)}]
    set what  "die height/width"
  }
  set wanted [dict get $target aspect]
  verdict [expr {abs($ratio / $wanted - 1.0) <= $::ratio_tolerance}] \
    [format "%s %.3f (target %.3f)" $what $ratio $wanted]
}

proc check_layers {} {
  global target
  set layers [input ROUTING_LAYERS]
  if {![regexp {^(M\d+)-(M\d+)$} $layers -> lowest highest]} {
    verdict 0 "ROUTING_LAYERS $layers is no range of metal layers"
    return
  }
  set top [dict get $target top_layer]
  verdict [expr {[layer_number $highest] == [layer_number $top]}] "signal routing on $layers (top layer $top)"

  set above {}
  foreach bterm [signal_bterms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[layer_number [[$box getTechLayer] getName]] > [layer_number $top]} {
          lappend above [$bterm getName]
        }
      }
    }
  }
  verdict [expr {![llength $above]}] "pins at or below $top[some [lsort -unique $above]]"
}

proc check_tile_pins {} {
  global die_x1 die_x2
  set off {}
  foreach bterm [signal_bterms] {
    if {[edge_of [box_of $bterm]] ne "north"} {
      lappend off [$bterm getName]
    }
  }
  verdict [expr {![llength $off]}] "every port on the north edge[some $off]"

  set clock [$::block findBTerm core_clk]
  if {$clock eq "NULL"} {
    verdict 0 "core_clk port exists"
    return
  }
  lassign [box_of $clock] x1 y1 x2 y2
  set middle [expr {($x1 + $x2) / 2 - ($die_x1 + $die_x2) / 2}]
  verdict [expr {abs($middle) <= 0.1 * ($die_x2 - $die_x1)}] \
    [format "core_clk %.1f um from the middle of the north edge" $middle]
}

proc check_core_pins {} {
  global die_y2 keep_out
  set sides {
    west  {seed_* hit_*}
    east  {result_* core_clk core_rst_n}
    south {ring_* tck trst_n tms tdi tdo tdo_en scan_*}
  }
  dict for {side patterns} $sides {
    set off {}
    foreach bterm [signal_bterms] {
      set name [$bterm getName]
      foreach pattern $patterns {
        if {[string match $pattern $name] && [edge_of [box_of $bterm]] ne $side} {
          lappend off $name
        }
      }
    }
    verdict [expr {![llength $off]}] "$patterns on the $side edge[some $off]"
  }

  # The clock enters just south of the PLL keep-out
  foreach name {core_clk core_rst_n} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
      verdict 0 "$name port exists"
      continue
    }
    lassign [box_of $bterm] x1 y1 x2 y2
    set below [expr {$die_y2 - $keep_out - $y2}]
    verdict [expr {$below >= 0 && $below <= $keep_out}] [format "%s %.1f um south of the keep-out" $name $below]
  }
}

proc check_keep_out {} {
  global block die_x2 die_y2 keep_out
  set x1 [expr {$die_x2 - $keep_out}]
  set y1 [expr {$die_y2 - $keep_out}]

  set inside {}
  foreach inst [$block getInsts] {
    lassign [box_of $inst] ix1 iy1 ix2 iy2
    if {$ix2 > $x1 && $iy2 > $y1} {
      lappend inside [$inst getName]
    }
  }
  verdict [expr {![llength $inside]}] "no cell in the PLL keep-out[some $inside]"

  set blocked {}
  foreach obstruction [$block getObstructions] {
    lassign [box_of $obstruction] bx1 by1 bx2 by2
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer ne "NULL" && $bx1 <= $x1 && $by1 <= $y1 && $bx2 >= $die_x2 && $by2 >= $die_y2} {
      lappend blocked [$layer getName]
    }
  }
  set open {}
  for {set number 1} {$number <= 7} {incr number} {
    if {"M$number" ni $blocked} {
      lappend open M$number
    }
  }
  verdict [expr {![llength $open]}] "routing blockage over the keep-out on M1 to M7[some $open]"
}

proc check_macros {} {
  global block die_y1 die_y2
  set middle [expr {($die_y1 + $die_y2) / 2}]
  set rows {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    set name   [$inst getName]
    if {[string match fakeram* $master]} {
      verdict [expr {$orient in {R0 MY}}] "$name placed $orient (R0 or MY)"
    } elseif {$master eq "tm_tile"} {
      verdict [expr {$orient in {R0 MY MX}}] "$name placed $orient (not rotated)"
      lassign [box_of $inst] x1 y1 x2 y2
      set facing [expr {$y2 <= $middle ? $y2 : $y1}]
      set off {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        lassign [box_of $iterm] px1 py1 px2 py2
        if {$py1 > $facing + $::edge_tolerance || $py2 < $facing - $::edge_tolerance} {
          lappend off [$iterm getMTerm]
        }
      }
      verdict [expr {![llength $off]}] "$name ports on the edge facing the spine"
      dict lappend rows [format %.3f $y1] [list $x1 $x2 $name]
    }
  }

  dict for {y tiles} $rows {
    set tiles [lsort -real -index 0 $tiles]
    foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
      set gap [expr {[lindex $right 0] - [lindex $left 1]}]
      verdict [expr {$gap >= 0 && $gap <= $::channel_limit}] \
        [format "channel %s to %s %.1f um (at most %.0f)" [lindex $left 2] [lindex $right 2] $gap $::channel_limit]
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Next elements of a chain on a net: {instance kind input} of each sink that
# takes scan data, or a scan output port. Repeaters (buffers and inverters)
# are followed to the sinks they drive, since repair puts them on scan nets
# and on functional loads of a flop's output alike.
proc scan_sink {net {depth 0}} {
  set found {}
  if {$depth > 64} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[regexp {^SDF[HL]x} $master] && $pin eq "SI"} {
      lappend found [list $inst flop]
    } elseif {[regexp {^DLLx} $master] && $pin eq "D"} {
      lappend found [list $inst lockup]
    } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[scan_sink $out [expr {$depth + 1}]]
      }
    } elseif {$master eq "tm_tile" && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
      lappend found [list $inst tile $chain]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list $bterm out]
    }
  }
  return $found
}

proc trace_chain {bterm tile_lengths} {
  set net [$bterm getNet]
  set length 0
  set tiles 0
  set flops {}
  while {1} {
    if {$net eq "NULL"} {
      return [list error "[$bterm getName] ends on an unconnected pin"]
    }
    set sinks [scan_sink $net]
    if {[llength $sinks] != 1} {
      return [list error "[$bterm getName] meets [llength $sinks] scan sinks on net [$net getName]"]
    }
    lassign [lindex $sinks 0] object kind chain
    switch $kind {
      out {
        return [list ok $length [$object getName] $tiles $flops]
      }
      flop {
        incr length
        lappend flops [$object getName]
        set net [[$object findITerm QN] getNet]
      }
      lockup {
        set net [[$object findITerm Q] getNet]
      }
      tile {
        if {$chain >= [llength $tile_lengths]} {
          return [list error "[$bterm getName] enters [$object getName] on a chain that the tile lacks"]
        }
        incr length [lindex $tile_lengths $chain]
        incr tiles
        set net [[$object findITerm "scan_out\[$chain\]"] getNet]
      }
    }
    if {$length > 100000} {
      return [list error "[$bterm getName] loops"]
    }
  }
}

proc check_chains {} {
  global block target level
  set tile_lengths {}
  if {$level eq "tm_core"} {
    set file [input CHAIN_FILE]
    if {![file readable $file]} {
      puts "FAIL missing input: $file"
      exit 1
    }
    set channel [open $file]
    set tile_lengths [string trim [read $channel]]
    close $channel
  }

  set inputs {}
  foreach bterm [signal_bterms] {
    if {[string match scan_in* [$bterm getName]]} {
      dict set inputs [$bterm getName] $bterm
    }
  }

  set lengths {}
  set stitched {}
  foreach name [lsort -dictionary [dict keys $inputs]] {
    set bterm  [dict get $inputs $name]
    set result [trace_chain $bterm $tile_lengths]
    if {[lindex $result 0] eq "error"} {
      verdict 0 [lindex $result 1]
      continue
    }
    lassign $result status length out tiles flops
    if {$level eq "tm_core"} {
      verdict [expr {$tiles == 1}] "[$bterm getName] to $out passes $tiles tiles (one)"
    }
    lappend lengths $length
    lappend stitched {*}$flops
  }

  set wanted [dict get $target chains]
  verdict [expr {[llength $lengths] == $wanted}] "[llength $lengths] chains (target $wanted)"
  if {![llength $lengths]} {
    return
  }
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  verdict [expr {$longest - $shortest <= $::chain_spread * $longest}] \
    "chain lengths $shortest to $longest (within [expr {round(100 * $::chain_spread)}] %)"

  set on_chain {}
  foreach name $stitched {
    dict set on_chain $name 1
  }
  set missing {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
      lappend missing [$inst getName]
    }
  }
  verdict [expr {![llength $missing]}] "every scan flop on a chain[some $missing]"

  if {$level eq "tm_tile"} {
    set channel [open [input CHAIN_FILE] w]
    puts $channel $lengths
    close $channel
  }
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

if {$part eq "floorplan"} {
  check_outline
  check_layers
  check_macros
  if {$level eq "tm_tile"} {
    check_tile_pins
  } else {
    check_core_pins
    check_keep_out
  }
} else {
  check_chains
}

puts "$level $part: $failures failed"
exit [expr {$failures > 0}]
