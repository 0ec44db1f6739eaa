# ============================================================================
# check_targets.tcl - routed layout against the remaining layout targets
# ============================================================================

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set slvt_limit         35.0
set hold_limit         7.0
set utilization        68.0
set utilization_points 3.0
set aspect             1.2
set ratio_tolerance    0.01
set channel_limit      12.0
set scan_wire_limit    4.0

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set failures 0

proc item {name value target passed} {
  global failures
  switch $passed {
    1       { set verdict PASS }
    na      { set verdict N/A }
    default { set verdict FAIL; incr failures }
  }
  puts [format "%-18s %-46s %-28s %s" $name $value $target $verdict]
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL missing input: $name is not set"
    exit 1
  }
  return $::env($name)
}

set level [input LEVEL]
if {$level ni {tm_tile tm_core}} {
  puts "FAIL LEVEL $level is unknown"
  exit 1
}

foreach file [concat [input LEF_FILES] [input DEF_FILE] [input SDC_FILE]] {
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

proc area_of {master} {
  expr {[$master getWidth] * [$master getHeight] / ($::dbu * $::dbu)}
}

# ----------------------------------------------------------------------------
# Cell population
# ----------------------------------------------------------------------------

# Standard cells are the logic cells of this level: fill, decaps, taps and
# end caps are left out, and so are blocks (the tiles and SRAMs at the top).
# Hold repair names every buffer that it inserts hold<number>; setup repair
# may later resize or change the threshold of one, but keeps its name.
set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
  ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set cells        0
set slvt_cells   0
set cell_area    0.0
set hold_cells   0
set hold_area    0.0
set macro_area   0.0
set tiles        {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    if {[$master getName] eq "tm_tile"} {
      lappend tiles $inst
    }
    continue
  }
  if {![$master isCore] || [$master getType] in $physical} {
    continue
  }
  set area [area_of $master]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}

proc share {part whole} {
  expr {100.0 * $part / $whole}
}

# ----------------------------------------------------------------------------
# Threshold voltage and hold buffers
# ----------------------------------------------------------------------------

# A routed level without one hold buffer means that the name has changed, so
# it fails rather than passing at 0 %.
if {$cells == 0} {
  item slvt_cells "no standard cells" "at most $slvt_limit %" 0
  item hold_buffer_area "no standard cells" "under $hold_limit %" 0
} else {
  set found [share $slvt_cells $cells]
  item slvt_cells [format "%.1f %% (%d of %d)" $found $slvt_cells $cells] "at most $slvt_limit %" \
    [expr {$found <= $slvt_limit}]
  if {$hold_cells == 0} {
    item hold_buffer_area "no hold buffer found" "under $hold_limit %" 0
  } else {
    set found [share $hold_area $cell_area]
    item hold_buffer_area [format "%.2f %% (%d cells, %.1f um2)" $found $hold_cells $hold_area] \
      "under $hold_limit %" [expr {$found < $hold_limit}]
  }
}

# ----------------------------------------------------------------------------
# Tile outline
# ----------------------------------------------------------------------------

# The routed core holds the clock tree, repair and hold cells besides the
# scan netlist's, and repair rebuilds netlist logic under new names, so the
# synthesized cells cannot be told apart here. Every standard cell of the
# routed core is therefore counted, over the core less its macros, and held
# within 3 points of 68 %.
if {$level eq "tm_tile"} {
  set core [$block getCoreArea]
  set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / ($dbu * $dbu)}]
  set free_area [expr {$core_area - $macro_area}]
  if {$free_area <= 0 || $cells == 0} {
    item tile_utilization "no core area or no cells" "$utilization +/- $utilization_points %" 0
  } else {
    set found [share $cell_area $free_area]
    item tile_utilization [format "%.1f %% (%.1f of %.1f um2)" $found $cell_area $free_area] \
      "$utilization +/- $utilization_points %" [expr {abs($found - $utilization) <= $utilization_points}]
  }

  set die [$block getDieArea]
  set width  [expr {([$die xMax] - [$die xMin]) / $dbu}]
  set height [expr {([$die yMax] - [$die yMin]) / $dbu}]
  if {$width <= 0} {
    item tile_aspect "no outline" "height/width $aspect" 0
  } else {
    set ratio [expr {$height / $width}]
    item tile_aspect [format "%.3f (%.1f x %.1f um)" $ratio $width $height] \
      "height/width $aspect +/- 1 %" [expr {abs($ratio / $aspect - 1.0) <= $ratio_tolerance}]
  }
}

# ----------------------------------------------------------------------------
# Channels between tiles
# ----------------------------------------------------------------------------

# Tiles whose lower edges line up form a row. The widest gap between
# neighbours in a row is reported; an overlap fails as well.
if {$level eq "tm_core"} {
  set rows {}
  foreach tile $tiles {
    set box [$tile getBBox]
    dict lappend rows [$box yMin] [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] [$tile getName]]
  }
  set widest  ""
  set gaps    0
  set overlap 0
  dict for {y row} $rows {
    set row [lsort -real -index 0 $row]
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
      set gap [expr {[lindex $right 0] - [lindex $left 1]}]
      incr gaps
      if {$gap < 0} {
        set overlap 1
      }
      if {$widest eq "" || $gap > [lindex $widest 0]} {
        set widest [list $gap [lindex $left 2] [lindex $right 2]]
      }
    }
  }
  if {!$gaps} {
    item tile_channels "[llength $tiles] tiles, no pair in a row" "at most $channel_limit um" 0
  } else {
    lassign $widest gap left right
    item tile_channels [format "%.2f um (%s to %s)" $gap $left $right] "at most $channel_limit um" \
      [expr {!$overlap && $gap <= $channel_limit}]
  }
}

