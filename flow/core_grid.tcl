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

# M1/M2 rails and M5/M6 straps as in the tile carry the top's own cells up to
# M7. M7 straps cross the tiles' M6 pins; M8 and M9 carry power alone. Each
# M9 pair (VDD, VSS 8 um apart) lies under a column of the 50 um bump grid.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.0   -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 6.4   -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 6.4   -pitch 50.0 -offset 18.04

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
