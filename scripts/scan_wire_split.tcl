# ============================================================================
# scan_wire_split.tcl - where a routed level's scan-only wire lies
# ============================================================================
#
# usage: LEF_FILES="..." DEF_FILE=... openroad -exit scripts/scan_wire_split.tcl
#
# Splits the scan-only wire that check_targets.tcl counts into: the runs
# from the scan input ports to the first flops, the runs from the tiles'
# scan outputs to the scan output ports (both followed through repeaters),
# the flop-to-flop links that run behind buffers, and the rest (lockup
# latches, tile inputs). The enable tree is given apart. Nets are classed as
# check_targets.tcl classes them; its procedures are repeated here, so that
# the check itself stays as it is. A diagnosis, not a check: it fails only
# when it cannot read its inputs or finds no scan-only net.

foreach name {LEF_FILES DEF_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL missing input: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(LEF_FILES) $::env(DEF_FILE)] {
  if {![file readable $file]} {
    puts "FAIL missing input: $file"
    exit 1
  }
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]

# As in check_targets.tcl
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

# Scan-only wire of a net in um, each net counted once
set counted {}
proc take {net} {
  global counted dbu
  if {$net eq "NULL" || [dict exists $counted $net] || [$net getWire] eq "NULL" || ![scan_only data $net]} {
    return 0.0
  }
  dict set counted $net 1
  expr {[wire_length [$net getWire]] / $dbu}
}

# Forward from a net through repeaters
proc forward {net} {
  set wire 0.0
  while {$net ne "NULL"} {
    set wire [expr {$wire + [take $net]}]
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  return $wire
}

set inputs 0.0
set outputs 0.0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    set inputs [expr {$inputs + [forward [$bterm getNet]]}]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tm_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match scan_out* [[$iterm getMTerm] getName]]} {
      set outputs [expr {$outputs + [forward [$iterm getNet]]}]
    }
  }
}

# Flop-to-flop links: back from each scan input pin through buffers to a
# flop's output
set links 0.0
set link_buffers 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  set nets {}
  set net [$si getNet]
  set buffers 0
  set driver ""
  while {1} {
    lappend nets $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    incr buffers
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver eq "" || ![regexp {^SDF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach net $nets {
    set links [expr {$links + [take $net]}]
  }
  incr link_buffers $buffers
}

set total  0.0
set rest   0.0
set enable 0.0
set routed 0.0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set length [expr {[wire_length [$net getWire]] / $dbu}]
  set routed [expr {$routed + $length}]
  if {[scan_only data $net]} {
    set total [expr {$total + $length}]
    if {![dict exists $counted $net]} {
      set rest [expr {$rest + $length}]
    }
  } elseif {[scan_only enable $net]} {
    set enable [expr {$enable + $length}]
  }
}
if {$total == 0} {
  puts "FAIL no scan-only net found"
  exit 1
}
puts [format "scan inputs to first flops       %9.0f um" $inputs]
puts [format "tile scan outputs to ports       %9.0f um" $outputs]
puts [format "flop-to-flop links behind buffers %8.0f um (%d buffers)" $links $link_buffers]
puts [format "lockup latches, tile inputs, rest %8.0f um" $rest]
puts [format "scan enable tree                 %9.0f um" $enable]
puts [format "scan-only wire                   %9.0f um of %.0f um, %.2f %%" [expr {$total + $enable}] $routed \
  [expr {100.0 * ($total + $enable) / $routed}]]
