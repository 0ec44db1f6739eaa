# ============================================================================
# tm_core.sdc - core timing constraints by mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Sign-off sets TIMING_MODE. The flow leaves it unset: it then times the
# functional clocks with scan_en and test mode free, so that shift paths get
# hold repair.
set mode flow
if {[info exists ::env(TIMING_MODE)]} {
  set mode $::env(TIMING_MODE)
}
if {$mode ni {flow func shift capture bist}} {
  error "TIMING_MODE is $mode, not one of func, shift, capture, bist"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives core_clk and ring_clk together while shifting
if {$mode eq "shift"} {
  set core_period 10000.0
  set ring_period 10000.0
} else {
  set core_period 666.67
  set ring_period 8000.0
}
set tck_period 20000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck      -period $tck_period  [get_ports tck]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Holds the outputs of the registers whose names match, QN at the opposite
# level, and fails where none matches.
proc hold_registers {pattern value} {
  set pins {}
  foreach pin [all_registers -output_pins] {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "no register output matches $pattern"
  }
  foreach pin $pins {
    # The mode's level, inverted at a QN pin
    set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN" ? !$value : $value}] $pin
  }
}

# Test mode is the TAP's SCAN_MODE instruction, kept in a register of the
# TAP, and holds every synchronized reset inactive while scan owns the flops.
# The flow times the functional level, as the register is static while the
# functional clocks run.
hold_registers *u_tap*test_mode* [expr {$mode in {shift capture}}]

# Scan flops take D in these modes. In shift mode scan_en is left free, so
# that its own paths are timed (see the scan section) and the D paths with
# them.
if {$mode in {func capture bist}} {
  set_case_analysis 0 [get_ports scan_en]
}

if {$mode ne "flow"} {
  # BIST owns the SRAMs in bist mode alone. Scan loads any value into the
  # enable registers, so shift and capture leave them free.
  if {$mode in {func bist}} {
    hold_registers *bist_en* [expr {$mode eq "bist"}]
  }
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set link_inputs    [get_ports {seed_valid seed_last seed_empty seed_event* seed_data* hit_valid hit_last hit_event* hit_data*}]
set link_outputs   [get_ports {seed_ready hit_ready}]
set result_inputs  [get_ports result_ready]
set result_outputs [get_ports {result_valid result_data*}]
set ring_inputs    [get_ports {ring_in_valid ring_in_first ring_in_data* ring_out_ready}]
set ring_outputs   [get_ports {ring_in_ready ring_out_valid ring_out_first ring_out_data*}]
set tap_inputs     [get_ports {tms tdi}]
set tap_outputs    [get_ports {tdo tdo_en}]

foreach inputs [list $link_inputs $result_inputs $ring_inputs $tap_inputs \
                  [get_ports {scan_en scan_in*}] [get_ports {core_rst_n ring_rst_n trst_n}]] {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
}
set_load 10 [all_outputs]

# Only sign-off and the routed stages, which set drive_clock_ports, drive
# the clock ports, as the views are written in the flow's mode
if {$mode ne "flow" || [info exists ::drive_clock_ports]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk tck}]
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
set tap_outside  [at_mean_arrival tck]

# ----------------------------------------------------------------------------
# core_clk: seed, hit and result links
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 270 $link_inputs
set_input_delay  {*}$core_outside -min 0   $link_inputs
set_output_delay {*}$core_outside -max 270 $link_outputs
set_output_delay {*}$core_outside -min 0   $link_outputs

set_input_delay  {*}$core_outside -max 300 $result_inputs
set_input_delay  {*}$core_outside -min 0   $result_inputs
set_output_delay {*}$core_outside -max 300 $result_outputs
set_output_delay {*}$core_outside -min 0   $result_outputs

# ----------------------------------------------------------------------------
# core_clk: scan
# ----------------------------------------------------------------------------

# Each chain leaves its tile through a lockup latch that opens on the
# falling edge, so the tester gets 30 % of the shift period on each side.
set scan_budget [expr {0.3 * $core_period}]
set_input_delay  {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0            [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0            [get_ports scan_out*]

# scan_en changes only between shift and capture, with the clock at the
# shift period, and must settle at every scan flop, clock gate and tile
# before the next edge. The tester gets the scan ports' 30 % for it in shift
# mode, the one mode that leaves it free.
if {$mode eq "shift"} {
  set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0            [get_ports scan_en]
}

if {$mode ne "shift"} {
  # Scan ports carry data only while shifting, and the tester holds scan_in
  # and ignores scan_out in the other modes. A chain that starts on a
  # ring_clk flop is a crossing from scan_in and keeps a bound, which a false
  # path would override. The functional crossing bound cannot serve there,
  # since the input delay already counts the clock's latency (run 10: -551 ps
  # across the hierarchy), so that path gets one ring_clk period.
  set_false_path -from [get_ports scan_in*] -to [get_clocks core_clk]
  set_false_path -to   [get_ports scan_out*]
  set_max_delay -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks ring_clk] $ring_period
}

# ----------------------------------------------------------------------------
# ring_clk: configuration ring
# ----------------------------------------------------------------------------

set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# tck: TAP
# ----------------------------------------------------------------------------

set_input_delay  {*}$tap_outside -max 10000 $tap_inputs
set_input_delay  {*}$tap_outside -min 0     $tap_inputs

# tdo and tdo_en change on the falling edge of tck, as IEEE 1149.1 requires,
# so their budget is counted to the falling edge
set_output_delay {*}$tap_outside -clock_fall -max 10000 $tap_outputs
set_output_delay {*}$tap_outside -clock_fall -min 0     $tap_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# A reset asserts asynchronously and is released through a synchronizer in
# its own domain. The bound keeps its arrival, and the drop of the ready and
# valid outputs that it gates, short against its minimum length.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 2000
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 4000
set_max_delay -ignore_clock_latency -from [get_ports trst_n]     10000
# Removal is left to the synchronizers for the same reason
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n trst_n}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Every crossing enters its domain through tm_sync or is a word held stable
# behind one. One functional core period keeps the bits of a Gray pointer
# within a cycle of each other, and hold does not apply across unrelated
# clocks.
set crossing_bound 666.67

# ring_clk and core_clk: the ring FIFOs and their reset flags. While
# shifting, the two clocks are one and these paths are timed as they are.
if {$mode ne "shift"} {
  set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $crossing_bound
  set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $crossing_bound
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

  # A core reset drops ring_in_ready and ring_out_valid at once through its
  # asynchronously asserted synchronizer, and the FIFO handshake holds them
  # low past its release. That path gets the budget of a ring output.
  set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_ports {ring_in_ready ring_out_valid}] $ring_period
}

# While shifting, scan_en holds every scan flop on SI, so a crossing's
# functional path into a scan flop's D pin is never captured. Timed as it
# stands, its hold against the other clock's tree took some 300 ps of hold
# buffers on the ring FIFO's read path, which then missed setup in the
# functional modes by 77 ps (run 09). Such a path keeps the functional
# crossing bound without hold, as in the other modes, since a false path
# would leave the crossing unbounded. The chains' own crossings go through
# SI and the lockup latches, and stay timed.
if {$mode eq "shift"} {
  foreach {launch capture} {ring_clk core_clk core_clk ring_clk} {
    set d_pins {}
    foreach pin [all_registers -clock $capture -edge_triggered -data_pins] {
      if {[get_property $pin lib_pin_name] eq "D" &&
          [string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend d_pins $pin
      }
    }
    if {[llength $d_pins]} {
      set_max_delay -ignore_clock_latency -from [get_clocks $launch] -to $d_pins $crossing_bound
      set_false_path -hold -from [get_clocks $launch] -to $d_pins
    }
  }
}

# tck and core_clk: BIST request, done flag and status word
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk] $crossing_bound
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck] $crossing_bound
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

