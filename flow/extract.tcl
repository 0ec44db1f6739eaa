# ============================================================================
# extract.tcl - routed parasitics of a DEF by OpenROAD's extractor
# ============================================================================

# The layout tool's own extractor gave 8 % more wire capacitance than
# sign-off's on run 12's top, and its slack differed by up to 4.3 ps. The
# routed top is therefore extracted from its DEF by OpenROAD with the
# platform's rules, which gave sign-off's SPEF exactly on that layout.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance. The platform's wire
# values hold it in kilohms, as estimates use it.
set cuts 0
set values [open $platform/setRC.tcl]
while {[gets $values line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line - layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1e3}]
    incr cuts
  }
}
close $values
if {$cuts == 0} {
  error "no cut resistance found in $platform/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
