# ----------------------------------------------------------------------------
# acceptance_paths.tcl
# Stall and branch-metric path report
# ----------------------------------------------------------------------------

set corner $::env(ACCEPTANCE_CORNER)
set report [open $::env(ACCEPTANCE_REPORT) w]
set failed 0

proc say {line} {
  puts $::report $line
}

proc verdict {ok line} {
  if {$ok} {
    say "PASS  $::corner  $line"
  } else {
    say "FAIL  $::corner  $line"
    set ::failed 1
  }
}

# ============================================================================
# Design
# ============================================================================

set_thread_count $::env(ACCEPTANCE_THREADS)

foreach library $::env(ACCEPTANCE_LIBS) {
  read_liberty $library
}
foreach netlist $::env(ACCEPTANCE_NETLIST) {
  read_verilog $netlist
}
link_design gonzalesa_det
read_spef $::env(ACCEPTANCE_SPEF)

# A hardened block is linked from its own netlist, and each of its
# instances reads the block's parasitics. Names are then looked up through
# the hierarchy, and ::flat_timing has the top's constraints state the level
# table's multicycle into the block's lanes.
set scope {}
if {[info exists ::env(ACCEPTANCE_BLOCK)]} {
  foreach cell [get_cells -filter "ref_name == $::env(ACCEPTANCE_BLOCK)" *] {
    read_spef -path [get_full_name $cell] $::env(ACCEPTANCE_BLOCK_SPEF)
  }
  set scope -hierarchical
  set ::flat_timing 1
}

# ============================================================================
# Constraints
# ============================================================================

# The exception commands only record their calls while the constraints are
# read. Every group is timed once without the exceptions and once after the
# recorded calls are replayed, and a difference outside the level table
# means that an exception covers a stall or branch-metric path.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set exceptions {}
foreach command $exception_commands {
  rename $command held_$command
  proc $command {args} "lappend ::exceptions \[linsert \$args 0 held_$command\]"
}

set ::clock_tree_built 1
foreach sdc $::env(ACCEPTANCE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]

# The constraints must give the period of the design description, so that a
# grade is never timed at another grade's clock.
set expected [expr {1000.0 * $::env(ACCEPTANCE_PERIOD_NS)}]
verdict [expr {abs($period - $expected) < 0.05}] \
  "period: clk [format %.1f $period] ps in [join $::env(ACCEPTANCE_SDC) {, }], [format %.1f $expected] ps in the design description"

# ============================================================================
# Groups
# ============================================================================

set stall_pattern  u_output.stall*
set port_pattern   llr_ready
set lane_patterns  {*u_forward_bm* *u_backward_bm*}
set acs_patterns   {*u_forward_acs* *u_backward_acs*}
set level_patterns {*u_regs*g_level*}
set sram_pins      {ce_in we_in addr_in*}
if {[info exists ::env(ACCEPTANCE_PATTERNS)]} {
  source $::env(ACCEPTANCE_PATTERNS)
}

# flops whose names match, clock gates left out
proc registers_matching {patterns} {
  set found {}
  foreach register [all_registers -cells -edge_triggered] {
    set name [get_full_name $register]
    if {[get_property $register is_clock_gate]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $register
        break
      }
    }
  }
  return $found
}

set stall_flop  [registers_matching [list $stall_pattern]]
set stall_port  [get_ports -quiet $port_pattern]
set lanes       [registers_matching $lane_patterns]
set acs         [registers_matching $acs_patterns]
set level_table [registers_matching $level_patterns]
set macros      [get_cells -quiet {*}$scope -filter "ref_name == fakeram_256x64" *]
set gates       [get_cells -quiet {*}$scope -filter "is_clock_gate == 1" *]

say "Objects found by name"
foreach {label objects} [list "stall flop" $stall_flop "stall port" $stall_port \
                           "lane registers" $lanes "state unit registers" $acs \
                           "level table registers" $level_table "SRAM macros" $macros \
                           "clock gates" $gates] {
  say [format "  %-24s %6d" $label [llength $objects]]
}
verdict [expr {[llength $stall_flop] == 1}] "objects: one stall flop ([lmap flop $stall_flop {get_full_name $flop}])"
foreach {label objects} [list "stall port" $stall_port "lane registers" $lanes \
                           "state unit registers" $acs "level table registers" $level_table \
                           "SRAM macros" $macros "clock gates" $gates] {
  verdict [expr {[llength $objects] > 0}] "objects: $label found"
}

