# ----------------------------------------------------------------------------
# cts.tcl
# Power recovery of the low-power engine after the tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. cts.tcl]

# ============================================================================
# Power recovery
# ============================================================================

set corners [lmap scene [sta::scenes] {$scene name}]
foreach corner $corners {
  puts [format "Recovery before: %-4s setup %7.1f ps, hold %7.1f ps" $corner \
          [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_power -scene [lindex $corners 0]

repair_timing -recover_power 100 -setup_margin $::env(RECOVERY_SLACK_FLOOR) -verbose
detailed_placement

# Downsizing slows paths, so hold mostly gains; what it lost is mended here.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

foreach corner $corners {
  puts [format "Recovery after: %-4s setup %7.1f ps, hold %7.1f ps" $corner \
          [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_power -scene [lindex $corners 0]
