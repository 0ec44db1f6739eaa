# ============================================================================
# clock_report.tcl - latency, skew and clock-pin slew at each corner
# ============================================================================

# Register clock pins only: clock gates and macros are left out, as in the
# skew and slew checks of sign-off. Latency is the mean of early and late.
proc report_clock_tree {title} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![[[ord::get_db] findMaster [get_property [get_property $pin instance] ref_name]] isBlock]} {
      lappend pins $pin
    }
  }
  puts "---- clock tree $title: [llength $pins] register clock pins"
  foreach corner {SS FF} {
    set first 1e9
    set last -1e9
    set slew 0.0
    set slew_pin ""
    set total 0.0
    foreach pin $pins {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        set latency [expr {($early + $late) / 2}]
        set first [expr {min($first, $latency)}]
        set last  [expr {max($last, $latency)}]
        set total [expr {$total + $latency}]
      }
      with_output_to_variable text [list report_slews -corner $corner -digits 3 $pin]
      foreach value [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
        if {[string is double -strict $value] && $value > $slew} {
          set slew $value
          set slew_pin [get_full_name $pin]
        }
      }
    }
    puts [format "%s  latency %.1f to %.1f ps, mean %.1f, skew %.1f ps, clock-pin slew at most %.1f ps (%s)" \
      $corner $first $last [expr {$total / max(1, [llength $pins])}] [expr {$last - $first}] $slew $slew_pin]
  }
}

# ----------------------------------------------------------------------------
# Port registers against the mean arrival
# ----------------------------------------------------------------------------

# Mean of the early and late arrival of a clock's rising edge at a pin
proc clock_arrival {pin corner {clock core_clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Mean arrival of a clock at the top's own registers
proc register_mean {corner {clock core_clk}} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[[[ord::get_db] findMaster [get_property [get_property $pin instance] ref_name]] isBlock]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  return [expr {$total / $count}]
}


# Registers on the paths of core_clk's data ports, the first behind each
# input and the last ahead of each output
proc port_registers {} {
  set registers [dict create]
  lassign $::env(PORT_WINDOW_PORTS) input_names output_names
  set inputs  [get_ports $input_names]
  set outputs [get_ports $output_names]
  foreach {direction ports} [list -from $inputs -to $outputs] {
    set paths [find_timing_paths $direction $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
    foreach path $paths {
      set pin [expr {$direction eq "-from" ? [get_property $path endpoint] : [get_property $path startpoint]}]
      if {[catch {get_property $pin instance} cell] || $cell eq ""} {
        continue
      }
      if {![regexp {^(S?DFF|SDF)} [get_property $cell ref_name]]} {
        continue
      }
      foreach cell_pin [get_pins -of_objects $cell] {
        if {[get_property $cell_pin lib_pin_name] eq "CLK"} {
          dict set registers [get_full_name $cell] $cell_pin
        }
      }
    }
  }
  return $registers
}

# Each port register's clock arrival from the mean of the top's own
# registers, at each loaded corner, against the window of 5 % of the period.
# PORT_WINDOW_PORTS names the level's input and output data ports.
proc report_port_window {title} {
  if {![info exists ::env(PORT_WINDOW_PORTS)]} {
    return
  }
  set registers [port_registers]
  set window [expr {0.05 * [get_property [get_clocks core_clk] period]}]
  puts "---- port window $title: [dict size $registers] registers, window +-[format %.1f $window] ps"
  foreach corner {SS FF} {
    set mean [register_mean $corner]
    set low 1e9
    set high -1e9
    set outside 0
    dict for {name pin} $registers {
      set offset [expr {[clock_arrival $pin $corner] - $mean}]
      if {$offset < $low} {
        set low $offset
        set low_name $name
      }
      if {$offset > $high} {
        set high $offset
        set high_name $name
      }
      if {abs($offset) > $window} {
        incr outside
      }
    }
    puts [format "%s  mean %.1f ps, port registers %+.1f (%s) to %+.1f ps (%s), %d outside" \
      $corner $mean $low $low_name $high $high_name $outside]
  }
}
