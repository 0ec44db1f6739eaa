# ============================================================================
# handoff_spef.tcl - routed parasitics of one level, each corner
# ============================================================================

source [file dirname [info script]]/platform.tcl
read_db $::env(IN_DB)

set design $::env(DESIGN_NAME)
set out    $::env(OUT_DIR)
set rules  $::env(PLATFORM_DIR)/rcx_patterns.rules

# Model of the extraction rules for each corner. ASAP7's rules hold a single
# model, which sign-off also takes at every corner, so the files of all three
# corners come from one extraction and are equal.
set models {SS 0 TT 0 FF 0}

set extracted ""
foreach corner $::env(CORNERS) {
  set model [dict get $models $corner]
  if {$model ne $extracted} {
    define_process_corner -ext_model_index $model $corner
    extract_parasitics -ext_model_file $rules
    set extracted $model
  }
  write_spef $out/${design}_$corner.spef
}
