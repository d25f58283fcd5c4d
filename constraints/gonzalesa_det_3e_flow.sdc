# ----------------------------------------------------------------------------
# gonzalesa_det_3e_flow.sdc
# Three-engine top, place and route, in ps and fF
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

set clk_period  900.9
set pclk_period 10000.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# clock-tree slew, held at every corner
set_max_transition 60 -clock_path [get_clocks {clk pclk}]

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

# Test mode only bypasses the reset synchronizers, and is static in both
# sign-off modes.
set_case_analysis 0 [get_ports test_mode]

# Scan enable stays free in this file, unlike in the sign-off modes, so that
# the flow repairs hold on the scan shift paths at the functional clock. Its
# budget is set with the other ports below.

# ============================================================================
# Drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Each delay counts from the mean clock arrival at the registers once the
# tree is built, and from the clock edge before.
source /opt/signoff/sdc.tcl
set clk_edge  [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# sample stream, west edge
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay  {*}$clk_edge -max 360 $sample_inputs
set_input_delay  {*}$clk_edge -min 0   $sample_inputs
set_output_delay {*}$clk_edge -max 360 [get_ports smp_ready]
set_output_delay {*}$clk_edge -min 0   [get_ports smp_ready]

# LLR stream, east edge
set llr_outputs [get_ports {llr_valid llr_data[*]}]
set_input_delay  {*}$clk_edge -max 450 [get_ports llr_ready]
set_input_delay  {*}$clk_edge -min 0   [get_ports llr_ready]
set_output_delay {*}$clk_edge -max 450 $llr_outputs
set_output_delay {*}$clk_edge -min 0   $llr_outputs

# APB, south edge
set apb_inputs  [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay  {*}$pclk_edge -max 4500 $apb_inputs
set_input_delay  {*}$pclk_edge -min 0    $apb_inputs
set_output_delay {*}$pclk_edge -max 4500 $apb_outputs
set_output_delay {*}$pclk_edge -min 0    $apb_outputs

# scan chains, south edge: chains 0 to 14 on clk, chain 15 on pclk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_budget [expr {0.1 * $clk_period}]
set_input_delay  {*}$clk_edge -max $core_scan_budget [get_ports $core_scan_in]
set_input_delay  {*}$clk_edge -min 0                 [get_ports $core_scan_in]
set_output_delay {*}$clk_edge -max $core_scan_budget [get_ports $core_scan_out]
set_output_delay {*}$clk_edge -min 0                 [get_ports $core_scan_out]

set apb_scan_budget [expr {0.1 * $pclk_period}]
set_input_delay  {*}$pclk_edge -max $apb_scan_budget [get_ports {scan_in[15]}]
set_input_delay  {*}$pclk_edge -min 0                [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_edge -max $apb_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_edge -min 0                [get_ports {scan_out[15]}]

# scan enable, south edge
set_input_delay  {*}$clk_edge -max 0 [get_ports scan_en]
set_input_delay  {*}$clk_edge -min 0 [get_ports scan_en]

# The tester switches scan enable with the clocks stopped, and both sign-off
# modes hold it constant, so its own tree gets no hold buffers.
set_false_path -hold -from [get_ports scan_en]

# ============================================================================
# Resets
# ============================================================================

# rst_n and presetn are asynchronous and reach only the first flop of their
# domain's reset synchronizer. Their wire is bounded to one core period, and
# hold is not checked.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ============================================================================
# Crossings between clk and pclk
# ============================================================================

# The clocks are asynchronous. Every path between them ends in a two-flop
# synchronizer or in data that the request and acknowledge handshake holds
# still, so its delay is bounded to one core period and hold is not checked.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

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

set level_table [registers_named *u_regs*g_level*]

# The engines are hardened, so the table ends at their levels pins, which
# the engine's own constraints carry on to its branch-metric lanes. A flat
# session, which links the engines from their netlists and reads none of
# their constraints, sets ::flat_timing and times the table into the lanes
# once across the boundary.
if {[info exists ::flat_timing] && $::flat_timing} {
  set engine_levels [concat [registers_named g_engine*u_forward_bm*] [registers_named g_engine*u_backward_bm*]]
} else {
  set engine_levels [get_pins {g_engine*/levels[*]}]
}

# The table takes writes only while detection is disabled and no engine is
# busy, and the sequencer starts no engine until three cycles after a write
# (table_quiet). A new level therefore has two cycles to reach the
# branch-metric lanes, and hold stays on the launch edge. The assertion
# assert_level_table_static in gonzalesa_det proves it in every bench run.
set_multicycle_path -setup 2 -from $level_table -to $engine_levels
set_multicycle_path -hold  1 -from $level_table -to $engine_levels
