# ----------------------------------------------------------------------------
# gonzalesa_det_func.sdc
# Derates of the functional views, in ps and fF
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
