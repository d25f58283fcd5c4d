# ----------------------------------------------------------------------------
# eco.tcl
# Port buffers and engine clock feeds on the routed layout
# ----------------------------------------------------------------------------

# The Makefile runs this file in the flow's environment after the final
# stage of either level of release 2.0 (make engine-eco, make top3e-eco),
# in place of flow/eco.tcl. It writes 7_eco.* beside the flow's results.
#
# Timing repair may absorb the buffer behind an input port into logic (the
# engine's fwd_valid once met an AO21 and a NAND2 straight from its pin), so
# every such port gets a buffer again.
#
# At the top, the tree step builds each engine's clock feed on estimated
# wires. Extracted, the top's tree reaches its registers about 20 ps
# sooner at SS than estimated and the feeds do not, so the engines'
# registers came 10 to 40 ps after the top's mean. Each feed's skew is
# measured here on the routed layout's extracted wires and on estimated
# wires, and the feed is built again on estimated wires to the estimate's
# error, with up to two stages fewer than the segment gives. A feed built
# anew routes unlike the one it replaced, so its error is measured again
# and its tap sized to it.
#
# Only the new cells are placed, and only the nets they touch are routed
# again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
set ::corners [lmap scene [sta::scenes] {$scene name}]

source [file join [file dirname [info script]] .. top3e feeds.tcl]

set block   [ord::get_db_block]
set engines [instances_of gd_engine]

# ============================================================================
# Procedures
# ============================================================================

# Reads the extracted wires, one read for each corner, so that the fast
# corner is not timed on the slow one's annotation
proc read_extracted {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# Extracts the routed layout into a file and reads it
proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_extracted $spef
}

# The same from a copy of the database in a session of its own, because
# extraction drops the router's patches from the database it runs on.
proc extract_copy {name} {
  set odb    $::env(RESULTS_DIR)/$name.odb
  set spef   $::env(RESULTS_DIR)/$name.spef
  set script $::env(RESULTS_DIR)/$name.tcl
  write_db $odb
  set channel [open $script w]
  puts $channel "read_db $odb"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $channel "write_spef $spef"
  close $channel
  exec $::env(OPENROAD_EXE) -exit -no_init $script > $::env(LOG_DIR)/7_eco_$name.log 2>@1
  read_extracted $spef
}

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

# Every cell but those matching one of the patterns stays where it is while
# those are legalized: the others are locked, and placed again afterwards.
proc lock_all_but {patterns} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set free 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set free 1
      }
    }
    if {!$free} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed, or whose cells were added, removed, resized or
# moved, lose their wires and are routed again.
proc route_changes {label before} {
  set block [ord::get_db_block]
  lassign $before cells_before nets_before
  lassign [layout_state] cells_after nets_after
  set touched {}
  set added 0
  set changed 0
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
  set removed 0
  dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
      incr removed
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
  puts "ECO $label: $added cells added, $removed removed, $changed resized or moved, [dict size $touched] nets routed again"

  global_route -end_incremental

  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1 {*}$route_args
}

# A buffer on every input port whose net reaches logic other than buffers
# and inverters, in front of its pin. Returns the new buffers' names.
proc port_buffers {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set added {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set logic {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend logic [[$iterm getInst] getName]
      }
    }
    if {![llength $logic]} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -location [list $x $y] \
                  -buffer_name port_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]]
    lappend added [get_full_name $buffer]
    puts "ECO: port [$bterm getName] reached [join [lrange $logic 0 2] {, }] directly, now through [get_full_name $buffer]"
  }
  return $added
}

# {engine {corner skew}} on the wires annotated now
proc engine_skews {} {
  set skews {}
  foreach corner $::corners {
    set mean [mean_clock_arrival clk $corner]
    foreach engine [instances_of gd_engine] {
      dict set skews [$engine getName] $corner [engine_skew [$engine getName] $corner $mean]
    }
  }
  return $skews
}

# Goal of each feed on estimated wires: its skew there less its skew as
# extracted
proc feed_goals {extracted estimated} {
  set goals {}
  dict for {name skews} $extracted {
    dict for {corner skew} $skews {
      if {$skew eq "" || [dict get $estimated $name $corner] eq ""} {
        utl::error FLW 939 "No clock arrival at $name/clk at $corner."
      }
      dict set goals $name $corner [expr {[dict get $estimated $name $corner] - $skew}]
    }
  }
  return $goals
}

