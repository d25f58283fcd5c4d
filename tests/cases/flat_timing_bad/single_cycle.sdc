# ----------------------------------------------------------------------------
# single_cycle.sdc
# Level table timed in one cycle into the lanes
# ----------------------------------------------------------------------------

set table [get_cells -hierarchical *u_regs*g_level*]
set lanes [get_cells -hierarchical {*u_forward_bm* *u_backward_bm*}]
set_multicycle_path -setup 1 -from $table -to $lanes
set_multicycle_path -hold  0 -from $table -to $lanes
