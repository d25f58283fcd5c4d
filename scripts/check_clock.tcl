# ----------------------------------------------------------------------------
# check_clock.tcl
# Clock insertion, port-register skew and clock-tree slew
# ----------------------------------------------------------------------------

set kit         $::env(FLOW_HOME)/platforms/asap7
set lib_folder  $kit/lib/NLDM
set lef_folder  $kit/lef

proc read_views {corner} {
  global lib_folder lef_folder
  read_lef $lef_folder/asap7_tech_1x_201209.lef
  foreach flavor {L SL} {
    read_lef $lef_folder/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $lef_folder/fakeram_256x64.lef
  foreach block [blocks] {
    read_lef $block.lef
  }
  if {$corner eq ""} {
    return
  }
  foreach flavor {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -nocomplain $lib_folder/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]
      if {[llength $found] != 1} {
        error "no single Liberty file for $group $flavor $corner"
      }
      read_liberty [lindex $found 0]
    }
  }
  read_liberty $lib_folder/fakeram_256x64.lib
  foreach block [blocks] {
    read_liberty ${block}_$corner.lib
  }
}

# Hardened blocks of the layout, each given by the common stem of its LEF
# and its Liberty files, such as build/gd_engine/views/gd_engine
proc blocks {} {
  expr {[info exists ::env(CHECK_CLOCK_BLOCKS)] ? $::env(CHECK_CLOCK_BLOCKS) : {}}
}

# ============================================================================
# Inside openroad: extraction
# ============================================================================

if {[info exists ::env(CHECK_CLOCK_EXTRACT)]} {
  read_views ""
  read_def $::env(CHECK_CLOCK_DEF)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $::env(CHECK_CLOCK_EXTRACT)
  exit
}

# ============================================================================
# Inside openroad: one mode at one corner
# ============================================================================

# Midway between the early and late arrival of the rising edge, or empty
# where the clock does not reach the pin.
proc midpoint {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {[catch {expr {abs($value) < 1e6}} finite] || !$finite} {
      return ""
    }
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

if {[info exists ::env(CHECK_CLOCK_RESULT)]} {
  read_views $::env(CHECK_CLOCK_CORNER)
  read_def $::env(CHECK_CLOCK_DEF)
  read_spef $::env(CHECK_CLOCK_SPEF)

  set ::clock_tree_built 1
  read_sdc $::env(CHECK_CLOCK_SDC)
  set_propagated_clock [all_clocks]

  # The timer passes no rising edge through a clock gate whose test enable
  # is held at 1, although shift opens every gate. Scan enable is freed here,
  # so the tree behind the gates keeps its arrivals and slews in that mode.
  unset_case_analysis [get_ports scan_en]

  # slew limits that the SDC sets on clock paths
  set written [file join [file dirname $::env(CHECK_CLOCK_RESULT)] read.sdc]
  write_sdc -no_timestamp $written
  set limits {}
  set sdc [open $written]
  foreach line [split [read $sdc] "\n"] {
    if {[regexp {^set_max_transition\s+-clock_path\s+(\S+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> value names]} {
      foreach name $names {
        dict set limits $name $value
      }
    }
  }
  close $sdc

  # registers on the ports' timing paths
  set port_registers {}
  set skipped $::env(CHECK_CLOCK_SKIP)
  foreach port [get_ports *] {
    if {[get_name $port] in $skipped} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -group_path_count 1000 -endpoint_path_count 1]
      set end endpoint
    } else {
      set paths [find_timing_paths -to $port -group_path_count 1000 -endpoint_path_count 1000]
      set end startpoint
    }
    foreach path $paths {
      set pin [get_property $path $end]
      if {![catch {get_cells -of_objects $pin} cell] && [llength $cell] == 1} {
        dict set port_registers [get_full_name $cell] 1
      }
    }
  }

  set result [dict create mode $::env(CHECK_CLOCK_MODE) corner $::env(CHECK_CLOCK_CORNER) clocks {}]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set all {}
    set at_ports {}
    set unreached {}
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro]} {
        continue
      }
      set arrival [midpoint $pin]
      if {$arrival eq ""} {
        lappend unreached [get_full_name $pin]
        continue
      }
      lappend all $arrival
      if {[dict exists $port_registers [get_full_name $cell]]} {
        lappend at_ports $arrival
      }
    }
    if {![llength $all]} {
      error "clock $name reaches no register"
    }
    set average [mean $all]
    set worst_gap 0.0
    foreach arrival $at_ports {
      set worst_gap [expr {max($worst_gap, abs($arrival - $average))}]
    }
    set spread [expr {[llength $at_ports] ? [tcl::mathfunc::max {*}$at_ports] - [tcl::mathfunc::min {*}$at_ports] : 0.0}]

    # slew at every pin of the tree
    set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : ""}]
    set tree_pins 0
    set worst_slew 0.0
    set worst_pin ""
    set over {}
    foreach pin [get_pins -hierarchical *] {
      if {![sta::is_clock $pin] || $name ni [lmap one [get_property $pin clocks] {get_name $one}]} {
        continue
      }
      incr tree_pins
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
      if {$limit ne "" && $slew > $limit} {
        lappend over [list [get_full_name $pin] $slew]
      }
    }

    dict set result clocks $name [dict create \
      registers [llength $all] insertion_mean $average \
      insertion_min [tcl::mathfunc::min {*}$all] insertion_max [tcl::mathfunc::max {*}$all] \
      port_registers [llength $at_ports] port_spread $spread port_gap $worst_gap \
      unreached [llength $unreached] unreached_examples [lrange $unreached 0 4] \
      tree_pins $tree_pins slew_worst $worst_slew slew_pin $worst_pin slew_limit $limit \
      slew_over [llength $over] slew_examples [lrange [lsort -real -decreasing -index 1 $over] 0 4]]
  }
  set out [open $::env(CHECK_CLOCK_RESULT) w]
  puts $out $result
  close $out
  exit
}

