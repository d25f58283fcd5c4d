# ----------------------------------------------------------------------------
# recovery.tcl
# Power recovery of the low-power engine before global routing
# ----------------------------------------------------------------------------

# The flow sources this file at the start of the global route stage, on the
# database of the clock tree step. Inside that step, after its own repair,
# the recovery took every change back for a loss of 0.01 ps; in a session of
# its own it keeps them.

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set corners [lmap scene [sta::scenes] {$scene name}]
foreach corner $corners {
  puts [format "Recovery before: %-4s setup %7.1f ps, hold %7.1f ps" $corner \
          [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_power -scene [lindex $corners 0]

# ============================================================================
# Cells held
# ============================================================================

# The recovery also upsizes cells on paths under its margin, and takes the
# whole step back if that costs slack. Cells on those paths, and the clock
# network, are held instead, so that only slack above the floor is spent.
set held {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set worst  1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst < $::env(RECOVERY_SLACK_FLOOR) || [string match ICG* $master] \
        || [string match clkbuf* [get_full_name $cell]]} {
    lappend held $cell
  }
}
puts "Recovery: [llength $held] cells held, on paths under $::env(RECOVERY_SLACK_FLOOR) ps or in the clock network"

# ============================================================================
# Recovery
# ============================================================================

set_dont_touch $held
repair_timing -recover_power 100 -setup_margin $::env(RECOVERY_SLACK_FLOOR) -verbose
unset_dont_touch $held
detailed_placement

# Downsizing slows paths, so hold mostly gains; what it lost is mended here.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

foreach corner $corners {
  puts [format "Recovery after: %-4s setup %7.1f ps, hold %7.1f ps" $corner \
          [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_power -scene [lindex $corners 0]
