# ----------------------------------------------------------------------------
# risk_metrics.tcl
# Routing use and wide-net figures of the layout
# ----------------------------------------------------------------------------

set report [open $::env(RISK_REPORT) w]
set failed 0

proc say {line} {
  puts $::report $line
}

proc fail_unless {ok line} {
  if {!$ok} {
    say "FAIL  $line"
    set ::failed 1
  }
}

# min, median and max of a list of numbers
proc spread {values {digits 0}} {
  if {![llength $values]} {
    return "-"
  }
  set sorted [lsort -real $values]
  set format "%.${digits}f/%.${digits}f/%.${digits}f"
  format $format [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]
}

# flops whose names match, clock gates left out
proc registers_matching {patterns} {
  set found {}
  foreach register [all_registers -cells -edge_triggered] {
    if {[get_property $register is_clock_gate]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [get_full_name $register]]} {
        lappend found $register
        break
      }
    }
  }
  return $found
}

# Loads of a driver's buffer tree, as {pin depth}, with depth counted in
# buffers and inverters, and the number of those cells
proc buffer_tree {driver {depth 0}} {
  set leaves  {}
  set buffers 0
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      incr buffers
      lassign [buffer_tree [get_pins -of_objects $cell -filter "direction == output"] [expr {$depth + 1}]] below more
      lappend leaves {*}$below
      incr buffers $more
    } else {
      lappend leaves [list $load $depth]
    }
  }
  list $leaves $buffers
}

# Fan-out figures of the output bits of one set of registers into another
#   label, drivers, targets (register lists)
proc fanout_figures {label drivers targets} {
  set inside [dict create]
  foreach target $targets {
    dict set inside [get_full_name $target] 1
  }
  set loads   {}
  set depths  {}
  set reached {}
  set buffers 0
  foreach pin [get_pins -of_objects $drivers -filter "direction == output"] {
    lassign [buffer_tree $pin] leaves more
    incr buffers $more
    lappend loads  [llength $leaves]
    lappend depths [tcl::mathfunc::max 0 {*}[lmap leaf $leaves {lindex $leaf 1}]]
    set count 0
    foreach end [get_fanout -from $pin -endpoints_only] {
      if {[dict exists $inside [file dirname [get_full_name $end]]]} {
        incr count
      }
    }
    lappend reached $count
  }
  set ends  [find_timing_paths -from $drivers -to $targets -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  set slack [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "-"}]
  say [format "  %-34s %7d %12s %10s %8d %14s %9s" $label [llength $loads] [spread $loads] \
         [spread $depths] $buffers [spread $reached] $slack]
}

set engine_pattern {^g_engine\\?\[([0-9]+)\\?\]\.}
set layers         {M5 M6}
if {[info exists ::env(RISK_PATTERNS)]} {
  source $::env(RISK_PATTERNS)
}

set_thread_count $::env(RISK_THREADS)

