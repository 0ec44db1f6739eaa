# ============================================================================
# scan_stitch.tcl - scan chains in placement order, lockup latches
# ============================================================================
#
# Sourced by place.tcl after the first global placement. A tile's flops are
# cut into vertical stripes, one a chain, and each chain runs down one half of
# its stripe and back up the other, so that it starts and ends at the port
# edge. The top cuts its flops into one region a tile and a stripe a chain,
# each walked from the flop nearest the south edge towards the tile pin that
# the chain enters and shortened by 2-opt and Or-opt moves. The top's scan ports then move along the south edge: a
# chain's input below its first flop, its output below the tile pin that
# drives it, so that each runs straight to the edge. Chains are taken from
# QN, so a bit is inverted once at every flop.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [expr {double([$block getDefUnits])}]

set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set sync_pattern  {*.meta*}
set tile_master   tm_tile

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc port_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc ports_matching {pattern} {
  set ports {}
  foreach bterm [$::block getBTerms] {
    if {[regexp $pattern [$bterm getName] -> index]} {
      dict set ports $index $bterm
    }
  }
  return $ports
}

proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old   [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $iterm connect $net
}

# Removes the cells that drive a net, and theirs in turn, while nothing else
# reads them: the tie-offs that RTL puts on the scan outputs
proc remove_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [$other getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getBTerms]] == 0 && [llength [$input getITerms]] == 1} {
        remove_drivers $input
      }
      if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
        odb::dbNet_destroy $input
      }
    }
  }
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  global clock_of
  set name [$net getName]
  if {[info exists clock_of($name)]} {
    return $clock_of($name)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$source ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL" && [regexp {^(ICG|BUF|INV|CKINV|HB)} $master]} {
        set source [clock_source [$input getNet]]
      }
    }
  }
  if {$source eq ""} {
    error "clock net $name reaches no clock port"
  }
  set clock_of($name) $source
  return $source
}

