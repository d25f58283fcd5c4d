# ----------------------------------------------------------------------------
# exceptions.sdc
# Exceptions that wrongly cover stall and lane paths
# ----------------------------------------------------------------------------

# stall into the sequencer's clock gate
set_false_path -to [get_pins u_sequencer.u_gate.u_icg/ENA]

# branch metrics into the forward state units
set_multicycle_path -setup 2 -from [get_cells *u_forward_bm.bm*] -to [get_cells *u_forward_acs*]
set_multicycle_path -hold  1 -from [get_cells *u_forward_bm.bm*] -to [get_cells *u_forward_acs*]