# Each tap takes the size whose skew on estimated wires comes nearest its
# goal. The rest of the chain stays as it is, so the estimate's error
# stays as measured.
proc retune_taps {goals} {
  foreach engine [instances_of gd_engine] {
    set name  [$engine getName]
    set index [regsub -all {[^0-9]} $name {}]
    set tap ""
    foreach iterm [[[$engine findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set tap [$iterm getInst]
      }
    }
    if {$tap eq "" || ![string match engine_clock_feed_${index}_* [$tap getName]]} {
      utl::error FLW 940 "The clk pin of $name is not driven by its feed."
    }
    set best {}
    foreach master $::env(ENGINE_TAP_BUFFERS) {
      $tap swapMaster [[ord::get_db] findMaster $master]
      detailed_placement
      estimate_parasitics -placement
      set miss 0.0
      foreach corner $::corners {
        set skew [engine_skew $name $corner [mean_clock_arrival clk $corner]]
        set miss [expr {max($miss, abs($skew - [dict get $goals $name $corner]))}]
      }
      if {![llength $best] || $miss < [lindex $best 0]} {
        set best [list $miss $master]
      }
    }
    lassign $best miss master
    $tap swapMaster [[ord::get_db] findMaster $master]
    detailed_placement
    lassign [dict get $::engine_feeds $name] source stages
    dict set ::engine_feeds $name [list $source $stages $master]
    puts [format "Clock: %s tap %s, %.1f ps off its goal at worst" $name $master $miss]
  }
  estimate_parasitics -placement
}

# ============================================================================
# Engine clock feeds as built
# ============================================================================

if {[llength $engines]} {
  read_insertion

  # source net, stages and tap of each feed
  set ::engine_feeds {}
  foreach engine $engines {
    set name  [$engine getName]
    set index [regsub -all {[^0-9]} $name {}]
    set stages 0
    set tap ""
    set source ""
    foreach inst [$block getInsts] {
      if {[regexp "^engine_clock_feed_${index}_(\[0-9\]+)\$" [$inst getName] -> stage]} {
        incr stages
        if {$stage == 1} {
          set source [[[$inst findITerm A] getNet] getName]
        }
        set tap [[$inst getMaster] getName]
      }
    }
    dict set ::engine_feeds $name [list $source $stages $tap]
  }

  read_extracted $::env(RESULTS_DIR)/6_final.spef
  report_feeds "as routed, extracted"
  set extracted [engine_skews]

  estimate_parasitics -placement
  report_feeds "as routed, estimated"
  set estimated [engine_skews]
}

# ============================================================================
# Port buffers and whole feeds
# ============================================================================

remove_fillers
set before [layout_state]
global_route -start_incremental

set buffers [port_buffers]
if {[llength $buffers]} {
  set locked [lock_all_but $buffers]
  detailed_placement
  unlock $locked
}

# From the first three nets of the tree, as the tree step tries them
if {[llength $engines]} {
  set locked [lock_all_but engine_clock_feed_*]
  engine_feeds 2 3 2 [feed_goals $extracted $estimated]
  unlock $locked
}

if {[llength $buffers] || [llength $engines]} {
  route_changes "first pass" $before
} else {
  global_route -end_incremental
  puts "ECO first pass: no change"
}

# ============================================================================
# Taps
# ============================================================================

if {[llength $engines]} {
  extract_copy 7_eco_first
  report_feeds "after the first pass, extracted"
  set extracted [engine_skews]

  set worst 0.0
  dict for {name skews} $extracted {
    dict for {corner skew} $skews {
      set worst [expr {max($worst, abs($skew))}]
    }
  }
  if {$worst > $::env(ENGINE_FEED_TOLERANCE)} {
    estimate_parasitics -placement
    set estimated [engine_skews]
    set before [layout_state]
    global_route -start_incremental
    set locked [lock_all_but engine_clock_feed_*]
    retune_taps [feed_goals $extracted $estimated]
    unlock $locked
    route_changes "second pass" $before
  } else {
    puts [format "ECO second pass: none, every skew within %.1f ps" $::env(ENGINE_FEED_TOLERANCE)]
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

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
extract $::env(RESULTS_DIR)/7_eco.spef
if {[llength $engines]} {
  report_feeds "after the ECO, extracted"
}

foreach corner $::corners {
  puts [format "ECO after: %-4s setup %7.1f ps, hold %7.1f ps" $corner \
          [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts "ECO after: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout violations"