# Serpentine walk over flops ({inst x y domain} each): rows of bins along y,
# ascending or descending, each bin walked along x in alternate directions
proc serpentine {flops ascending} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width  [expr {max(0.5, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(0.5, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set bottom [tcl::mathfunc::min {*}$ys]
  # Bin height of a strip tour over points of this density
  set bin [expr {sqrt($width * $height / [llength $flops])}]
  set bins {}
  foreach flop $flops {
    dict lappend bins [expr {int(([lindex $flop 2] - $bottom) / $bin)}] $flop
  }
  set order [lsort -integer [dict keys $bins]]
  if {!$ascending} {
    set order [lreverse $order]
  }
  set walk {}
  set forward 1
  foreach key $order {
    set sorted [lsort -real -index 1 [dict get $bins $key]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    lappend walk {*}$sorted
    set forward [expr {!$forward}]
  }
  return $walk
}

# Shortens a walk from point start to point finish by 2-opt moves: a stretch
# is reversed wherever that joins nearer neighbours. Passes stop when one
# gains less than a thousandth.
proc untangle {walk start finish} {
  set xs [list [lindex $start 0] {*}[lmap flop $walk {lindex $flop 1}] [lindex $finish 0]]
  set ys [list [lindex $start 1] {*}[lmap flop $walk {lindex $flop 2}] [lindex $finish 1]]
  set last [expr {[llength $xs] - 1}]
  for {set pass 0} {$pass < 20} {incr pass} {
    set gain 0.0
    set length 0.0
    for {set i 0} {$i < $last - 2} {incr i} {
      set ax [lindex $xs $i]
      set ay [lindex $ys $i]
      set bx [lindex $xs [expr {$i + 1}]]
      set by [lindex $ys [expr {$i + 1}]]
      set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
      set length [expr {$length + $ab}]
      for {set j [expr {$i + 2}]} {$j < $last} {incr j} {
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set dx [lindex $xs [expr {$j + 1}]]
        set dy [lindex $ys [expr {$j + 1}]]
        set delta [expr {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy) \
          - $ab - abs($cx - $dx) - abs($cy - $dy)}]
        if {$delta < -1e-6} {
          set first [expr {$i + 1}]
          set xs [lreplace $xs $first $j {*}[lreverse [lrange $xs $first $j]]]
          set ys [lreplace $ys $first $j {*}[lreverse [lrange $ys $first $j]]]
          set walk [lreplace $walk $i [expr {$j - 1}] {*}[lreverse [lrange $walk $i [expr {$j - 1}]]]]
          set gain [expr {$gain - $delta}]
          set bx $cx
          set by $cy
          set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
        }
      }
    }
    if {$gain < 0.001 * $length} {
      break
    }
  }
  return $walk
}

# Shortens a walk from point start to point finish by moving stretches of
# one to three flops, turned or not, to the join where they cost least within
# a window of the walk (Or-opt). Passes stop when one gains less than a
# thousandth.
proc relocate {walk start finish} {
  set window 100
  set xs [list [lindex $start 0] {*}[lmap flop $walk {lindex $flop 1}] [lindex $finish 0]]
  set ys [list [lindex $start 1] {*}[lmap flop $walk {lindex $flop 2}] [lindex $finish 1]]
  set last [expr {[llength $xs] - 1}]
  for {set pass 0} {$pass < 10} {incr pass} {
    set gain 0.0
    set length 0.0
    for {set i 0} {$i < $last} {incr i} {
      set length [expr {$length + abs([lindex $xs $i] - [lindex $xs $i+1]) + abs([lindex $ys $i] - [lindex $ys $i+1])}]
    }
    foreach size {1 2 3} {
      set i 1
      while {$i + $size <= $last} {
        set e [expr {$i + $size - 1}]
        set px [lindex $xs $i-1]; set py [lindex $ys $i-1]
        set qx [lindex $xs $e+1]; set qy [lindex $ys $e+1]
        set fx [lindex $xs $i];   set fy [lindex $ys $i]
        set lx [lindex $xs $e];   set ly [lindex $ys $e]
        set saved [expr {abs($px - $fx) + abs($py - $fy) + abs($lx - $qx) + abs($ly - $qy) \
          - abs($px - $qx) - abs($py - $qy)}]
        set best -1e-6
        set best_j -1
        set best_turn 0
        set low  [expr {max(0, $i - $window)}]
        set high [expr {min($last - 1, $e + $window)}]
        for {set j $low} {$j <= $high} {incr j} {
          if {$j >= $i - 1 && $j <= $e} {
            continue
          }
          set ax [lindex $xs $j];   set ay [lindex $ys $j]
          set bx [lindex $xs $j+1]; set by [lindex $ys $j+1]
          set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
          set keep [expr {abs($ax - $fx) + abs($ay - $fy) + abs($lx - $bx) + abs($ly - $by) - $ab - $saved}]
          set turn [expr {abs($ax - $lx) + abs($ay - $ly) + abs($fx - $bx) + abs($fy - $by) - $ab - $saved}]
          if {$keep < $best} {
            set best $keep; set best_j $j; set best_turn 0
          }
          if {$turn < $best} {
            set best $turn; set best_j $j; set best_turn 1
          }
        }
        if {$best_j < 0} {
          incr i
          continue
        }
        set seg_x [lrange $xs $i $e]
        set seg_y [lrange $ys $i $e]
        set seg_w [lrange $walk $i-1 $e-1]
        if {$best_turn} {
          set seg_x [lreverse $seg_x]; set seg_y [lreverse $seg_y]; set seg_w [lreverse $seg_w]
        }
        set xs [lreplace $xs $i $e]
        set ys [lreplace $ys $i $e]
        set walk [lreplace $walk $i-1 $e-1]
        set at [expr {$best_j < $i ? $best_j + 1 : $best_j - $size + 1}]
        set xs [linsert $xs $at {*}$seg_x]
        set ys [linsert $ys $at {*}$seg_y]
        set walk [linsert $walk $at-1 {*}$seg_w]
        set gain [expr {$gain - $best}]
      }
    }
    if {$gain < 0.001 * $length} {
      break
    }
  }
  return $walk
}

# Flops sorted along an axis, those of each clock but the main one at their
# clock's mean place
proc sort_clustered {flops axis} {
  set keyed {}
  foreach flop $flops {
    set domain [lindex $flop 3]
    set key [expr {$domain eq $::main ? [lindex $flop $axis] : [dict get $::cluster $domain $axis]}]
    lappend keyed [list $key $flop]
  }
  lmap item [lsort -real -index 0 $keyed] {lindex $item 1}
}

# Splits a list in pieces of the given sizes
proc cut {items sizes} {
  set pieces {}
  set start 0
  foreach size $sizes {
    lappend pieces [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $pieces
}

# Moves a synchronizer's first stage away from the end of a run, so that no
# lockup latch or port takes its output
proc keep_sync_inside {run} {
  set last [expr {[llength $run] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![string match $::sync_pattern [[lindex $run $i 0] getName]]} {
      break
    }
  }
  if {$i < 0 || $i == $last} {
    return $run
  }
  set flop [lindex $run $i]
  return [linsert [lreplace $run $i $i] end $flop]
}

proc add_lockup {name clock_net data_net x y} {
  set latch [odb::dbInst_create $::block $::lockup_master $name]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $data_net
  set core [$::block getCoreArea]
  set x [expr {min(max(round($x * $::dbu), [$core xMin]), [$core xMax] - [$::lockup_master getWidth])}]
  set y [expr {min(max(round($y * $::dbu), [$core yMin]), [$core yMax] - [$::lockup_master getHeight])}]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

# Stitches one run of flops from a net: SI from the previous QN, a lockup
# latch wherever the clock port changes, and one at the end if asked. Returns
# the net that leaves the run and the number of latches.
proc stitch_run {name net run end_lockup end_x end_y} {
  set latches 0
  set previous ""
  foreach flop $run {
    lassign $flop inst x y domain
    if {$previous ne "" && $domain ne [lindex $previous 3]} {
      lassign $previous before bx by
      set latch [add_lockup ${name}_lockup_$latches [[$before findITerm CLK] getNet] $net \
        [expr {($bx + $x) / 2}] [expr {($by + $y) / 2}]]
      incr latches
      set net [output_net $latch Q]
      lappend ::chain_elements [list $latch D Q]
    }
    connect_pin $inst SI $net
    set net [output_net $inst QN]
    lappend ::chain_elements [list $inst SI QN]
    set previous $flop
  }
  if {$end_lockup} {
    set latch [add_lockup ${name}_lockup_$latches [[[lindex $previous 0] findITerm CLK] getNet] $net $end_x $end_y]
    incr latches
    set net [output_net $latch Q]
    lappend ::chain_elements [list $latch D Q]
  }
  return [list $net $latches]
}

# Moves ports along the south edge to the x that each asks for ({name x}
# pairs), on M5 tracks, each at least a spacing from the next and from the
# edge's other pins
proc place_south_ports {wanted} {
  set die    [$::block getDieArea]
  set pitch  0.048
  set offset 0.012
  set gap    0.192
  set taken {}
  foreach bterm [$::block getBTerms] {
    if {[dict exists $wanted [$bterm getName]]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box yMin] == [$die yMin]} {
        lappend taken [list [expr {[$box xMin] / $::dbu}] [expr {[$box xMax] / $::dbu}]]
      }
    }
  }
  set low  [expr {[$die xMin] / $::dbu + 1.0}]
  set high [expr {[$die xMax] / $::dbu - 1.0}]
  set last -1e9
  foreach {name x} [lsort -stride 2 -index 1 -real $wanted] {
    set x [expr {min(max($x, $low, $last + $gap), $high)}]
    set x [expr {$offset + ceil(($x - $offset) / $pitch - 1e-6) * $pitch}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $taken {
        lassign $span x1 x2
        if {$x > $x1 - $gap && $x < $x2 + $gap} {
          set x [expr {$offset + ceil(($x2 + $gap - $offset) / $pitch - 1e-6) * $pitch}]
          set moved 1
        }
      }
    }
    if {$x > $high} {
      error "no room on the south edge for port $name"
    }
    place_pin -pin_name $name -layer M5 -location [list $x [expr {[$die yMin] / $::dbu}]] -force_to_die_boundary
    set last $x
  }
}

# ----------------------------------------------------------------------------
# Scan flops and their clock domains
# ----------------------------------------------------------------------------

set flops {}
set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  dict incr domains $domain
  lappend flops [list $inst {*}[centre $inst] $domain]
}
puts "scan flops: [llength $flops], by clock: $domains"

set scan_in  [ports_matching {^scan_in\[(\d+)\]$}]
set scan_out [ports_matching {^scan_out\[(\d+)\]$}]
set chains   [dict size $scan_in]
if {$chains == 0 || $chains != [dict size $scan_out]} {
  error "scan ports: [dict size $scan_in] inputs, [dict size $scan_out] outputs"
}

# Scan outputs lose their tie-offs
dict for {index bterm} $scan_out {
  remove_drivers [port_net $bterm]
}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    if {![regexp {tile[^0-9]*([0-9]+)} [$inst getName] -> index]} {
      error "tile instance [$inst getName] has no number"
    }
    dict set tiles $index $inst
  }
}

# Chain records for the scan definition: name, input, output, length, elements
set chain_list {}

# ----------------------------------------------------------------------------
# Tile: one stripe a chain, down one half and back up the other
# ----------------------------------------------------------------------------

if {![dict size $tiles]} {
  if {[dict size $domains] != 1} {
    error "a tile's chains take one clock, found $domains"
  }

  # Chains in port order along the edge, stripes in x order
  set lengths {}
  for {set c 0} {$c < $chains} {incr c} {
    lappend lengths [expr {[llength $flops] / $chains + ($c < [llength $flops] % $chains)}]
  }
  set by_pin {}
  dict for {index bterm} $scan_in {
    set in_x  [lindex [port_centre $bterm] 0]
    set out_x [lindex [port_centre [dict get $scan_out $index]] 0]
    lappend by_pin [list $index [expr {($in_x + $out_x) / 2}] $in_x $out_x]
  }
  set by_pin [lsort -real -index 1 $by_pin]

  set die_y [expr {[[$block getDieArea] yMax] / $dbu}]
  set stripes [cut [lsort -real -index 1 $flops] [lmap chain $by_pin {lindex $lengths [lindex $chain 0]}]]
  foreach chain $by_pin stripe $stripes {
    lassign $chain index centre_x in_x out_x
    set in_port  [dict get $scan_in $index]
    set out_port [dict get $scan_out $index]
    set pin_y    [lindex [port_centre $in_port] 1]
    set outward  [expr {$pin_y < $die_y / 2}]

    lassign [cut [lsort -real -index 1 $stripe] [list [expr {[llength $stripe] / 2}] [llength $stripe]]] left right
    if {$in_x <= $out_x} {
      set run [concat [serpentine $left $outward] [serpentine $right [expr {!$outward}]]]
    } else {
      set run [concat [serpentine $right $outward] [serpentine $left [expr {!$outward}]]]
    }
    set run [untangle $run [port_centre $in_port] [port_centre $out_port]]

    set chain_elements {}
    lassign [port_centre $out_port] px py
    lassign [stitch_run chain_$index [port_net $in_port] $run 1 $px $py] net latches
    # The latch drives the output port's net
    set latch [lindex $chain_elements end 0]
    set out_net [port_net $out_port]
    connect_pin $latch Q $out_net
    lappend chain_list [list chain_$index [$in_port getName] [$out_port getName] [llength $run] $chain_elements $latches]
  }
}

# ----------------------------------------------------------------------------
# Top: a region a tile, a segment a chain, each ending at its tile
# ----------------------------------------------------------------------------

if {[dict size $tiles]} {
  # Tile chain lengths from the tile's own scan definition
  set tile_lengths {}
  set channel [open $::env(SCAN_TILE_DEF)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^# chain (\S+) length (\d+)} $line -> name length]} {
      lappend tile_lengths $length
    }
  }
  close $channel
  set per_tile [llength $tile_lengths]
  if {$per_tile * [dict size $tiles] != $chains} {
    error "$chains scan inputs for [dict size $tiles] tiles of $per_tile chains"
  }

  # Full chains equal within one flop: a segment makes up its tile chain
  set total [expr {[llength $flops] + [dict size $tiles] * [tcl::mathfunc::round [::tcl::mathop::+ {*}$tile_lengths]]}]
  set segment {}
  for {set c 0} {$c < $chains} {incr c} {
    set full [expr {$total / $chains + ($c < $total % $chains)}]
    dict set segment $c [expr {$full - [lindex $tile_lengths [expr {$c % $per_tile}]]}]
  }

  # Flops of a clock other than the main one sort as one cluster at their
  # mean place, so that they fall into as few segments as possible
  set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $domains] 0]
  set cluster {}
  dict for {domain count} $domains {
    set members [lsearch -all -inline -index 3 -exact $flops $domain]
    foreach axis {1 2} {
      dict set cluster $domain $axis [expr {[::tcl::mathop::+ 0.0 {*}[lmap flop $members {lindex $flop $axis}]] / $count}]
    }
  }
  # Tiles in rows by y, then by x within a row
  set rows {}
  dict for {index inst} $tiles {
    lassign [centre $inst] x y
    dict lappend rows [expr {round($y)}] [list $index $x]
  }
  set row_keys [lsort -integer [dict keys $rows]]

  # Region of each tile: cut by y into rows, then by x into columns, each
  # holding the sum of its tile's segments
  set region_size {}
  dict for {index inst} $tiles {
    set size 0
    for {set k 0} {$k < $per_tile} {incr k} {
      incr size [dict get $segment [expr {$index * $per_tile + $k}]]
    }
    dict set region_size $index $size
  }
  set row_sizes {}
  foreach key $row_keys {
    lappend row_sizes [::tcl::mathop::+ {*}[lmap tile [dict get $rows $key] {dict get $region_size [lindex $tile 0]}]]
  }
  set regions {}
  foreach key $row_keys row_flops [cut [sort_clustered $flops 2] $row_sizes] {
    set row [lsort -real -index 1 [dict get $rows $key]]
    set sizes [lmap tile $row {dict get $region_size [lindex $tile 0]}]
    foreach tile $row part [cut [sort_clustered $row_flops 1] $sizes] {
      dict set regions [lindex $tile 0] $part
    }
  }

  set lockups 0
  set south_y [expr {[[$block getDieArea] yMin] / $dbu}]
  set port_x {}
  dict for {index inst} $tiles {
    lassign [centre $inst] tile_x tile_y
    set region [dict get $regions $index]

    set counts {}
    foreach flop $region {
      dict incr counts [lindex $flop 3]
    }
    set sorted [sort_clustered $region 1]

    # Tile chains in the x order of their pins
    set pins {}
    for {set k 0} {$k < $per_tile} {incr k} {
      set iterm [$inst findITerm "scan_in\[$k\]"]
      lappend pins [list $k {*}[centre $iterm]]
    }
    set pins [lsort -real -index 1 $pins]
    set sizes [lmap pin $pins {dict get $segment [expr {$index * $per_tile + [lindex $pin 0]}]}]

    foreach pin $pins part [cut $sorted $sizes] {
      lassign $pin k pin_x pin_y
      set c [expr {$index * $per_tile + $k}]

      # Walk towards the tile pin, flops of the main clock last
      set mean_y [expr {[::tcl::mathop::+ 0.0 {*}[lmap flop $part {lindex $flop 2}]] / max(1, [llength $part])}]
      set walk [serpentine $part [expr {$pin_y > $mean_y}]]

      # The latch sits just outside the tile, beside its pin
      set latch_y [expr {$pin_y > $tile_y ? $pin_y + 1.0 : $pin_y - 1.0}]
      set in_port  [dict get $scan_in $c]
      set out_port [dict get $scan_out $c]

      # The walk starts below the segment's lowest flop, where the input
      # port goes
      set run {}
      set point [list [lindex [lsort -real -index 2 $part] 0 1] $south_y]
      foreach domain [concat [lsearch -all -inline -not -exact [dict keys $counts] $main] [list $main]] {
        set group [lsearch -all -inline -index 3 -exact $walk $domain]
        if {[llength $group]} {
          set group [untangle $group $point [list $pin_x $latch_y]]
          set group [relocate $group $point [list $pin_x $latch_y]]
          set group [keep_sync_inside [untangle $group $point [list $pin_x $latch_y]]]
          lappend run {*}$group
          set point [lrange [lindex $group end] 1 2]
        }
      }
      set in_net   [port_net $in_port]
      foreach iterm [$in_net getITerms] {
        $iterm disconnect
      }
      set chain_elements {}
      lassign [stitch_run chain_$c $in_net $run 1 $pin_x $latch_y] net latches
      incr lockups $latches
      connect_pin $inst "scan_in\[$k\]" $net
      lappend chain_elements [list $inst "scan_in\[$k\]" "scan_out\[$k\]"]
      connect_pin $inst "scan_out\[$k\]" [port_net $out_port]

      set length [expr {[llength $run] + [lindex $tile_lengths $k]}]
      lappend chain_list [list chain_$c [$in_port getName] [$out_port getName] $length $chain_elements $latches]
      dict set port_x [$in_port getName] [lindex $run 0 1]
      dict set port_x [$out_port getName] [lindex [centre [$inst findITerm "scan_out\[$k\]"]] 0]
    }
  }
  place_south_ports $port_x
}

