# ============================================================================
# platform.tcl - ASAP7 views, one corner, wire values
# ============================================================================

set platform $::env(PLATFORM_DIR)

# Technology and cells, three threshold flavours
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Timing views of the corner, macros last
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

proc read_stage {db} {
  read_db $db
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform gives M8 and M9 no resistance
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc write_stage {name} {
  set out $::env(OUT_DIR)
  write_db $out/$name.odb
  write_def $out/$name.def
}

# Cells left to the layout: no flop without a scan twin
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQx4_ASAP7*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}
