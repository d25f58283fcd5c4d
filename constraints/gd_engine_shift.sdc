# ----------------------------------------------------------------------------
# gd_engine_shift.sdc
# Engine scan shift mode constraints, in ps and fF
# ----------------------------------------------------------------------------

# ============================================================================
# Clock
# ============================================================================

# The chains shift at 100 MHz.
set clk_period 10000.0

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# clock-tree slew, held at every corner
set_max_transition 60 -clock_path [get_clocks clk]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, which every corner uses, so it carries
# twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ============================================================================
# Test mode
# ============================================================================

# Shift holds scan enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# The top holds its core reset released while the chains shift.
set_case_analysis 0 [get_ports rst]

# ============================================================================
# Drive and load
# ============================================================================

set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend data_inputs $port
  }
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
if {![info exists ::engine_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 3 [all_outputs]

# ============================================================================
# Pin budgets
# ============================================================================

# The top's chain registers and the tester drive and strobe every pin with
# the APB's budget of 4.5 ns.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set budget   4500

set shift_inputs {}
foreach port $data_inputs {
  if {[get_full_name $port] ni {scan_en rst}} {
    lappend shift_inputs $port
  }
}
set_input_delay  {*}$clk_edge -max $budget $shift_inputs
set_input_delay  {*}$clk_edge -min 0       $shift_inputs
set_output_delay {*}$clk_edge -max $budget [all_outputs]
set_output_delay {*}$clk_edge -min 0       [all_outputs]
