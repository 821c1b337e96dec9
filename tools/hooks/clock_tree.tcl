# ============================================================================
# clock_tree.tcl  laypnr options for the clock tree builder
# ============================================================================

# laypnr spends skew on data paths unless it is bounded; the bound keeps
# the registers at the ports near the mean arrival that budgets count from.
lappend clock_tree_options -max_skew 30