# ============================================================================
# In tclsh: run the sessions and judge
# ============================================================================

# Each mode and corner gets an openroad session of its own on this file, so
# that no corner's figures mix with another's. Without -spef the routed
# layout is extracted once with the kit's rules.
#   tclsh scripts/check_clock.tcl -def final.def -spef final.spef \
#     -mode func=constraints/gonzalesa_det_func.sdc -out build/clock
# A level with hardened blocks names each with -block, the ports that are
# no budgeted data (clocks, resets, test controls) go with -skip, and -key
# puts the level's name in front of the result keys.

set def ""
set spef ""
set out build/clock
set modes {}
set corners {SS TT FF}
set pending signoff/pending
set blocks {}
set skip {clk pclk rst_n presetn scan_en test_mode}
set prefix clock
foreach {flag value} $argv {
  switch -- $flag {
    -def     { set def $value }
    -spef    { set spef $value }
    -out     { set out $value }
    -mode    { lassign [split $value =] mode sdc; dict set modes $mode $sdc }
    -corners { set corners $value }
    -pending { set pending $value }
    -block   { lappend blocks [file normalize $value] }
    -skip    { set skip $value }
    -key     { set prefix $value }
    default  { puts stderr "unknown option $flag"; exit 2 }
  }
}

set failed 0
set passed 0
proc verdict {key ok text} {
  global rows failed passed
  if {$ok && [dict exists $rows $key]} {
    puts "FAIL  $key  passes, so its pending row must go: $text"
    incr failed
  } elseif {$ok} {
    puts "PASS  $key  $text"
    incr passed
  } elseif {[dict exists $rows $key]} {
    puts "OPEN  $key  $text (pending: [dict get $rows $key])"
    incr passed
  } else {
    puts "FAIL  $key  $text"
    incr failed
  }
}

