# ============================================================================
# core_clock.tcl - core_clk trunk, tile taps and SRAM clock pins
# ============================================================================

# Sourced by the clock tree stage before the tree is built, which then
# grows from the port on the east edge over the top's registers, clock gates
# and tiles. finish_clock_trunk hangs the SRAM clock pins on that tree and
# balances the tiles against the top's registers.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ----------------------------------------------------------------------------
# Floorplan points
# ----------------------------------------------------------------------------

set clock_net [$block findNet core_clk]
set tiles {}
set srams {}
# Each SRAM's clock comes through the clock gate of its tm_sram wrapper,
# which stands beside the SRAM's clock pin; the gate's clock pin is on the net
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  switch -glob [[$inst getMaster] getName] {
    tm_tile         { lappend tiles $iterm }
    fakeram_256x128 { error "[$inst getName] is clocked from core_clk directly, not through its wrapper's gate" }
    ICG* {
      if {[string match *u_sram.u_gate.u_icg [$inst getName]]} {
        lappend srams $iterm
      }
    }
  }
}
if {[llength $srams] != 16} {
  error "[llength $srams] SRAM clock gates found on core_clk, not 16"
}

# ----------------------------------------------------------------------------
# Macro clock pins off the register tree
# ----------------------------------------------------------------------------

# The SRAMs' clock gates are hung on the register tree after it is built,
# so that the tree builder does not give the SRAMs a macro tree of their
# own. The tiles stay on the net as sinks with their insertion delay.
foreach iterm $srams {
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# After the tree
# ----------------------------------------------------------------------------

# The tile's mean insertion delay at a corner, from its timing view: the
# middle of its shortest and longest clock tree path at the sharpest edge
proc tile_latency {libs} {
  foreach lib $libs {
    if {[string match *tm_tile_* [file tail $lib]]} {
      set text [read [set file [open $lib]]]
      close $file
      set paths {}
      foreach kind {min max} {
        regexp "timing_type : ${kind}_clock_tree_path;\[^\"\]*\"(\[-0-9.\]+)" $text -> value
        lappend paths $value
      }
      return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]
    }
  }
  error "no timing view of tm_tile among $libs"
}

# Whether a clock net is fed through a clock gate, walked back to the trunk
proc behind_gate {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {[string match clock_* [$cell getName]]} {
      return 0
    }
    set net [[$cell findITerm A] getNet]
  }
}

proc finish_clock_trunk {} {
  global srams tiles
  set block [ord::get_db_block]

  # --------------------------------------------------------------------------
  # SRAM clock pins
  # --------------------------------------------------------------------------

  # Each SRAM's clock gate drives the SRAM's clock pin, which is too heavy
  # for a leaf net. The gate is fed by the net that feeds the nearest
  # ungated leaf buffer of the register tree, so the gate stands where a
  # leaf buffer would, and the SRAM is clocked with the registers around it.
  # The placer leaves the gate near its enable register, up to 80 um from
  # the pin, where the smallest gate gave a 450 ps slew, so the gate is moved
  # beside the pin, into the channel that the pin faces, and gets the drive
  # of a leaf buffer. Legalization after the repairs finds it a site.
  set leaves {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || [string match clock_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set drives_register 0
    foreach load [$output getITerms] {
      set load_master [[[$load getInst] getMaster] getName]
      if {[[$load getMTerm] getName] eq "CLK" && [regexp {^(S?DFF|SDF)} $load_master]} {
        set drives_register 1
        break
      }
    }
    set input [[$inst findITerm A] getNet]
    if {$drives_register && ![behind_gate $input]} {
      lappend leaves [list $inst $input]
    }
  }
  set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
  foreach iterm $srams {
    set gate [$iterm getInst]
    set sram_pin ""
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[[[$load getInst] getMaster] getName] eq "fakeram_256x128"} {
        set sram_pin $load
      }
    }
    if {$sram_pin eq ""} {
      error "[$gate getName] drives no SRAM"
    }
    lassign [pin_center $sram_pin] x y
    set sram_box [[$sram_pin getInst] getBBox]
    if {abs([um [$sram_box xMin]] - $x) < abs([um [$sram_box xMax]] - $x)} {
      set x [expr {$x - 3.0}]
    } else {
      set x [expr {$x + 1.0}]
    }
    $gate swapMaster $gate_master
    $gate setLocation [expr {round($x * [$block getDefUnits])}] [expr {round($y * [$block getDefUnits])}]
    $gate setPlacementStatus PLACED
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
      lassign $leaf inst input
      lassign [$inst getLocation] leaf_x leaf_y
      set distance [expr {hypot($x - [um $leaf_x], $y - [um $leaf_y])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $input
      }
    }
    # The gate takes about as long as two leaf buffers, so it hangs one
    # level further up the tree than the leaf buffer
    set driver [$best getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set best [[[$driver getInst] findITerm A] getNet]
    }
    $iterm connect $best
  }

  # --------------------------------------------------------------------------
  # Tiles against the top's registers
  # --------------------------------------------------------------------------

  # At SS, each tile's registers (its clock pin's arrival and the tile's own
  # mean insertion delay) are brought within a few ps of the mean of the
  # top's registers by buffers ahead of the pin of an early tile
  set internal [tile_latency $::env(SLOW_LIBS)]
  set tolerance 6.0
  set step 0
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set mean [register_mean SS]
    set early {}
    foreach iterm $tiles {
      set tile [[$iterm getInst] getName]
      set pin [get_pins $tile/[[$iterm getMTerm] getName]]
      set offset [expr {[clock_arrival $pin SS] + $internal - $mean}]
      puts [format "round %d: %s registers %+.1f ps from the top's mean of %.1f ps" $round $tile $offset $mean]
      if {$offset < -$tolerance} {
        lappend early $pin
      }
    }
    if {![llength $early]} {
      break
    }
    foreach pin $early {
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pin \
        -buffer_name clock_tile_delay_$step -net_name clock_tile_delay_$step
      incr step
    }
  }

  # --------------------------------------------------------------------------
  # ring_clk against core_clk
  # --------------------------------------------------------------------------

  # Shift runs both clocks from the tester as one, and times the ring FIFOs
  # and the lockup latches between them as synchronous paths. ring_clk's own
  # tree is far shorter, so its root waits behind buffers until its
  # registers meet core_clk's mean at SS; hold repair would otherwise pad
  # every crossing path, and the functional bounds on them would then fail.
  set ring_net [$block findNet ring_clk]
  set core_mean [register_mean SS]
  for {set step 0} {$step < 40} {incr step} {
    estimate_parasitics -placement
    set ring_mean [register_mean SS ring_clk]
    if {$core_mean - $ring_mean < 15.0} {
      break
    }
    set loads {}
    foreach iterm [$ring_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $loads \
      -buffer_name clock_ring_delay_$step -net_name clock_ring_delay_$step
  }
  puts [format "ring_clk: registers at %.1f ps behind %d buffers, core_clk's at %.1f ps" $ring_mean $step $core_mean]

  # Tile and ring delays keep their cells through the repairs
  foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
      set_dont_touch [$inst getName]
    }
  }
}
