# ============================================================================
# view_hooks.tcl : laypnr timer settings of the timing views
# ============================================================================

# laypnr times two inputs of one gate that share a net as switching
# together, and the sign-off timer takes them one at a time. The views are
# written the sign-off way: with the default, the hold of exp_ready, whose
# net drives two inputs of one OAI331, read 7.4 ps longer in the top's view.
set_joint_inputs 0