set rows {}
if {$pending ne "none" && [file exists $pending]} {
  set file [open $pending]
  foreach line [split [read $file] "\n"] {
    set key [lindex [regexp -inline {^\S+} $line] 0]
    if {[string match $prefix/* $key]} {
      dict set rows $key [string trim [string range $line [string length $key] end]]
    }
  }
  close $file
}

if {$def eq "" || ![file exists $def] || ![dict size $modes]} {
  verdict $prefix/read 0 "give -def with a routed DEF and at least one -mode NAME=SDC"
  puts "$passed passed, $failed failed"
  exit 1
}
file mkdir $out
set script [file normalize [info script]]
set env(CHECK_CLOCK_DEF) [file normalize $def]
set env(CHECK_CLOCK_BLOCKS) $blocks
set env(CHECK_CLOCK_SKIP) $skip
foreach block $blocks {
  foreach file [concat $block.lef [lmap corner $corners {format %s_%s.lib $block $corner}]] {
    if {![file exists $file]} {
      verdict $prefix/read 0 "no view $file of a hardened block"
      puts "$passed passed, $failed failed"
      exit 1
    }
  }
}

if {$spef eq ""} {
  set spef [file normalize $out/extracted.spef]
  set env(CHECK_CLOCK_EXTRACT) $spef
  if {[catch {exec openroad -no_init -threads 1 -exit $script > $out/extract.log 2>@1}] || ![file exists $spef]} {
    verdict $prefix/extraction 0 "extraction failed, see $out/extract.log"
    puts "$passed passed, $failed failed"
    exit 1
  }
  unset env(CHECK_CLOCK_EXTRACT)
}
set env(CHECK_CLOCK_SPEF) [file normalize $spef]

puts [format "%-6s %-3s %-5s %9s %11s %11s %9s %9s %9s %8s %8s %8s" \
  mode cor clock registers insertion max_insert port_regs port_gap port_span tree_pins slew max_slew]
dict for {mode sdc} $modes {
  foreach corner $corners {
    set result_file [file normalize $out/$mode.$corner.result]
    file delete $result_file
    set env(CHECK_CLOCK_MODE) $mode
    set env(CHECK_CLOCK_CORNER) $corner
    set env(CHECK_CLOCK_SDC) [file normalize $sdc]
    set env(CHECK_CLOCK_RESULT) $result_file
    set log $out/$mode.$corner.log
    if {[catch {exec openroad -no_init -threads 1 -exit $script > $log 2>@1}] || ![file exists $result_file]} {
      verdict $prefix/$mode/$corner 0 "the session failed, see $log"
      continue
    }
    set file [open $result_file]
    set result [read $file]
    close $file
    dict for {clock figures} [dict get $result clocks] {
      dict with figures {
        puts [format "%-6s %-3s %-5s %9d %11.1f %11.1f %9d %9.1f %9.1f %8d %8.1f %8s" \
          $mode $corner $clock $registers $insertion_mean $insertion_max \
          $port_registers $port_gap $port_spread $tree_pins $slew_worst \
          [expr {$slew_limit eq "" ? "-" : $slew_limit}]]
        if {$unreached} {
          verdict $prefix/arrival/$mode/$corner/$clock 0 \
            "$unreached register clock pins have no arrival of $clock: [join $unreached_examples {, }]"
        }
        set text [format "worst %.1f ps at %s" $slew_worst $slew_pin]
        if {$slew_limit eq ""} {
          verdict $prefix/slew/$mode/$corner/$clock 1 "$text; the SDC sets no clock-path limit"
        } else {
          set examples [join [lmap one $slew_examples {format "%s %.1f" {*}$one}] ", "]
          verdict $prefix/slew/$mode/$corner/$clock [expr {$slew_over == 0}] \
            "$text, limit $slew_limit ps, $slew_over of $tree_pins pins over[expr {$slew_over ? ": $examples" : ""}]"
        }
      }
    }
  }
}
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
