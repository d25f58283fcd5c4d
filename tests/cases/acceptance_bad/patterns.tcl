# ----------------------------------------------------------------------------
# patterns.tcl
# Lane names that match no register
# ----------------------------------------------------------------------------

set lane_patterns {*u_forward_branch_metric* *u_backward_branch_metric*}
