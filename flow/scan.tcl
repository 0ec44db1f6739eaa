# ============================================================================
# scan.tcl - read the netlist and swap in scan flops
# ============================================================================

source [file dirname [info script]]/platform.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

source [file dirname [info script]]/scan_swap.tcl

write_db $::env(OUT_DIR)/1_scan.odb
write_verilog $::env(OUT_DIR)/1_scan.v
