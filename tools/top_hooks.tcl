# ============================================================================
# top_hooks.tcl : laypnr settings of the top's layout stages
# ============================================================================

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Repair stops at the worst end, a partition's scan output that the top can
# hardly move, unless it is told to close the other ends too. Cell area is
# cheap at the top, whose channels are mostly empty.
set_opt_config -close_reachable 1 -area_per_period 20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The builder spends skew on data paths unless a limit bounds it. At 30 ps
# the merge clock's leaves were 60 ps apart on the four-way pick loop.
lappend tree_options -max_skew 20 -latency_as_skew
