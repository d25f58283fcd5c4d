# ----------------------------------------------------------------------------
# lane_measure.tcl
# Timing, size and power of one synthesized lane
# ----------------------------------------------------------------------------

set report  [open $::env(LANE_REPORT) w]
set summary [open $::env(LANE_SUMMARY) w]

proc say {line} {
  puts $::report $line
}

# one figure of the comparison table
proc note {key value} {
  puts $::summary "$key\t$value"
}

set_thread_count $::env(LANE_THREADS)

# ============================================================================
# Libraries and netlist
# ============================================================================

# SS for timing and TT for power, both in one session
define_corners ss tt
foreach library $::env(LANE_LIBS_SS) {
  read_liberty -corner ss $library
}
foreach library $::env(LANE_LIBS_TT) {
  read_liberty -corner tt $library
}
foreach lef $::env(LANE_LEFS) {
  read_lef $lef
}

read_verilog $::env(LANE_NETLIST)
link_design gd_bm_lane
read_sdc $::env(LANE_SDC)
set_dont_use $::env(LANE_DONT_USE)

# ============================================================================
# Registers by stage
# ============================================================================

proc registers_matching {pattern} {
  set found {}
  foreach register [all_registers -cells -edge_triggered] {
    if {[regexp $pattern [get_full_name $register]]} {
      lappend found $register
    }
  }
  return $found
}

set stage_patterns {
  1     {^distance_(upper|own|lower)_q\[}
  2     {^square_(upper|own|lower)_q\[}
  3     {^bm\[}
  valid {^(distance_valid_q|square_valid_q|bm_valid)\$}
}

# Every register must fall in exactly one group.
set register_total [llength [all_registers -cells -edge_triggered]]
set counted 0
dict for {stage pattern} $stage_patterns {
  set registers($stage) [registers_matching $pattern]
  if {![llength $registers($stage)]} {
    error "no registers of stage $stage"
  }
  incr counted [llength $registers($stage)]
}
if {$counted != $register_total} {
  error "$register_total registers, $counted of them in a stage"
}
set gates [get_cells -filter "ref_name =~ ICG*" *]

proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    lappend pins [get_pins -of_objects $cell -filter "direction == input && name == D"]
  }
  return $pins
}

say "# registers by stage"
foreach {stage label} {1 "stage 1 distances" 2 "stage 2 squares" 3 "stage 3 metrics" valid "valid pipeline"} {
  say [format "%-20s %5d" $label [llength $registers($stage)]]
  note "flops, $label" [llength $registers($stage)]
}
say [format "%-20s %5d" "clock gates" [llength $gates]]
say ""

# ============================================================================
# Measurements
# ============================================================================

# worst setup path at SS into the pins, from the starts where given
proc worst_path {pins {starts {}}} {
  set options [list -path_delay max -scenes ss -to $pins -group_path_count 1 -endpoint_path_count 1]
  if {[llength $starts]} {
    lappend options -from $starts
  }
  set paths [find_timing_paths {*}$options]
  if {![llength $paths]} {
    error "no timed path to [llength $pins] pins"
  }
  return [lindex $paths 0]
}

proc slack_line {label key pins {starts {}}} {
  set path  [worst_path $pins $starts]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  say [format "%-28s %9.1f   %s -> %s" $label $slack $start $end]
  if {$key ne ""} {
    note $key [format %.1f $slack]
  }
}

proc measure {title case} {
  global registers gates

  say "# SS, $title"
  say [format "%-28s %9s   %s" "endpoints" "slack ps" "worst path"]
  set stage_one [data_pins $registers(1)]
  slack_line "stage 1 from samples, ibits" "slack ps, stage 1, $case" $stage_one [get_ports {samples[*] ibits[*]}]
  slack_line "stage 1 from levels"  "slack ps, stage 1 from levels, $case" $stage_one [get_ports {levels[*]}]
  slack_line "stage 2"              "slack ps, stage 2, $case" [data_pins $registers(2)]
  slack_line "stage 3"              "slack ps, stage 3, $case" [data_pins $registers(3)]
  slack_line "valid pipeline"       "" [data_pins $registers(valid)]
  slack_line "clock-gate enables"   "" [get_pins -of_objects $gates -filter "name == ENA"]
  slack_line "outputs"              "" [all_outputs]
  say ""

  set cells [get_cells *]
  set area 0.0
  foreach cell $cells {
    set area [expr {$area + [get_property [get_lib_cells -of_objects $cell] area]}]
  }
  say [format "cells  %d" [llength $cells]]
  say [format "area   %.1f um2" $area]
  say ""
  note "cells, $case" [llength $cells]
  note "area um2, $case" [format %.1f $area]
}

# worst path of each stage, in full
proc worst_reports {stem} {
  global registers
  foreach stage {1 2 3} {
    report_checks -path_delay max -scenes ss -to [data_pins $registers($stage)] -group_path_count 1 \
      -fields {fanout cap slew} -digits 1 > ${stem}_stage$stage.txt
  }
}

proc power_lines {title case} {
  say "# TT power in mW, $title"
  say [format "  %-14s %10s %10s %10s %10s" group internal switching leakage total]
  with_output_to_variable text {report_power -corner tt -digits 3}
  set found 0
  foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
           -> group internal switching leakage total]} {
      say [format "  %-14s %10.3f %10.3f %10.4f %10.3f" $group [expr {$internal * 1e3}] \
             [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
      note "power mW, [string tolower $group], $case" [format %.3f [expr {$total * 1e3}]]
      incr found
    }
  }
  if {$found != 4} {
    error "power report without its four groups"
  }
  say ""
}

# ============================================================================
# Netlist as synthesized
# ============================================================================

# No placement, so no wires: each net carries its pins alone, and the clock
# is ideal.
set stem [file rootname $::env(LANE_REPORT)]
measure "netlist as synthesized, no wires, ideal clock" synthesized
worst_reports ${stem}_synthesized

power_lines "default activity (every input 0.1 transitions a cycle, propagated)" "default activity"

# static table and controls, a new sample on every cycle
set_power_activity -input -activity 0.5
set_power_activity -input_ports [get_ports {levels[*]}] -activity 0
set_power_activity -input_ports [get_ports {rst scan_en}] -activity 0 -duty 0
set_power_activity -input_ports [get_ports {run valid}] -activity 0 -duty 1
power_lines "levels and controls static, run and valid high, samples and ibits 0.5 a cycle" "samples 0.5"

# ============================================================================
# Nets buffered for slew and load
# ============================================================================

# Synthesis leaves the buffering of wide nets to layout. Each sample and
# interfering bit fans out to 16 to 100 cells, so stage 1 is also timed with
# those nets buffered, still without placement. The ports get a buffer
# first, because repair gives port nets buffers for fanout alone, while in
# the engine the bits leave registers.
buffer_ports -inputs
repair_design -pre_placement

measure "after buffering for slew and load, no wires, ideal clock" buffered
worst_reports ${stem}_buffered

close $summary
close $report
