# ============================================================================
# layout_hooks.tcl : laypnr options beyond OpenROAD's, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The builder spends skew on data paths unless a limit bounds it.
lappend tree_options -max_skew $clock_max_skew -latency_as_skew
