# ----------------------------------------------------------------------------
# square_stage.sdc
# Multicycle over the lanes' quarter-square stage
# ----------------------------------------------------------------------------

set_multicycle_path -setup 2 -from [get_cells -hierarchical *_bm.distance_own_q*] -to [get_cells -hierarchical *_bm.square_own_q*]
set_multicycle_path -hold  1 -from [get_cells -hierarchical *_bm.distance_own_q*] -to [get_cells -hierarchical *_bm.square_own_q*]
