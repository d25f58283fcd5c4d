# ----------------------------------------------------------------------------
# gd_bm_lane.sdc
# Branch-metric lane alone, in ps and fF
# ----------------------------------------------------------------------------

# ============================================================================
# Clock
# ============================================================================

set clk_period 900.9

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Drive and load
# ============================================================================

set data_inputs [get_ports {rst scan_en run valid samples[*] ibits[*] levels[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_load 3 [all_outputs]

# ============================================================================
# Inputs
# ============================================================================

# Samples, interfering bits and valid leave engine registers next to the
# lane, so their delay is a flop's clock-to-output at SS.
set register_output 60
set registered_inputs [get_ports {samples[*] ibits[*] valid}]
set_input_delay  -clock clk -max $register_output $registered_inputs
set_input_delay  -clock clk -min 0                $registered_inputs

# stall and core reset, the engine's own budget for clock-gate enables
set_input_delay  -clock clk -max 470 [get_ports {run rst}]
set_input_delay  -clock clk -min 0   [get_ports {run rst}]

set_input_delay  -clock clk -max 0 [get_ports scan_en]
set_input_delay  -clock clk -min 0 [get_ports scan_en]

# ============================================================================
# Level table
# ============================================================================

# The engine's pin budget of the table and its two-cycle path. The table
# never changes while a lane holds a valid step, and hold stays on the
# launch edge.
set_input_delay  -clock clk -max 900 [get_ports {levels[*]}]
set_input_delay  -clock clk -min 0   [get_ports {levels[*]}]

set_multicycle_path -setup 2 -from [get_ports {levels[*]}]
set_multicycle_path -hold  1 -from [get_ports {levels[*]}]

# ============================================================================
# Outputs
# ============================================================================

# The metrics feed the add-compare-select units, which keep half the period.
set_output_delay -clock clk -max 450 [all_outputs]
set_output_delay -clock clk -min 0   [all_outputs]
