# ============================================================================
# mode_timing.tcl - placed timing of one mode at the loaded corner
# ============================================================================

source [file dirname [info script]]/platform.tcl
read_stage $::env(IN_DB)

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 1
