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
