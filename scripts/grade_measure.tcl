# ----------------------------------------------------------------------------
# grade_measure.tcl
# Failing endpoints of a routed layout by unit
# ----------------------------------------------------------------------------

set corner $::env(MEASURE_CORNER)
set report [open $::env(MEASURE_REPORT) w]

proc say {line} {
  puts $::report $line
}

# ============================================================================
# Design
# ============================================================================

set_thread_count $::env(MEASURE_THREADS)

# A routed netlist with its parasitics, or a placed database with wires
# estimated from placement
foreach library $::env(MEASURE_LIBS) {
  read_liberty $library
}
if {[info exists ::env(MEASURE_DB)]} {
  read_db $::env(MEASURE_DB)
} else {
  read_verilog $::env(MEASURE_NETLIST)
  link_design gonzalesa_det
  read_spef $::env(MEASURE_SPEF)
}

# Port budgets count from the clock tree's mean arrival once it is built.
set ::clock_tree_built [expr {![info exists ::env(MEASURE_DB)]}]
foreach sdc $::env(MEASURE_SDC) {
  read_sdc $sdc
}
if {[info exists ::env(MEASURE_DB)]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
}
set period [get_property [get_clocks clk] period]

# ============================================================================
# Units
# ============================================================================

# An endpoint's unit: the top-level instance without its index, and for
# the engines and stores the instance below it.
proc unit_of {pin_name} {
  set parts [split [regsub -all {\\} $pin_name {}] .]
  if {[llength $parts] < 2} {
    return port
  }
  set top [regsub -all {\[[0-9]+\]} [lindex $parts 0] {[*]}]
  set next [regsub -all {\[[0-9]+\]} [lindex $parts 1] {[*]}]
  if {$top eq {g_engine[*]} && [llength $parts] > 3} {
    return "$top.$next.[regsub -all {\[[0-9]+\]} [lindex $parts 2] {[*]}]"
  }
  if {[llength $parts] > 2} {
    return "$top.$next"
  }
  return $top
}

# ============================================================================
# Setup or hold
# ============================================================================

set kind $::env(MEASURE_KIND)
set paths [find_timing_paths -path_delay $kind -group_path_count 200000 -endpoint_path_count 1 \
             -slack_max 0.0 -sort_by_slack]

say "# corner $corner, check $kind, clk period $period ps, constraints $::env(MEASURE_SDC)"
say "worst slack  [format %.1f [worst_slack -$kind]] ps"
if {$kind eq "max"} {
  say "total negative slack  [format %.1f [total_negative_slack -max]] ps"
} else {
  say "total negative slack  [format %.1f [total_negative_slack -min]] ps"
}
say "endpoints below zero  [llength $paths]"
say ""

# count, worst slack and largest depth by start unit and end unit
array set count {}
array set worst {}
array set depth {}
foreach path $paths {
  set start [unit_of [get_full_name [get_property $path startpoint]]]
  set end   [unit_of [get_full_name [get_property $path endpoint]]]
  set key   "$start -> $end"
  set slack [get_property $path slack]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[lsearch -exact $cells $cell] < 0} {
        lappend cells $cell
      }
    }
  }
  set levels [expr {max(0, [llength $cells] - 2)}]
  incr count($key)
  if {![info exists depth($key)] || $levels > $depth($key)} {
    set depth($key) $levels
  }
  if {![info exists worst($key)] || $slack < $worst($key)} {
    set worst($key) $slack
  }
}

say [format "%-58s %8s %10s %7s" "start unit -> end unit" endpoints "worst ps" depth]
foreach key [lsort -command {apply {{a b} {
    expr {$::worst($a) < $::worst($b) ? -1 : ($::worst($a) > $::worst($b) ? 1 : 0)}}}} [array names count]] {
  say [format "%-58s %8d %10.1f %7d" $key $count($key) $worst($key) $depth($key)]
}
say ""
close $report

# ============================================================================
# Worst paths
# ============================================================================

set paths_report $::env(MEASURE_PATHS)
report_checks -path_delay $kind -path_group clk -group_path_count 12 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout cap slew} -digits 1 > $paths_report