if {$::env(RISK_PART) eq "routing"} {

  # ==========================================================================
  # Routing: regions from the placement
  # ==========================================================================

  read_db $::env(RISK_ROUTED_DB)
  set block   [ord::get_db_block]
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set core    [$block getCoreArea]
  set middle  [expr {([$core yMin] + [$core yMax]) / 2}]

  # Macro rows, split at the core's middle, and the cells of each engine
  # and of the recursions of all engines, where branch metrics meet state
  # units
  set rows    [dict create north {} south {}]
  set columns [dict create]
  foreach inst [$block getInsts] {
    set box  [$inst getBBox]
    set name [$inst getName]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[[$inst getMaster] isBlock]} {
      dict lappend rows [expr {[$box yMin] > $middle ? "north" : "south"}] $box
    } elseif {[regexp $engine_pattern $name -> engine]} {
      dict lappend columns "engine $engine" $x
      foreach direction {forward backward} {
        if {[string match *u_${direction}_bm* $name] || [string match *u_${direction}_acs* $name]} {
          dict lappend columns "$direction recursions" $x
        }
      }
    }
  }
  fail_unless [expr {[llength [dict get $rows north]] && [llength [dict get $rows south]]}] \
    "routing: macros in both rows"
  fail_unless [dict size $columns] "routing: engine cells found"

  # region name {x0 y0 x1 y1} in database units
  set regions [list core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
  set edges [dict create]
  dict for {row boxes} $rows {
    if {[llength $boxes]} {
      set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
      set top    [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
      dict set edges $row [list $bottom $top]
      lappend regions "$row macro row" [list [$core xMin] $bottom [$core xMax] $top]
    }
  }
  if {[dict size $edges] == 2} {
    set channel [list [lindex [dict get $edges south] 1] [lindex [dict get $edges north] 0]]
    lappend regions "between the rows" [list [$core xMin] [lindex $channel 0] [$core xMax] [lindex $channel 1]]
  }

  # Each column spans the middle 90% of its registers.
  set names [dict keys $columns]
  foreach column [concat [lsort [lsearch -all -inline $names engine*]] [lsort -decreasing [lsearch -all -inline $names *recursions]]] {
    set centers [lsort -real [dict get $columns $column]]
    set count   [llength $centers]
    set left    [lindex $centers [expr {$count / 20}]]
    set right   [lindex $centers [expr {$count - 1 - $count / 20}]]
    lappend regions "$column column" [list $left [$core yMin] $right [$core yMax]]
    if {[info exists channel]} {
      lappend regions "$column between rows" [list $left [lindex $channel 0] $right [lindex $channel 1]]
    }
  }

  # The engines need not keep to columns of their own, so their overlap is
  # given beside the regions.
  set spans {}
  foreach {name box} $regions {
    if {[string match "engine * column" $name]} {
      lappend spans [lindex $box 0] [lindex $box 2]
    }
  }
  for {set i 2} {$i < [llength $spans]} {incr i 2} {
    set overlap [expr {min([lindex $spans $i-1], [lindex $spans $i+1]) - max([lindex $spans $i-2], [lindex $spans $i])}]
    say [format "The columns of engines %d and %d overlap by %.1f um." [expr {$i / 2 - 1}] [expr {$i / 2}] [expr {max(0, $overlap) / $microns}]]
  }

  # ==========================================================================
  # Routing: use of the global-route cells
  # ==========================================================================

  set grid    [$block getGCellGrid]
  set tech    [[ord::get_db] getTech]
  set grid_x  [$grid getGridX]
  set grid_y  [$grid getGridY]
  lappend grid_x [$core xMax]
  lappend grid_y [$core yMax]
  fail_unless [expr {[llength $grid_x] > 2 && [llength $grid_y] > 2}] "routing: global-route grid found"

  say ""
  say "Global-route use of $layers by region, from [file tail $::env(RISK_ROUTED_DB)]"
  say "(corners in um; capacity and use in tracks, summed over the global-route"
  say " cells whose center lies in the region; cells at 90 % or more of their"
  say " capacity, and over it)"
  say ""
  say [format "  %-34s %6s %6s %6s %6s  %-5s %8s %8s %6s %7s %8s" region x0 y0 x1 y1 layer capacity use "use %" ">=90 %" overflow]
  foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    set extent [lmap value $box {expr {$value / $microns}}]
    foreach layer_name $layers {
      set layer [$tech findLayer $layer_name]
      set capacity 0
      set use      0
      set crowded  0
      set over     0
      for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
        set x [expr {([lindex $grid_x $i] + [lindex $grid_x $i+1]) / 2}]
        if {$x < $x0 || $x >= $x1} {
          continue
        }
        for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
          set y [expr {([lindex $grid_y $j] + [lindex $grid_y $j+1]) / 2}]
          if {$y < $y0 || $y >= $y1} {
            continue
          }
          set cell_capacity [$grid getCapacity $layer $i $j]
          set cell_use      [$grid getUsage $layer $i $j]
          set capacity [expr {$capacity + $cell_capacity}]
          set use      [expr {$use + $cell_use}]
          if {$cell_use > $cell_capacity} {
            incr over
          } elseif {$cell_capacity > 0 && $cell_use >= 0.9 * $cell_capacity} {
            incr crowded
          }
        }
      }
      fail_unless [expr {$capacity > 0}] "routing: $layer_name capacity in $name"
      set percent [expr {$capacity > 0 ? 100.0 * $use / $capacity : 0}]
      say [format "  %-34s %6.1f %6.1f %6.1f %6.1f  %-5s %8.0f %8.0f %6.1f %7d %8d" $name {*}$extent $layer_name $capacity $use $percent $crowded $over]
    }
  }

} else {

  # ==========================================================================
  # Nets: design and constraints at the slow corner
  # ==========================================================================

  foreach library $::env(RISK_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(RISK_NETLIST)
  link_design gonzalesa_det
  read_spef $::env(RISK_SPEF)
  set ::clock_tree_built 1
  foreach sdc $::env(RISK_SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]

  # ==========================================================================
  # Nets: branch metrics and level table
  # ==========================================================================

  say "Fan-out of the branch metrics and the level table at SS, setup"
  say "(per output min/median/max: loads after buffering, buffer depth and"
  say " target registers reached. Slack of the worst path into the targets in"
  say " ps, the level table's with its multicycle.)"
  say ""
  say [format "  %-34s %7s %12s %10s %8s %14s %9s" "drivers into targets" outputs loads depth buffers reached slack]

  set engines {}
  foreach register [all_registers -cells] {
    if {[regexp $engine_pattern [get_full_name $register] -> engine] && $engine ni $engines} {
      lappend engines $engine
    }
  }
  fail_unless [llength $engines] "nets: engine registers found"

  set lanes {}
  foreach engine [lsort -integer $engines] {
    foreach direction {forward backward} {
      set lane  [registers_matching [list "g_engine?$engine?.u_engine.u_${direction}_bm*"]]
      set units [registers_matching [list "g_engine?$engine?.u_engine.u_${direction}_acs*"]]
      lappend lanes {*}$lane

      # the lane's last stage: registers with a path into the state units
      set in_lane [dict create]
      foreach register $lane {
        dict set in_lane [get_full_name $register] $register
      }
      set metrics [dict create]
      if {[llength $units]} {
        foreach start [get_fanin -to [get_pins -of_objects $units -filter "direction == input"] -startpoints_only] {
          set owner [file dirname [get_full_name $start]]
          if {[dict exists $in_lane $owner]} {
            dict set metrics $owner [dict get $in_lane $owner]
          }
        }
      }
      fail_unless [dict size $metrics] "nets: branch metrics of engine $engine $direction found"
      if {[dict size $metrics]} {
        fanout_figures "engine $engine $direction metrics" [dict values $metrics] $units
      }
    }
  }

  set level_table [registers_matching {*u_regs*g_level*}]
  fail_unless [llength $level_table] "nets: level table found"
  if {[llength $level_table] && [llength $lanes]} {
    fanout_figures "level table into every lane" $level_table $lanes
  }

  # ==========================================================================
  # Nets: stall tree
  # ==========================================================================

  set stall [registers_matching {u_output.stall*}]
  fail_unless [expr {[llength $stall] == 1}] "nets: one stall flop"
  if {[llength $stall] == 1} {
    set output [get_pins -of_objects $stall -filter "direction == output"]
    lassign [buffer_tree $output] leaves buffers
    set arrivals [lmap leaf $leaves {get_property [lindex $leaf 0] arrival_max}]
    set depths   [lmap leaf $leaves {lindex $leaf 1}]

    # stall paths into the clock-gate enables
    set enables {}
    foreach gate [get_cells -filter "is_clock_gate == 1" *] {
      lappend enables {*}[get_pins -of_objects $gate -filter "direction == input && name == ENA"]
    }
    set ends [find_timing_paths -from $stall -to $enables -group_path_count 100000 -endpoint_path_count 1]
    set latest ""
    set times  {}
    foreach end $ends {
      lappend times [get_property $end arrival]
      if {$latest eq "" || [get_property $end arrival] > [get_property $latest arrival]} {
        set latest $end
      }
    }
    fail_unless [llength $ends] "nets: stall paths into clock-gate enables"

    say ""
    say "Stall tree at SS, from [get_full_name $output]"
    say ""
    say [format "  %-44s %s" "loads after buffering" [llength $leaves]]
    say [format "  %-44s %s" "buffers and inverters in the tree" $buffers]
    say [format "  %-44s %s" "tree depth, min/median/max" [spread $depths]]
    say [format "  %-44s %s" "arrival at the loads, min/median/max (ps)" [spread $arrivals 1]]
    if {[llength $arrivals]} {
      set early [tcl::mathfunc::min {*}$arrivals]
      set late  [tcl::mathfunc::max {*}$arrivals]
      say [format "  %-44s %.1f" "arrival spread at the loads (ps)" [expr {$late - $early}]]
    }
    say [format "  %-44s %d" "clock-gate enables reached" [llength $ends]]
    say [format "  %-44s %s" "arrival at the enables, min/median/max (ps)" [spread $times 1]]
    if {$latest ne ""} {
      set cells  0
      set stages 0
      foreach point [get_property $latest points] {
        set pin [get_property $point pin]
        set cell [get_cells -of_objects $pin]
        if {[get_property $pin direction] ne "output" || [get_full_name $cell] eq [get_full_name $stall]} {
          continue
        }
        incr cells
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          incr stages
        }
      }
      say [format "  %-44s %s" "latest enable" [get_full_name [get_property $latest endpoint]]]
      say [format "  %-44s %d cells, %d of them buffers or inverters" "  path from the stall flop" $cells $stages]
      say [format "  %-44s %.1f" "  its setup slack (ps)" [get_property $latest slack]]
    }
  }
}

close $report
exit $failed
