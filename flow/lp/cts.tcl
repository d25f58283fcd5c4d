# ----------------------------------------------------------------------------
# cts.tcl
# Leaf clock buffers sized for their load, then repair
# ----------------------------------------------------------------------------

# The flow sources this file after the clock tree is built, in place of
# the second pass of flow/cts.tcl, which it sources at its end.
#
# The tree builder sizes a leaf buffer for the worst cluster it may drive.
# Each leaf steps down through the buffer sizes while the slew at its
# clock pins stays within CTS_LEAF_SLEW at the slow corner, which keeps
# the 60 ps limit at the typical one.

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Leaf buffers
# ============================================================================

proc load_slew {inst} {
  set output [get_pins -of_objects $inst -filter "direction==output"]
  set worst  0.0
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  return $worst
}

set sizes {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L
           BUFx2_ASAP7_75t_L}
set steps 0
set leaves 0
foreach inst [get_cells clkbuf*] {
  set output [get_pins -of_objects $inst -filter "direction==output"]
  set leaf 1
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
    if {[string match BUF* [get_property [get_cells -of_objects $load] ref_name]]} {
      set leaf 0
    }
  }
  set index [lsearch $sizes [get_property $inst ref_name]]
  if {!$leaf || $index < 0} {
    continue
  }
  incr leaves
  while {$index + 1 < [llength $sizes]} {
    replace_cell $inst [lindex $sizes [expr {$index + 1}]]
    if {[load_slew $inst] > $::env(CTS_LEAF_SLEW)} {
      replace_cell $inst [lindex $sizes $index]
      break
    }
    incr index
    incr steps
  }
}
puts "Clock: $leaves leaf buffers, $steps steps down in size"
detailed_placement

source [file join [file dirname [info script]] .. cts.tcl]