# Lane inputs other than the lanes and the level table, and lane loads
# outside the lanes
set lane_starts {}
set lane_loads  {}
if {[llength $lanes]} {
  set skipped [dict create]
  foreach pin [get_pins -of_objects [concat $lanes $level_table]] {
    dict set skipped [get_full_name $pin] 1
  }
  foreach start [get_fanin -to [get_pins -of_objects $lanes -filter "direction == input"] -startpoints_only] {
    if {![dict exists $skipped [get_full_name $start]]} {
      lappend lane_starts $start
    }
  }
  foreach load [get_fanout -from [get_pins -of_objects $lanes -filter "direction == output"] -endpoints_only] {
    if {![dict exists $skipped [get_full_name $load]]} {
      lappend lane_loads $load
    }
  }
}

set sram_control {}
foreach macro $macros {
  foreach pin $sram_pins {
    lappend sram_control {*}[get_pins -quiet "[get_full_name $macro]/$pin"]
  }
}

# name {from to}, where "all" leaves a side open
set groups [list \
  stall.port   [list $stall_port  all] \
  stall.flop   [list $stall_flop  all] \
  stall.sram   [list all          $sram_control] \
  lanes.into   [list $lane_starts $lanes] \
  lanes.within [list $lanes       $lanes] \
  lanes.out    [list $lanes       $lane_loads] \
  level_table  [list $level_table $lanes]]

# Each stage of the lanes as a group of its own, where ACCEPTANCE_LANE_STAGES
# is set: into the distance registers, distances to quarter squares, and
# quarter squares to the branch metrics
if {[info exists ::env(ACCEPTANCE_LANE_STAGES)]} {
  set distances [registers_matching {*_bm.distance_upper_q* *_bm.distance_own_q* *_bm.distance_lower_q*}]
  set squares   [registers_matching {*_bm.square_upper_q* *_bm.square_own_q* *_bm.square_lower_q*}]
  set metrics   [registers_matching [list {*_bm.bm\[*}]]

  say ""
  say "Lane stage registers"
  foreach {label objects} [list "distance registers" $distances "quarter square registers" $squares \
                             "branch metric registers" $metrics] {
    say [format "  %-24s %6d" $label [llength $objects]]
    verdict [expr {[llength $objects] > 0}] "objects: $label found"
  }
  lappend groups \
    lanes.distance [list $lane_starts $distances] \
    lanes.square   [list $distances   $squares] \
    lanes.metric   [list $squares     $metrics]
}

# ============================================================================
# Timing
# ============================================================================

# Arrival and pin of each point of a path. In a session that links both
# levels the path points were seen to go unreadable after some searches,
# so the path is then printed again and its points read from the text.
proc path_points {end side} {
  set points {}
  if {![catch {
    foreach point [get_property $end points] {
      lappend points [list [get_property $point arrival] [get_full_name [get_property $point pin]]]
    }
  }]} {
    return $points
  }

  set start [get_property $end startpoint]
  set from  [expr {[get_property $start is_port] ? $start : [get_cells -of_objects $start]}]
  with_output_to_variable text {
    report_checks -path_delay $side -from $from -to [get_property $end endpoint] -digits 3 -no_line_splits
  }
  set points {}
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      break
    }
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> arrival pin]} {
      lappend points [list $arrival $pin]
    }
  }

  # The launching register's clock pin heads the printed path.
  set first [lsearch -exact -index 1 $points [get_full_name $start]]
  lrange $points [expr {max($first, 0)}] end
}

# The three largest steps of a path, in path order
proc key_points {end side} {
  set points [path_points $end $side]
  set steps {}
  set before 0.0
  foreach point $points {
    lassign $point arrival pin
    lappend steps [list [expr {$arrival - $before}] $pin]
    set before $arrival
  }
  set largest [lrange [lsort -real -decreasing -index 0 [lrange $steps 1 end]] 0 2]
  set line "[llength $points] points, largest steps:"
  foreach step [lrange $steps 1 end] {
    if {$step in $largest} {
      append line [format " %s (+%.1f)" [lindex $step 1] [lindex $step 0]]
    }
  }
  return $line
}

