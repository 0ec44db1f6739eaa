# ============================================================================
# corners.tcl - ASAP7 views at the slow and fast corners
# ============================================================================

# Setup is repaired at SS and hold at SS and FF, so the tree and every stage
# after it load both corners. Macros' views come last in each list.
define_corners SS FF
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner SS $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner FF $lib
}

# Technology, cells, wire values and the cells left to the layout
source [file dirname [info script]]/platform.tcl

# The sign-off SDC's shift mode as a second mode with scenes at both
# corners. The flow's own mode leaves the scan ports unconstrained and
# keeps ring_clk apart from core_clk, so hold on those shift paths is only
# seen and repaired here. Constraints are read into mode flow before this;
# a second call reads the shift constraints again, as after the tree.
proc add_shift_mode {} {
  set ::env(TIMING_MODE) shift
  read_sdc -mode shift $::env(SDC_FILE)
  unset ::env(TIMING_MODE)
  set_mode shift
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {![info exists ::shift_scenes]} {
    define_scene shift_SS -mode shift -liberty $::env(SLOW_LIBS)
    define_scene shift_FF -mode shift -liberty $::env(FAST_LIBS)
    set ::shift_scenes 1
  }
  set_mode flow
  set_scene SS
}

# Port budgets count from the mean arrival at the registers, which moves
# with the parasitics. Once a stage has new parasitics it reads the SDC
# again, so that it times the ports from the register that sign-off picks on
# the same wires (run 11: 10 ps of the 21.6 ps between the two references).
# The routed stages also drive the clock ports, as sign-off does.
proc read_constraints_again {} {
  set_mode flow
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  add_shift_mode
}
