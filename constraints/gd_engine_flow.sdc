# ----------------------------------------------------------------------------
# gd_engine_flow.sdc
# Engine place-and-route constraints, in ps and fF
# ----------------------------------------------------------------------------

# ============================================================================
# Clock
# ============================================================================

set clk_period 900.9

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

# Scan enable stays free in this file, unlike in the sign-off modes, so that
# the flow repairs hold on the scan shift paths at the functional clock. Its
# budget is set with the other pins below.

# ============================================================================
# Drive and load
# ============================================================================

# The engine's timing views are written without the clock pin's driving
# cell, which the top's tree replaces (engine_views is set there).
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

# Each delay counts from the mean clock arrival at the engine's registers.
# The top's share is given: its launch or capture register, logic and the
# wire to the engine's edge. The derivation is in the specification's
# section on the engine's pins.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# registered inputs, west edge
set registered_inputs [get_ports {cyc[*] fwd_samples[*] fwd_ibits[*] fwd_tag[*] llr_shift[*]}]
set_input_delay  {*}$clk_edge -max 620 $registered_inputs
set_input_delay  {*}$clk_edge -min 0   $registered_inputs

# Stall, core reset and input valid reach clock-gate enables and
# synchronous resets through the engine without a register at the pin.
# The top's core reset fans out over the whole block, and its input valid
# comes from the sequencer in the top's south-east corner, so the top
# keeps the larger share of both.
set enable_inputs [get_ports {run rst}]
set_input_delay  {*}$clk_edge -max 470 $enable_inputs
set_input_delay  {*}$clk_edge -min 0   $enable_inputs
set_input_delay  {*}$clk_edge -max 540 [get_ports fwd_valid]
set_input_delay  {*}$clk_edge -min 0   [get_ports fwd_valid]

# level table, west edge, two cycles (see below)
set_input_delay  {*}$clk_edge -max 900 [get_ports {levels[*]}]
set_input_delay  {*}$clk_edge -min 0   [get_ports {levels[*]}]

# LLR outputs, east edge
set llr_outputs [get_ports {llr_valid llr_window llr_step[*] llr_value[*] llr_tag[*]}]
set_output_delay {*}$clk_edge -max 500 $llr_outputs
set_output_delay {*}$clk_edge -min 0   $llr_outputs

# Scan ports carry nothing in functional mode. They keep a quarter of the
# period, since the top's chain registers stand across its channels.
set scan_budget [expr {0.25 * $clk_period}]
set_input_delay  {*}$clk_edge -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$clk_edge -min 0            [get_ports {scan_in[*]}]
set_output_delay {*}$clk_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_edge -min 0            [get_ports {scan_out[*]}]

# scan enable
set_input_delay  {*}$clk_edge -max 0 [get_ports scan_en]
set_input_delay  {*}$clk_edge -min 0 [get_ports scan_en]

# The tester switches scan enable with the clocks stopped, and both sign-off
# modes hold it constant, so its own tree gets no hold buffers.
set_false_path -hold -from [get_ports scan_en]

# ============================================================================
# Level table
# ============================================================================

# flops whose names match, clock gates left out
proc registers_named {pattern} {
  set found {}
  foreach register [all_registers -cells -edge_triggered] {
    if {[string match $pattern [get_full_name $register]]
        && ![string match ICG* [get_property $register ref_name]]} {
      lappend found $register
    }
  }
  return $found
}

set metric_lanes [concat [registers_named *u_forward_bm*] [registers_named *u_backward_bm*]]

# The table takes writes only while detection is disabled and no engine is
# busy, and the sequencer starts no engine until three cycles after a write
# (table_quiet). A new level therefore has two cycles to reach the
# branch-metric lanes, and hold stays on the launch edge. The assertion
# assert_level_table_static in gonzalesa_det proves it in every bench run.
set_multicycle_path -setup 2 -from [get_ports {levels[*]}] -to $metric_lanes
set_multicycle_path -hold  1 -from [get_ports {levels[*]}] -to $metric_lanes
