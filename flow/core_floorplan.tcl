# ============================================================================
# core_floorplan.tcl - tm_core die, macros, keep-out, rows, taps and pins
# ============================================================================

source [file dirname [info script]]/platform.tcl
read_stage $::env(IN_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# Macro origins stay on the M4 and M5 track pitch (0.048 um), so that the
# tiles' M5 pins and the SRAMs' M4 pins lie on the top's tracks
proc on_tracks {value} {
  return [expr {round($value / 0.048) * 0.048}]
}

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

# Widths follow the data flow from west to east: the intake column, four tile
# columns with plain channels between them, and the east column under the
# PLL. Heights: a tile row, the SRAM spine with a logic strip on each side,
# and the other tile row. The die is then widened or raised to 4:3. With the
# planned 84 x 101 um tile this gives 480 x 360 um.
set tile_master [[ord::get_db] findMaster tm_tile]
set tile_width  [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]

set west_width   44.0
set east_width   64.0
set tile_channel 12.0
set tile_edge    9.0
set spine_height 140.0

set tile_pitch [expr {$tile_width + $tile_channel}]
set spine_x1   [expr {$west_width + 4 * $tile_width + 3 * $tile_channel}]
set die_width  [expr {$spine_x1 + $east_width}]
set die_height [expr {2 * ($tile_edge + $tile_height) + $spine_height}]
if {$die_height * 4.0 > $die_width * 3.0} {
  set die_width [expr {$die_height * 4.0 / 3.0}]
} else {
  set die_height [expr {$die_width * 3.0 / 4.0}]
}
set die_width  [expr {round($die_width * 1000) / 1000.0}]
set die_height [expr {round($die_height * 1000) / 1000.0}]
puts [format "core outline: tile %.3f x %.3f um, die %.3f x %.3f um" \
  $tile_width $tile_height $die_width $die_height]

# The core keeps forty sites and four rows clear of the edge
set margin_x 2.16
set margin_y 1.08
initialize_floorplan \
  -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# PLL keep-out
# ----------------------------------------------------------------------------

# No cells, and no wires on M1 to M7, in the northeast 60 x 60 um
set keepout [list [expr {$die_width - 60}] [expr {$die_height - 60}] $die_width $die_height]
lassign [lmap value $keepout {to_dbu $value}] kx1 ky1 kx2 ky2
odb::dbBlockage_create $block $kx1 $ky1 $kx2 $ky2
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $kx1 $ky1 $kx2 $ky2
}

# Rows stop at the keep-out, so no tap or filler lands there
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ky1 || [$box xMax] <= $kx1} {
    continue
  }
  set name    [$row getName]
  set site    [$row getSite]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  set sites   [expr {($kx1 - [$box xMin]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $spacing
}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# The south row is R0 with its ports on the north edge; the north row is the
# same macro mirrored (MX), ports south, so both face the spine. The step
# is rounded down to the track pitch, so channels stay at 12 um or under.
set tile_step    [expr {floor($tile_pitch / 0.048) * 0.048}]
set tile_south_y [on_tracks $tile_edge]
set tile_north_y [on_tracks [expr {$die_height - $tile_edge - $tile_height}]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tm_tile"} {
    continue
  }
  if {![regexp {tile[^0-9]*([0-9]+)} [$inst getName] -> index]} {
    error "tile instance [$inst getName] has no number"
  }
  set x [expr {[on_tracks $west_width] + ($index % 4) * $tile_step}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $tile_south_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $tile_north_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# SRAM row
# ----------------------------------------------------------------------------

# Bank b's two ping-pong copies form pair b at a 46.5 um pitch along the
# spine, centred under the tile columns. Copy 0 is mirrored (MY) and copy 1
# is not, so both pin edges face the 12 um channel between them, which holds
# the bank's logic.
# The channels between tiles stay plain: their rows are cut, since cells
# placed in them drew the spine's traffic into their mouths, where global
# routing overflowed
proc cut_rows {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set name    [$row getName]
    set site    [$row getSite]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    set x0      [$box xMin]
    set left    [expr {($x1 - $x0) / $spacing}]
    set right_x [expr {$x0 + (($x2 - $x0 + $spacing - 1) / $spacing) * $spacing}]
    set right   [expr {([$box xMax] - $right_x) / $spacing}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $x0 [$box yMin] $orient HORIZONTAL $left $spacing
    }
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x [$box yMin] $orient HORIZONTAL $right $spacing
    }
  }
}

for {set column 0} {$column < 3} {incr column} {
  set x1 [expr {[on_tracks $west_width] + $column * $tile_step + $tile_width}]
  set x2 [expr {[on_tracks $west_width] + ($column + 1) * $tile_step}]
  foreach y1 [list $tile_south_y $tile_north_y] {
    set y2 [expr {$y1 + $tile_height}]
    cut_rows [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
  }
}

set pair_pitch   46.5
set pair_channel 12.0
set sram_master  [[ord::get_db] findMaster fakeram_256x128]
set sram_height  [expr {[$sram_master getHeight] / double($dbu)}]
set sram_x0      [expr {$west_width + ($spine_x1 - $west_width - 8 * $pair_pitch) / 2}]
set sram_y       [on_tracks [expr {($die_height - $sram_height) / 2}]]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram_256x128"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {bank[^0-9]*([0-9]+)} $name -> bank] || ![regexp {sram[^0-9]*([0-9]+)} $name -> copy]} {
    error "SRAM instance $name has no bank or copy number"
  }
  set width [expr {[$master getWidth] / double($dbu)}]
  set x [on_tracks [expr {$sram_x0 + $bank * $pair_pitch}]]
  if {$copy == 0} {
    place_macro -macro_name $name -location [list $x $sram_y] -orientation MY -exact
  } else {
    set x [on_tracks [expr {$x + $width + $pair_channel}]]
    place_macro -macro_name $name -location [list $x $sram_y] -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# West and east columns
# ----------------------------------------------------------------------------

# The columns are not fenced, and the placer keeps most of the top's logic in
# the spine strips beside the banks. Regions that held the registers of the
# west-column units there cost 420 ps of slack at placement, because
# dispatch's wide fan-out to the banks then crossed the spine twice.

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 \
  -halo_width_y 1.08

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# core_clk enters on the east edge just south of the keep-out, beside the
# clock root in the east column.
set clock_y [expr {$die_height - 64.0}]
place_pin -pin_name core_clk -layer M4 -location [list $die_width $clock_y] -force_to_die_boundary

set result_edge "right:0-[expr {$clock_y - 6}]"
set reset_edge  "right:[expr {$clock_y - 11}]-[expr {$clock_y + 2}]"
set_io_pin_constraint -region left:*      -pin_names [get_ports {seed_* hit_*}]
set_io_pin_constraint -region $result_edge -pin_names [get_ports {result_*}]
set_io_pin_constraint -region $reset_edge  -pin_names [get_ports core_rst_n]
set_io_pin_constraint -region bottom:*    -pin_names [get_ports {ring_* tck trst_n tms tdi tdo tdo_en scan_*}]

global_placement -skip_io -density 0.7
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_stage 2_floorplan
