# ============================================================================
# tm_core.sdc - top constraints that source a missing file
# ============================================================================

create_clock -name core_clk -period 666.67 [get_ports core_clk]
source tests/cases/targets_bad/absent.tcl
