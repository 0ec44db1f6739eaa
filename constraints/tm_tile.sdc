# ============================================================================
# tm_tile.sdc - tile timing constraints by mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Sign-off sets TIMING_MODE. The flow leaves it unset: it then times the
# functional clock with scan_en free, so that shift paths get hold repair.
set mode flow
if {[info exists ::env(TIMING_MODE)]} {
  set mode $::env(TIMING_MODE)
}
if {$mode ni {flow func shift capture bist}} {
  error "TIMING_MODE is $mode, not one of func, shift, capture, bist"
}

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period 666.67
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Scan flops take D in these modes. In shift mode scan_en is left free, so
# that its own paths are timed (see Scan below) and the D paths with them.
if {$mode in {func capture bist}} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set edge_inputs  [get_ports {rst_n tile_id* desc_* word_* result_ready ring_in_*}]
set edge_outputs [get_ports {credit idle result_valid result_data* ring_out_*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $edge_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in*}]
set_load 10 [all_outputs]

# The tile's timing views come from the flow's mode. A driver on the clock
# port would be counted into every arc of those views, so only sign-off and
# the routed stages, which set drive_clock_ports, set it.
if {$mode ne "flow" || [info exists ::drive_clock_ports]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
}

# ----------------------------------------------------------------------------
# Tile edge
# ----------------------------------------------------------------------------

# Every port meets a register at the tile edge, and across it a register in
# the top's spine strip. One period of 666.67 ps covers:
#   top   spine register clock to output          60 ps
#         strip to tile pin, one repeater          60 ps
#         skew between top and tile registers      40 ps
#   tile  pin to edge register, with setup         70 ps
#   both  uncertainty                              20 ps
# which leaves about 417 ps. The top takes 60 % of the period (400 ps),
# since its side also carries the long hops along the spine, and the tile
# keeps 40 % (267 ps).
source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival core_clk]
set edge_budget [expr {0.6 * $period}]

# The flow times port paths about 7 ps more kindly than sign-off does (the
# tile's first sign-off missed by 1.6 ps on inputs that the flow gave
# +5.5 ps), so the flow's mode repairs the inputs against 15 ps more.
set input_budget $edge_budget
if {$mode eq "flow"} {
  set input_budget [expr {$edge_budget + 15.0}]
}

set_input_delay  {*}$outside -max $input_budget $edge_inputs
set_input_delay  {*}$outside -min 0             $edge_inputs
set_output_delay {*}$outside -max $edge_budget $edge_outputs
set_output_delay {*}$outside -min 0            $edge_outputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# scan_out leaves through a lockup latch that opens on the falling edge, so
# it keeps 70 % of the shift period inside and gives 30 % to the top
set_input_delay  {*}$outside -max $edge_budget           [get_ports scan_in*]
set_input_delay  {*}$outside -min 0                      [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.3 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0                      [get_ports scan_out*]

# scan_en changes only between shift and capture, with the clock at the
# shift period, and must settle at every scan flop before the next edge. It
# gets the budget of scan_in in shift mode, the one mode that leaves it free.
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max $edge_budget [get_ports scan_en]
  set_input_delay {*}$outside -min 0            [get_ports scan_en]
}

if {$mode ne "shift"} {
  # Scan ports carry data only while shifting, and the tester holds scan_in
  # and ignores scan_out in the other modes
  set_false_path -from [get_ports scan_in*]
  set_false_path -to   [get_ports scan_out*]
}