# ----------------------------------------------------------------------------
# Scan definition
# ----------------------------------------------------------------------------

# DEF SCANCHAINS with the order fixed, and a comment a chain with its length
# (flops, tiles counted by their chains) and its lockup latches. Every flop
# inverts, so a chain inverts its input as often as it is long.
set design [$block getName]
set channel [open $::env(OUT_DIR)/$design.scandef w]
puts $channel "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN $design ;"
puts $channel "SCANCHAINS [llength $chain_list] ;"
# The wire that serves scan alone is estimated on each net that enters a
# chain element: its half perimeter less that of the net without the scan
# input. The tiles' own chains are left out.
proc half_perimeter {points} {
  if {[llength $points] < 2} {
    return 0.0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc scan_only_wire {iterm} {
  set net [$iterm getNet]
  set others {}
  foreach pin [$net getITerms] {
    if {$pin ne $iterm} {
      lappend others [centre $pin]
    }
  }
  foreach pin [$net getBTerms] {
    lappend others [port_centre $pin]
  }
  expr {[half_perimeter [concat $others [list [centre $iterm]]]] - [half_perimeter $others]}
}

set lengths {}
set latch_count 0
set scan_wire 0.0
foreach chain [lsort -dictionary -index 0 $chain_list] {
  lassign $chain name input output length elements latches
  lappend lengths $length
  incr latch_count $latches
  set wire 0.0
  foreach element $elements {
    lassign $element inst in out
    set wire [expr {$wire + [scan_only_wire [$inst findITerm $in]]}]
  }
  set port [$block findBTerm $output]
  set pins [concat [lmap pin [[$port getNet] getITerms] {centre $pin}] [list [port_centre $port]]]
  set wire [expr {$wire + [half_perimeter $pins]}]
  set scan_wire [expr {$scan_wire + $wire}]
  puts $channel [format "# chain %s length %d lockups %d in %s out %s wire %.0f" $name $length $latches $input $output $wire]
  puts $channel "- $name\n  + START PIN $input\n  + ORDERED"
  foreach element $elements {
    lassign $element inst in out
    puts $channel "    [$inst getName] ( IN $in ) ( OUT $out )"
  }
  puts $channel "  + STOP PIN $output ;"
}
puts $channel "END SCANCHAINS\nEND DESIGN"
close $channel

puts [format "scan chains: %d, lengths %d to %d, lockup latches %d, wire about %.0f um" [llength $chain_list] \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $latch_count $scan_wire]