# Worst slack at every endpoint of a group, and the worst path in words.
# Path ends go stale once the constraints change, so nothing else is kept.
# Scan inputs are left out, because they carry the chains and not the
# function.
proc endpoint_paths {side source target} {
  set slacks [dict create]
  set worst ""
  set path {}
  if {![llength $source] || ![llength $target]} {
    return [list $slacks $path]
  }
  set options [list -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  if {$source ne "all"} {
    lappend options -from $source
  }
  if {$target ne "all"} {
    lappend options -to $target
  }
  foreach end [find_timing_paths {*}$options] {
    set pin [get_property $end endpoint]
    if {[get_property $pin name] eq "SI"} {
      continue
    }
    set name  [get_full_name $pin]
    set slack [get_property $end slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst ne ""} {
    set path [list \
      [format "slack %.1f  required %.1f  arrival %.1f" [get_property $worst slack] \
         [get_property $worst required] [get_property $worst arrival]] \
      "from [get_full_name [get_property $worst startpoint]]" \
      "to   [get_full_name [get_property $worst endpoint]]" \
      [key_points $worst $side]]
  }
  list $slacks $path
}

proc worst_slack {slacks} {
  if {![dict size $slacks]} {
    return ""
  }
  tcl::mathfunc::min {*}[dict values $slacks]
}

proc shown {slack} {
  expr {$slack eq "" ? "-" : [format %.1f $slack]}
}

proc side_name {side} {
  expr {$side eq "max" ? "setup" : "hold"}
}

# Every group, without exceptions and then with them
proc time_groups {pass} {
  foreach {name sides} $::groups {
    lassign $sides source target
    foreach side {max min} {
      dict set ::timing $pass $name $side [endpoint_paths $side $source $target]
    }
  }
}

set timing [dict create]
time_groups bare
foreach call $exceptions {
  {*}$call
}
time_groups constrained

# ============================================================================
# Report
# ============================================================================

say ""
say "Timing exceptions of the constraints"
foreach call $exceptions {
  set line [string range [lindex $call 0] 5 end]
  foreach word [lrange $call 1 end] {
    if {![regexp {_p_([A-Za-z]+)$} [lindex $word 0] -> kind]} {
      append line " $word"
    } elseif {[llength $word] <= 2} {
      append line " \{[lmap object $word {get_name $object}]\}"
    } else {
      append line " <[llength $word] [string tolower $kind]s>"
    }
  }
  say "  $line"
}

say ""
say "Groups by side, worst slack in ps without and with the exceptions"
say "(scan inputs left out; changed counts the endpoints whose slack the"
say " exceptions change)"
say [format "  %-14s %-5s %9s %9s %12s %12s" group side endpoints changed without with]
foreach {name sides} $groups {
  foreach side {max min} {
    set bare        [lindex [dict get $timing bare $name $side] 0]
    set constrained [lindex [dict get $timing constrained $name $side] 0]
    set changed {}
    dict for {pin slack} $bare {
      if {![dict exists $constrained $pin] || abs($slack - [dict get $constrained $pin]) > 0.05} {
        lappend changed $pin
      }
    }
    foreach pin [dict keys $constrained] {
      if {![dict exists $bare $pin]} {
        lappend changed $pin
      }
    }
    dict set timing changed $name $side $changed
    say [format "  %-14s %-5s %9d %9d %12s %12s" $name [side_name $side] [dict size $constrained] \
           [llength $changed] [shown [worst_slack $bare]] [shown [worst_slack $constrained]]]
  }
}

say ""
say "Worst paths with the exceptions"
foreach {name sides} $groups {
  foreach side {max min} {
    set path [lindex [dict get $timing constrained $name $side] 1]
    if {[llength $path]} {
      say [format "  %-20s %s" "$name [side_name $side]" [lindex $path 0]]
      foreach line [lrange $path 1 end] {
        say "      $line"
      }
    }
  }
}

# Stall endpoints by kind
set macro_gates [dict create]
foreach macro $macros {
  set clock_net [get_nets -of_objects [get_pins -of_objects $macro -filter "name == clk"]]
  foreach cell [get_fanin -to $clock_net -only_cells] {
    if {[get_property $cell is_clock_gate]} {
      dict set macro_gates [get_full_name $cell] 1
    }
  }
}
set kinds [dict create]
dict for {pin slack} [lindex [dict get $timing constrained stall.flop max] 0] {
  if {[llength [get_ports -quiet $pin]]} {
    dict set kinds "other endpoints" $pin $slack
    continue
  }
  set cell [get_cells -of_objects [get_pins $pin]]
  set name [get_full_name $cell]
  if {[string match u_sequencer.* $name]} {
    dict set kinds "sequencer" $pin $slack
  }
  if {[get_property $cell is_clock_gate]} {
    dict set kinds "clock-gate enables" $pin $slack
    if {[dict exists $macro_gates $name]} {
      dict set kinds "  of which macro gates" $pin $slack
    }
  } elseif {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    dict set kinds "SRAM pins" $pin $slack
  } elseif {![string match u_sequencer.* $name]} {
    dict set kinds "other endpoints" $pin $slack
  }
}

say ""
say "Stall flop endpoints by kind, setup"
say [format "  %-24s %9s %9s %9s" kind reached "of" slack]
foreach {kind total} [list "clock-gate enables" [llength $gates] "  of which macro gates" [dict size $macro_gates] \
                        "SRAM pins" [llength $sram_control] "sequencer" "" "other endpoints" ""] {
  set slacks [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : {}}]
  say [format "  %-24s %9d %9s %9s" $kind [dict size $slacks] $total [shown [worst_slack $slacks]]]
}
set missed [dict create]
foreach gate $gates {
  set enable "[get_full_name $gate]/ENA"
  if {![dict exists $kinds "clock-gate enables" $enable]} {
    dict incr missed [lindex [split [get_full_name $gate] .] 0]
  }
}
say "  Clock gates that the stall does not reach, by unit: [expr {[dict size $missed] ? $missed : "none"}]"
say "  SRAM pins are driven by request flops behind clock gates that the stall"
say "  holds, so no stall path ends on them. Group stall.sram times those pins."

# Lane loads by unit
set state_units [dict create]
foreach register $acs {
  dict set state_units [get_full_name $register] 1
}
set loads [dict create]
dict for {pin slack} [lindex [dict get $timing constrained lanes.out max] 0] {
  regsub -all {\[[0-9]+\]} [join [lrange [split [string map {/ .} [file dirname $pin]] .] 0 2] .] {} unit
  if {[dict exists $state_units [file dirname $pin]]} {
    set unit "state units"
  } elseif {[llength [get_ports -quiet $pin]]} {
    set unit "ports"
  }
  dict set loads $unit $pin $slack
}

say ""
say "Lane output endpoints by unit, setup"
say [format "  %-34s %9s %9s" unit endpoints slack]
dict for {unit slacks} $loads {
  say [format "  %-34s %9d %9s" $unit [dict size $slacks] [shown [worst_slack $slacks]]]
}

# ============================================================================
# Verdicts
# ============================================================================

say ""
foreach {name sides} $groups {
  foreach side {max min} {
    set label  "$name [side_name $side]"
    set slacks [lindex [dict get $timing constrained $name $side] 0]
    verdict [expr {[dict size $slacks] > 0}] "$label: [dict size $slacks] endpoints"
    if {[dict size $slacks]} {
      set slack [worst_slack $slacks]
      verdict [expr {$slack >= 0}] "$label: worst slack [format %.1f $slack] ps"
    }
    if {$name ne "level_table"} {
      set changed [dict get $timing changed $name $side]
      set first   [expr {[llength $changed] ? ", first [lindex $changed 0]" : ""}]
      verdict [expr {![llength $changed]}] "$label: exceptions change [llength $changed] endpoints$first"
    }
  }
}

# The level table carries the one multicycle path, so its setup slack must
# gain exactly one period from its exception.
set bare        [worst_slack [lindex [dict get $timing bare level_table max] 0]]
set constrained [worst_slack [lindex [dict get $timing constrained level_table max] 0]]
if {$bare ne "" && $constrained ne ""} {
  set cycles [expr {1 + round(($constrained - $bare) / $period)}]
  verdict [expr {$cycles == 2}] "level_table setup: multicycle of $cycles periods, single-cycle slack [format %.1f $bare] ps"
}

verdict [dict exists $loads "state units"] "lanes.out: reaches the state units"
verdict [dict exists $kinds "clock-gate enables"] "stall.flop: reaches clock-gate enables"
verdict [dict exists $kinds "sequencer"] "stall.flop: reaches the sequencer"
set held [expr {[dict exists $kinds "  of which macro gates"] ? [dict size [dict get $kinds "  of which macro gates"]] : 0}]
verdict [expr {$held == [dict size $macro_gates] && $held == [llength $macros]}] \
  "stall.flop: reaches the clock gates of $held of [llength $macros] macros"

close $report
exit $failed
