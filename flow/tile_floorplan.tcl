# ============================================================================
# tile_floorplan.tcl - tm_tile outline, rows, tracks, taps and pins
# ============================================================================

source [file dirname [info script]]/platform.tcl
read_stage $::env(IN_DB)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core is 1.2 times as high as wide, and is sized for the routed cells
# to fill 68 % of it. The tree, the repairs and hold buffers add about a
# tenth to the scan netlist's cell area (run 09: 68 % before, 75.1 % routed),
# so the scan netlist's cells are placed at 62 %. Margins of two rows keep
# the edge pins clear of the rails.
set utilization 0.62
set aspect      1.2
set margin      0.54
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_width  [expr {sqrt($cell_area / $utilization / $aspect)}]
set core_height [expr {$core_width * $aspect}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows  [expr {2 * int(ceil($core_height / $row_height / 2))}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "tile outline: cells %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um" \
  $cell_area $die_width $die_height $core_width $core_height]

source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every port is on the north edge, which faces the spine in the south row.
# The north row uses the same macro mirrored, so its ports face south.
# core_clk sits in the middle of that edge, where the trunk taps it.
place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] \
  -force_to_die_boundary

set_io_pin_constraint -region top:* -pin_names [get_ports *]
global_placement -skip_io -density 0.75
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_stage 2_floorplan