# ----------------------------------------------------------------------------
# Scan-only wire
# ----------------------------------------------------------------------------

# A net serves only scan data when every load is the SI pin of a scan flop,
# the D pin of a lockup latch, a tile's scan input or a scan_out port.
# Repeaters are followed, because hold repair strings buffers along the
# shift paths: a net into a buffer serves only scan when the buffer's output
# net does. A flop output that also feeds logic is functional wire. Every
# routed net but the supplies makes up the total. The scan enable tree (SE
# pins of flops and clock gates, the tiles' scan_en) serves only scan as
# well, so it is found the same way and counted in the figure.
set scan_loads {
  data   {{^SDF[HL]x SI} {^DLLx D} {^tm_tile$ scan_in*}}
  enable {{^SDF[HL]x SE} {^ICGx SE} {^tm_tile$ scan_en}}
}
set scan_ports {data scan_out* enable {}}

proc scan_only {kind net {depth 0}} {
  global scan_memo scan_loads scan_ports
  if {[info exists scan_memo($kind,$net)]} {
    return $scan_memo($kind,$net)
  }
  if {$depth > 64} {
    return 0
  }
  set loads 0
  set only  1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    set taken  0
    foreach load [dict get $scan_loads $kind] {
      lassign $load master_pattern pin_pattern
      if {[regexp $master_pattern $master] && [string match $pin_pattern $pin]} {
        set taken 1
        break
      }
    }
    if {!$taken && [regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
      set output [$inst findITerm Y]
      set taken [expr {$output ne "NULL" && [$output getNet] ne "NULL"
        && [scan_only $kind [$output getNet] [expr {$depth + 1}]]}]
    }
    if {!$taken} {
      set only 0
      break
    }
  }
  if {$only} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        continue
      }
      incr loads
      set pattern [dict get $scan_ports $kind]
      if {$pattern eq "" || ![string match $pattern [$bterm getName]]} {
        set only 0
        break
      }
    }
  }
  set scan_memo($kind,$net) [expr {$only && $loads > 0}]
  return $scan_memo($kind,$net)
}

# Centre-line length of a routed net in DBU, as the router reports it
set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
proc wire_length {wire} {
  global path_iterator path path_shape
  set length 0
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    while {[$path_iterator getNextShape $path_shape]} {
      set point [$path_shape cget -point]
      if {[[$path_shape cget -shape] isSegment]} {
        incr length [expr {abs([$point getX] - $x) + abs([$point getY] - $y)}]
      }
      set x [$point getX]
      set y [$point getY]
    }
  }
  return $length
}

set routed_wire 0
set scan_wire   0
set scan_nets   0
set enable_wire 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set length [wire_length $wire]
  incr routed_wire $length
  if {[scan_only data $net]} {
    incr scan_wire $length
    incr scan_nets
  } elseif {[scan_only enable $net]} {
    incr enable_wire $length
  }
}
if {$routed_wire == 0} {
  item scan_only_wire "no routed wire" "under $scan_wire_limit %" 0
} elseif {$scan_nets == 0} {
  item scan_only_wire "no scan-only net found" "under $scan_wire_limit %" 0
} else {
  set found [share [expr {$scan_wire + $enable_wire}] $routed_wire]
  item scan_only_wire [format "%.2f %% (%.0f of %.0f um, enable %.2f %%)" $found \
    [expr {($scan_wire + $enable_wire) / $dbu}] \
    [expr {$routed_wire / $dbu}] [share $enable_wire $routed_wire]] "under $scan_wire_limit %" \
    [expr {$found < $scan_wire_limit}]
}

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------

# Applies only where the constraints, or a file that they source, limit the
# transition on clock paths. No measurement is made here, so such a limit
# fails the item until one is written. A limit on data paths alone or on the
# whole design is not a clock-path limit.
proc transition_limits {file} {
  set found {}
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {\\\n\s*} $text " " text
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {\mset_max_transition\M} $line]
        && [regexp -- {-clock_path|get_clocks|all_clocks} $line]
        && !([regexp -- {-data_path} $line] && ![regexp -- {-clock_path} $line])} {
      lappend found "[file tail $file]: $line"
    }
    if {[regexp {^source\s+(\S+)} $line -> sourced]} {
      if {![file readable $sourced]} {
        error "[file tail $file] sources $sourced, which cannot be read"
      }
      lappend found {*}[transition_limits $sourced]
    }
  }
  return $found
}

set sdc [input SDC_FILE]
if {[catch {transition_limits $sdc} limits]} {
  item clock_path_slew "constraints not read" "SDC limit, if any" 0
  puts "  $limits"
} elseif {![llength $limits]} {
  item clock_path_slew "no limit in [file tail $sdc]" "SDC limit, if any" na
} else {
  item clock_path_slew "limit set, not measured" "SDC limit, if any" 0
  foreach limit $limits {
    puts "  $limit"
  }
}

puts "$level targets: $failures failed"
exit [expr {$failures > 0}]
