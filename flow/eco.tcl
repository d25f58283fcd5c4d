# ----------------------------------------------------------------------------
# eco.tcl
# Timing and limit repair on the routed database
# ----------------------------------------------------------------------------

# The Makefile runs this file in the flow's environment after the final
# stage. It writes 7_eco.* beside the flow's results.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Parasitics and violations
# ============================================================================

# The SPEF of sign-off may be given in ECO_SPEF; by default the flow's own.
# Each corner reads it for itself, so the fast corner is not timed on the
# slow one's annotation.
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  set spef $::env(ECO_SPEF)
} else {
  set spef $::env(RESULTS_DIR)/6_final.spef
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Prints slack and limit violations; returns how many kinds fail.
proc report_violations {label} {
  set failing 0
  foreach corner $::env(CORNERS) {
    set setup [worst_slack -max -corner $corner]
    set hold  [worst_slack -min -corner $corner]
    puts [format "ECO %s: %-4s setup %7.1f ps, hold %7.1f ps" $label $corner $setup $hold]
    incr failing [expr {($setup < 0) + ($hold < 0)}]
  }
  set slew        [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout      [sta::max_fanout_violation_count]
  puts "ECO $label: $slew slew, $capacitance capacitance and $fanout fanout violations"
  incr failing [expr {($slew > 0) + ($capacitance > 0) + ($fanout > 0)}]
  return $failing
}

set block [ord::get_db_block]
set failing [report_violations before]

# ============================================================================
# Repair round
# ============================================================================

# Cells by name with master and place, and signal nets by name with pins
proc layout_state {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

set added   0
set changed 0
set rerouted 0
if {$failing > 0} {
  remove_fillers
  lassign [layout_state] cells_before nets_before
  global_route -start_incremental

  repair_design_helper
  repair_timing_helper

  # Only new and resized cells move: the others are locked around the
  # legalization and placed again after it.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets whose pins changed, or whose cells were added, resized or moved,
  # lose their wires and are routed again.
  lassign [layout_state] cells_after nets_after
  set touched {}
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      incr added
    } elseif {[dict get $cells_before $name] ne $state} {
      incr changed
    } else {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set rerouted [dict size $touched]

  global_route -end_incremental

  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1 {*}$route_args

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
puts "ECO: $added cells added, $changed resized or moved, $rerouted nets routed again"

# ============================================================================
# Outputs
# ============================================================================

# The database keeps the M7 reservation. The DEF, like the flow's final one,
# is written without routing obstructions.
write_db $::env(RESULTS_DIR)/7_eco.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/7_eco.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/7_eco.v

# Extraction comes after the database and the DEF, which it would lose the
# router's patches from.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_eco.spef
}
report_violations after
