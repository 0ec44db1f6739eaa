# ============================================================================
# layout_hooks.tcl - the layout tool's own settings for the stages
# ============================================================================

# Setup repair after the tree and on global routes works harder: at normal
# effort the top stopped 69 ps short at the tree with room left in its rows
set_effort high

# The tree is evened out again, on the parasitics of the stage: after
# setup repair on the built tree, where it left clock pins over the slew aim
# (64 ps at the top's registers), and on global routes, where the top's
# skew rose from 18 to 74 ps at SS
proc tree_hook {max_slew max_skew parasitics} {
  estimate_parasitics $parasitics
  repair_clock_tree -max_slew $max_slew -max_skew $max_skew
}
