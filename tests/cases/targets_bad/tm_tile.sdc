# ============================================================================
# tm_tile.sdc - tile constraints with a clock-path slew limit
# ============================================================================

create_clock -name core_clk -period 666.67 [get_ports core_clk]
set_max_transition 60 -clock_path [get_clocks core_clk]
