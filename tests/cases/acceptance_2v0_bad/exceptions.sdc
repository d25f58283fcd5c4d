# ----------------------------------------------------------------------------
# exceptions.sdc
# Exceptions over stall and lane paths of both levels
# ----------------------------------------------------------------------------

# stall into the sequencer's clock gate
set_false_path -to [get_pins u_sequencer.u_gate.u_icg/ENA]

# branch metrics into the forward state units of every engine
set_multicycle_path -setup 2 -from [get_cells -hierarchical *u_forward_bm.bm*] -to [get_cells -hierarchical *u_forward_acs*]
set_multicycle_path -hold  1 -from [get_cells -hierarchical *u_forward_bm.bm*] -to [get_cells -hierarchical *u_forward_acs*]
