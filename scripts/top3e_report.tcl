# ----------------------------------------------------------------------------
# top3e_report.tcl
# Timing, clock taps and engine crossings of one stage
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TOP3E_STAGE)
load_design $stage.odb $stage.sdc

# Clocks are propagated once the tree exists. The final layout is timed
# from its extracted parasitics, read for each corner, a routed one from
# its global routes, and others from placement.
set block [ord::get_db_block]
set step [string index $stage 0]
set ::clock_tree_built [expr {$step >= 4}]
if {$::clock_tree_built} {
  read_sdc $::env(BLOCK_SDC)
  set_propagated_clock [all_clocks]
}
set corners [lmap scene [sta::scenes] {$scene name}]
set spef $::env(RESULTS_DIR)/$stage.spef
if {$step >= 6 && [file exists $spef]} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted ($stage.spef)"
} elseif {$step >= 5} {
  estimate_parasitics -global_routing
  set parasitics "global routes"
} else {
  # clock wires on the tree's layers, as the tree step estimates them
  set_wire_rc -clock -layers $::env(CTS_CLOCK_LAYERS)
  estimate_parasitics -placement
  set parasitics "placement"
}
set out [open $::env(TOP3E_REPORT) w]

proc say {text} {
  upvar 1 out out
  puts $out $text
}

# ============================================================================
# Cells
# ============================================================================

set cells 0
set flops 0
set area  0.0
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {BLOCK} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    incr flops
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
say [format "Stage %s: %d standard cells, %d flops, %.1f um2; parasitics from %s" $stage $cells $flops $area $parasitics]

# ============================================================================
# Slack
# ============================================================================

foreach corner $corners {
  say [format "%-5s setup WNS %8.1f ps, TNS %10.1f ps; hold WNS %8.1f ps, TNS %10.1f ps" $corner \
         [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
         [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# ============================================================================
# Engine crossings
# ============================================================================

# Worst setup and hold into the engines' input pins and out of their
# output pins, at each corner
set engine_inputs  [get_pins -quiet {g_engine*/*} -filter "direction == input"]
set engine_outputs [get_pins -quiet {g_engine*/*} -filter "direction == output"]
foreach corner $corners {
  foreach {kind pins} [list into $engine_inputs "out of" $engine_outputs] {
    foreach delay {max min} {
      if {$kind eq "into"} {
        set path [lindex [find_timing_paths -to $pins -path_delay $delay -scene $corner -group_path_count 1] 0]
      } else {
        set path [lindex [find_timing_paths -from $pins -path_delay $delay -scene $corner -group_path_count 1] 0]
      }
      if {$path eq ""} {
        say [format "%-5s %-6s engines %s: no path" $corner $kind $delay]
        continue
      }
      say [format "%-5s %-6s engines %s slack %8.1f ps  %s -> %s" $corner $kind $delay [get_property $path slack] \
             [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

# ============================================================================
# Clock
# ============================================================================

# Mean register arrival of the top, each engine's clk pin arrival, and the
# skew that the engine's registers see against the top's mean, with the
# engine's own mean insertion from its arrival views
if {$::clock_tree_built} {
  proc clock_midpoint {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      return "nan"
    }
    return [expr {($early + $late) / 2}]
  }
  foreach corner $corners view {SS FF} {
    set insertion nan
    set channel [open $::env(ENGINE_VIEWS)/gd_engine_$view.arrival r]
    while {[gets $channel line] >= 0} {
      if {[lindex $line 0] eq "clk" && [llength $line] == 4} {
        set insertion [expr {([lindex $line 2] + [lindex $line 3]) / 2.0}]
      }
    }
    close $channel
    set mean [mean_clock_arrival clk $corner]
    say [format "%-5s mean register arrival %.1f ps, engine insertion %.1f ps (gd_engine_%s.arrival), engine clk pin due at %.1f ps" \
           $corner $mean $insertion $view [expr {$mean - $insertion}]]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "gd_engine"} {
        set arrival [clock_midpoint [get_pins [$inst getName]/clk] $corner]
        say [format "%-5s %-24s clk pin arrival %6.1f ps, engine registers %+6.1f ps from the top's mean" \
               $corner [$inst getName] $arrival [expr {$arrival + $insertion - $mean}]]
      }
    }
  }
}

# ============================================================================
# Routing
# ============================================================================

# Overflow of the global routes and the detailed router's violations
if {$step >= 5} {
  set log $::env(LOG_DIR)/5_1_grt.log
  if {[file exists $log]} {
    set channel [open $log r]
    set text [read $channel]
    close $channel
    if {[regexp {Final congestion report:\n(.*?\nTotal[^\n]*)\n} $text -> table]} {
      say "Global route, congestion of the first routes:"
      foreach line [split $table "\n"] {
        say "  $line"
      }
    } else {
      say "Global route: no congestion table in $log"
    }
    set passes [regexp -all -inline -line {GRT-9010\] (.*)$} $text]
    if {[llength $passes]} {
      say "Global route, after the repairs: [lindex $passes end]"
    }
  } else {
    say "Global route: $log is missing"
  }
  set drc $::env(REPORTS_DIR)/5_route_drc.rpt
  if {[file exists $drc]} {
    set channel [open $drc r]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    say "Detailed route: $count violations in 5_route_drc.rpt"
  } else {
    say "Detailed route: 5_route_drc.rpt is missing"
  }
}

# ============================================================================
# Worst path
# ============================================================================

# Each cell of the worst setup path at the slow corner with its place, to
# show where a path leaves its side of the engines
set path [lindex [find_timing_paths -path_delay max -scene [lindex $corners 0] -group_path_count 1 -sort_by_slack] 0]
if {$path ne ""} {
  say [format "Worst path, slack %.1f ps:" [get_property $path slack]]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL"} {
      set x [[$inst getBBox] xMin]
      set y [[$inst getBBox] yMin]
      say [format "  %-60s %8.1f ps  at %7.1f %7.1f" [get_full_name $pin] [get_property $point arrival] \
             [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
}
close $out
