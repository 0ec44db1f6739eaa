# ============================================================================
# core_grid.tcl - tm_core power grid, rails to M9 straps
# ============================================================================

source [file dirname [info script]]/platform.tcl
read_stage $::env(IN_DB)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cells and straps
# ----------------------------------------------------------------------------

# M1/M2 rails and M5/M6 straps carry the top's own cells up to M7. M7 straps
# cross the tiles' M6 pins; M8 and M9 carry power alone. Each M9 pair (VSS,
# VDD, 8 um apart) lies under a column of the 50 um bump grid.
#
# Run 09's static drop was 8.3 % against 1.7 %, worst over the SRAM row,
# which draws most of the top's power in a sixth of its area. Trials of the
# drop on run 09's layout (run 10's record) found most of it in the M5
# straps' feed of the rails and the SRAMs' M4 pins there, and in the M7 and
# M8 straps. So M5 comes every 2.16 um, M7 every 5.4 um, and M8 pairs every
# 10 um at 2 um, the widest that M8 and M9 allow. More M9 straps gained
# nothing, as a bump feeds only the strap of its rail under its pad.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4  -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 3.0   -pitch 10.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 6.0   -pitch 50.0 -offset 17.84

# Via arrays: V6 and V8 cuts need wider pitches than pdngen's default
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# SRAM supply pins are M4 rails, reached by the M5 straps above them
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# Tile supply pins are its M6 straps, reached by the M7 straps above them
define_pdn_grid -name tile -macro -cells tm_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

write_stage 3_grid
