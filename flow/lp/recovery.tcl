# ----------------------------------------------------------------------------
# recovery.tcl
# Power recovery and pin buffers of the low-power engine, routed
# ----------------------------------------------------------------------------

# The Makefile runs this file in the flow's environment after the ECO stage
# and writes 8_recovery.* beside the flow's results.
#
# Placement and global-route estimates misjudge the paths that recovery
# slows: spent down to the floor before global routing, the engine ended
# 3 ps above zero at sign-off. Here the routed layout's extracted wires
# judge every cell, which sign-off reads within a few picoseconds.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_eco.odb 6_final.sdc

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
set corners [lmap scene [sta::scenes] {$scene name}]
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_eco.spef
}

set block [ord::get_db_block]

proc report_slacks {label} {
  foreach corner $::corners {
    puts [format "Recovery %s: %-4s setup %7.1f ps, hold %7.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

report_slacks before
set hold_before [worst_slack -min -corner [lindex $corners end]]
report_power -scene [lindex $corners 0]

# ============================================================================
# Cells held
# ============================================================================

# The recovery also upsizes cells on paths under its margin, and takes the
# whole step back if the worst slack or the total under the margin ends
# worse than it began. With the margin at the worst slack or at the floor
# (raised by the error of this extraction against sign-off's), it spent
# slack below the margin and took everything back. With the margin a band
# above the worst slack, and the cells on paths under it held, its last
# step lifts the few ends that dip under the margin, and the worst slack
# stays as it was.
set slow  [lindex $corners 0]
set floor [expr {max($::env(RECOVERY_SLACK_FLOOR) + $::env(RECOVERY_EXTRACTION_GUARD), \
                     [worst_slack -max -corner $slow] + $::env(RECOVERY_BAND))}]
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
  if {$worst < $floor || [string match ICG* $master] || [string match clkbuf* [get_full_name $cell]]} {
    lappend held $cell
  }
}
puts [format "Recovery: margin %.1f ps, %d cells held, on paths under it or in the clock network" $floor [llength $held]]

# ============================================================================
# Recovery
# ============================================================================

# Cells by name with master, and signal nets by name with pins
proc layout_state {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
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

remove_fillers
lassign [layout_state] cells_before nets_before
global_route -start_incremental

# ----------------------------------------------------------------------------
# Downsizing
# ----------------------------------------------------------------------------

set_dont_touch $held
repair_timing -recover_power 100 -setup_margin $floor -skip_buffering -verbose
unset_dont_touch $held

# ----------------------------------------------------------------------------
# Pin buffers
# ----------------------------------------------------------------------------

# Timing repair can draw the first cell of an input far into the engine,
# and the wire then loads the top's driver: fwd_tag[6] took 13.7 fF, and
# the top's share of fwd_tag at engine 2 was already within 4 ps of its
# budget in 2.0. Each input whose loads lie beyond the reach gets a buffer
# at its pin. This comes after the downsizing, which judges paths on the
# extracted wires, and adds less delay to an input path than the band.
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set reach [expr {$::env(ENGINE_PIN_BUFFER_REACH) * $dbu}]
foreach bterm [$block getBTerms] {
  set net  [$bterm getNet]
  set name port_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk" || $net eq "NULL" || [$block findInst $name] ne "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set x   [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y   [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set far 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) > $reach} {
      set far 1
    }
  }
  if {$far} {
    insert_buffer -buffer_cell $::env(ENGINE_PIN_BUFFER) -net [$net getName] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name
    puts "Recovery: [$bterm getName] reached its loads over [format %.1f [expr {$reach / double($dbu)}]] um, now through $name"
  }
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Downsizing slows paths, so hold mostly gains. Only ends that lost hold,
# and fell under the flow's margin, are mended, to no more than the fast
# corner's worst before.
set hold_after [worst_slack -min -corner [lindex $corners end]]
if {$hold_after < min($hold_before, $::env(HOLD_SLACK_MARGIN))} {
  repair_timing -hold -hold_margin [expr {min($::env(HOLD_SLACK_MARGIN), $hold_before)}] -hold_missed_only -verbose
}

# Only the resized and new cells move while they are legalized.
set changed {}
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net of a resized or new cell, and every net whose pins changed as
# buffers were taken out, loses its wires and is routed again.
lassign [layout_state] cells_after nets_after
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] 1
    }
  }
}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set nets $name 1
  }
}
foreach name [dict keys $nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set removed [llength [lmap name [dict keys $cells_before] {
  if {[dict exists $cells_after $name]} continue
  set name
}]]
puts "Recovery: [llength $changed] cells resized or added, $removed removed, [dict size $nets] nets routed again"

global_route -end_incremental

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/8_recovery_drc.rpt -verbose 1 {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ============================================================================
# Outputs
# ============================================================================

# As after the ECO stage: the database keeps the M7 reservation, the DEF
# is written without routing obstructions, and extraction comes last.
write_db $::env(RESULTS_DIR)/8_recovery.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/8_recovery.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/8_recovery.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/8_recovery.spef
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/8_recovery.spef
}
report_slacks after
report_power -scene [lindex $corners 0]
puts "Recovery after: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout violations"
