# ----------------------------------------------------------------------------
# gonzalesa_det_3e_shift.sdc
# Three-engine top, scan shift mode, in ps and fF
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# Both clocks shift at 100 MHz.
set clk_period  10000.0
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

# Shift holds scan enable high, which also opens every clock gate, and test
# mode high, which takes each domain's reset straight from its pin.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# The resets stay released while the chains shift.
set_case_analysis 1 [get_ports {rst_n presetn}]

# ============================================================================
# Drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# The tester drives and strobes every port with the APB's budget of 4.5 ns.
source /opt/signoff/sdc.tcl
set clk_edge  [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]
set budget    4500

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# core clock
set core_inputs  [get_ports [concat {smp_valid smp_data[*] llr_ready} $core_scan_in]]
set core_outputs [get_ports [concat {smp_ready llr_valid llr_data[*]} $core_scan_out]]
set_input_delay  {*}$clk_edge -max $budget $core_inputs
set_input_delay  {*}$clk_edge -min 0       $core_inputs
set_output_delay {*}$clk_edge -max $budget $core_outputs
set_output_delay {*}$clk_edge -min 0       $core_outputs

# APB clock
set apb_inputs  [get_ports {psel penable pwrite paddr[*] pwdata[*] scan_in[15]}]
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[15]}]
set_input_delay  {*}$pclk_edge -max $budget $apb_inputs
set_input_delay  {*}$pclk_edge -min 0       $apb_inputs
set_output_delay {*}$pclk_edge -max $budget $apb_outputs
set_output_delay {*}$pclk_edge -min 0       $apb_outputs

# ============================================================================
# Crossings between clk and pclk
# ============================================================================

# The clocks are asynchronous. Every path between them ends in a two-flop
# synchronizer or in data that the request and acknowledge handshake holds
# still, so its delay is bounded to one functional core period and hold is
# not checked.
set_max_delay -ignore_clock_latency 900.9 -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 900.9 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
