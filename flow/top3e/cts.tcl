# ----------------------------------------------------------------------------
# cts.tcl
# Clock tree set-up, SRAM gates and engine clock taps
# ----------------------------------------------------------------------------

# The flow sources this file before the clock tree is built and again after
# it, once the tree exists.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc clock_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  utl::error FLW 931 "Clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver."
}

if {![info exists ::clock_gates_placed]} {

  # ==========================================================================
  # Before the tree
  # ==========================================================================

  # Clock wires are estimated on the layers that carry the tree.
  set_wire_rc -clock -layers $::env(CTS_CLOCK_LAYERS)

  # SRAM gates, sized and placed in front of their clock pins, as in
  # release 1.0: the tree then balances each macro with the registers.
  set gate_master [[ord::get_db] findMaster $::env(CTS_SRAM_GATE)]
  set gate_width  [$gate_master getWidth]
  set gate_height [$gate_master getHeight]
  set keepout     [expr {round(3.0 * $dbu)}]
  foreach macro [instances_of fakeram_256x64] {
    set pin  [$macro findITerm clk]
    set gate [clock_driver $pin]
    if {![regexp {^ICG} [[$gate getMaster] getName]]} {
      utl::error FLW 932 "Macro [$macro getName] is clocked by [$gate getName], not by a clock gate."
    }
    replace_cell [get_cells [$gate getName]] $::env(CTS_SRAM_GATE)

    set outline [$macro getBBox]
    set shape   [$pin getBBox]
    set pin_x   [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set pin_y   [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {$pin_x < ([$outline xMin] + [$outline xMax]) / 2} {
      set x [expr {[$outline xMin] - $keepout - $gate_width}]
    } else {
      set x [expr {[$outline xMax] + $keepout}]
    }
    set y [expr {$pin_y - $gate_height / 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }

  # The tree builder would put the engines' clock pins on one macro tree
  # with its own balance. They are taken off the clock net here and joined
  # to taps of the finished tree below.
  set ::engine_clock_net {}
  foreach engine [instances_of gd_engine] {
    set pin [$engine findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      utl::error FLW 933 "Engine [$engine getName] has no clock net."
    }
    dict set ::engine_clock_net [$engine getName] [$net getName]
    $pin disconnect
  }

  detailed_placement
  set ::clock_gates_placed 1
  return
}

# ============================================================================
# After the tree
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::corners [lmap scene [sta::scenes] {$scene name}]

# Midway between early and late clock arrival at a pin, in ps
proc clock_midpoint {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# ============================================================================
# Engine insertion delay
# ============================================================================

# The engine's mean register arrival from its clk pin, in ps, comes from
# its arrival views (clock, reference pin, early and late arrival).
set ::insertion {}
foreach corner {slow fast} view {SS FF} {
  set file $::env(ENGINE_VIEWS)/gd_engine_$view.arrival
  if {![file readable $file]} {
    utl::error FLW 934 "The engine's arrival view $file is missing."
  }
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "clk" && [llength $line] == 4} {
      dict set ::insertion $corner [expr {([lindex $line 2] + [lindex $line 3]) / 2.0}]
    }
  }
  close $channel
  if {![dict exists $::insertion $corner]} {
    utl::error FLW 935 "$file gives no arrival for clk."
  }
  puts [format "Clock: engine insertion at %s %.1f ps from %s" $corner [dict get $::insertion $corner] $file]
}

# ============================================================================
# Engine clock feeds
# ============================================================================

# Each engine's registers must see the top's mean register arrival, so its
# clk pin is due that much earlier than the top's registers. The tree's
# first levels run east along the channel, and its nets reach the engines'
# pins too late. Each pin therefore gets a chain of buffers of its own from
# an early net of the tree, along the south edge and north along the
# engines' west edge, its last buffer, the tap, in front of the pin. Chains
# from the first few nets, with up to three stages more than the distance
# needs and each of a few tap sizes, are tried, and the one nearest the
# target at both corners is kept.

# Chain of buffers from a point to another along the path first in x and
# then in y, the last one a tap. The first stands at the source's driver,
# so that the tree's net takes no more than its input, and the others
# follow in equal steps. Returns its instances and nets.
proc feed_chain {name source from to stages master tap} {
  set block [ord::get_db_block]
  lassign $from x1 y1
  lassign $to x2 y2
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set cells {}
  set nets {}
  set net $source
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * ($stage - 1) / double($stages - 1)}]
    if {$along <= abs($x2 - $x1)} {
      set x [expr {$x1 + ($x2 > $x1 ? 1 : -1) * $along}]
      set y $y1
    } else {
      set x $x2
      set y [expr {$y1 + ($y2 > $y1 ? 1 : -1) * ($along - abs($x2 - $x1))}]
    }
    set cell [expr {$stage == $stages ? $tap : $master}]
    set inst [odb::dbInst_create $block $cell "${name}_$stage"]
    $inst setLocation [expr {round($x - [$cell getWidth] / 2.0)}] [expr {round($y - [$cell getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_net_$stage"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend cells $inst
    lappend nets $net
  }
  return [list $cells $nets]
}

proc remove_chain {chain} {
  lassign $chain cells nets
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# Builds each engine's feed anew for the top's present mean arrival. Feeds
# that share a source net load it, so each is tuned again with the others
# in place in the further rounds.
proc engine_feeds {rounds} {
  set block [ord::get_db_block]

  # feeds of an earlier pass
  foreach engine [instances_of gd_engine] {
    remove_feed $engine
  }
  estimate_parasitics -placement

  # The ungated part of the tree below the root buffer: every net reached
  # from the clock port's net through buffers alone, with the place of its
  # driver and that driver's arrival. The earliest few are the sources.
  # The port's own net is none: its driver is the weak cell of the
  # constraints, and a feed on it put the whole tree 40 ps later.
  set queue {}
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend queue [$iterm getInst]
    }
  }
  set sources {}
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    set net [[$driver findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set arrival [clock_midpoint [get_pins [$driver getName]/Y] [lindex $::corners 0]]
    set box [$driver getBBox]
    lappend sources [list $arrival $net [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend queue $inst
      }
    }
  }
  if {![llength $sources]} {
    utl::error FLW 936 "The clk tree has no buffer below its port."
  }
  set sources [lrange [lsort -real -index 0 $sources] 0 2]
  puts "Clock: feed sources [lmap source $sources {format {%s %.1f} [[lindex $source 1] getName] [lindex $source 0]}] ps"

  set ::engine_feeds {}
  for {set round 0} {$round < $rounds} {incr round} {
    foreach engine [instances_of gd_engine] {
      tune_feed $engine $sources
    }
  }
  estimate_parasitics -placement
}

proc remove_feed {engine} {
  set block [ord::get_db_block]
  set index [regsub -all {[^0-9]} [$engine getName] {}]
  [$engine findITerm clk] disconnect
  foreach inst [$block getInsts] {
    if {[string match engine_clock_feed_${index}_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match engine_clock_feed_${index}_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
}

# Each chain is timed where its buffers are put, and the best six again
# once detailed placement has moved them onto free sites. The targets come
# from the top's mean arrival with the other feeds in place, which load
# the tree's nets too.
proc tune_feed {engine sources} {
  set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
  set master  [[ord::get_db] findMaster $::env(ENGINE_FEED_BUFFER)]
  set taps    [lmap name $::env(ENGINE_TAP_BUFFERS) {[ord::get_db] findMaster $name}]
  set segment [expr {$::env(ENGINE_FEED_SEGMENT) * $dbu}]

  remove_feed $engine
  estimate_parasitics -placement
  set name  [$engine getName]
  set index [regsub -all {[^0-9]} $name {}]
  set pin   [$engine findITerm clk]
  set shape [$pin getBBox]
  set targets {}
  foreach corner $::corners {
    dict set targets $corner [expr {[mean_clock_arrival clk $corner] - [dict get $::insertion $corner]}]
  }

  # tap just outside the keep-out in front of the pin
  set to [list [expr {[$shape xMin] - round(4.0 * $dbu)}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]

  set trials {}
  foreach source $sources {
    lassign $source - net from
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set least  [expr {int(ceil($length / $segment)) + 1}]
    for {set stages $least} {$stages <= $least + 3} {incr stages} {
      foreach tap $taps {
        lappend trials [list [feed_miss $pin $targets $net $from $to $stages $master $tap 0] $net $from $stages $tap]
      }
    }
  }
  set best {}
  foreach trial [lrange [lsort -real -index 0 $trials] 0 5] {
    lassign $trial - net from stages tap
    set miss [feed_miss $pin $targets $net $from $to $stages $master $tap 1]
    if {![llength $best] || $miss < [lindex $best 0]} {
      set best [list $miss $net $from $stages $tap]
    }
  }
  lassign $best miss net from stages tap
  puts [format "Clock: %s feed from %s, %d stages, tap %s, %.1f ps off target (%s ps) at worst" $name [$net getName] \
          $stages [$tap getName] $miss [join [lmap corner $::corners {format %.1f [dict get $targets $corner]}] /]]
  set chain [feed_chain engine_clock_feed_$index $net $from $to $stages $master $tap]
  $pin connect [lindex $chain 1 end]
  detailed_placement

  # The feed's wires take the tree's rule of width and spacing, as the nets
  # of the tree around them do.
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    foreach wire [lindex $chain 1] {
      $wire setNonDefaultRule $rule
    }
  }
  dict set ::engine_feeds $name [list [$net getName] $stages [$tap getName]]
}

# Largest miss of an engine's clk pin arrival against its targets with one
# trial chain, placed as built or legalized
proc feed_miss {pin targets net from to stages master tap legalize} {
  set name  [[$pin getInst] getName]
  set index [regsub -all {[^0-9]} $name {}]
  set chain [feed_chain engine_clock_feed_${index}_trial $net $from $to $stages $master $tap]
  $pin connect [lindex $chain 1 end]
  if {$legalize} {
    detailed_placement
  }
  estimate_parasitics -placement
  set miss 0.0
  foreach corner $::corners {
    set arrival [clock_midpoint [get_pins $name/clk] $corner]
    set miss [expr {max($miss, abs($arrival - [dict get $targets $corner]))}]
  }
  $pin disconnect
  remove_chain $chain
  return $miss
}

# Arrival at each engine's clk pin against its target, and the skew that
# its registers then see against the top's mean register arrival
proc report_feeds {} {
  foreach corner $::corners {
    set mean [mean_clock_arrival clk $corner]
    set insertion [dict get $::insertion $corner]
    puts [format "Clock: %s mean register arrival %.1f ps, engine insertion %.1f ps" $corner $mean $insertion]
    dict for {name feed} $::engine_feeds {
      lassign $feed net stages tap
      set arrival [clock_midpoint [get_pins $name/clk] $corner]
      puts [format "Clock: %-24s fed from %s by %d buffers (tap %s), %s clk pin %6.1f ps, target %6.1f, skew to the top's mean %+6.1f ps" \
              $name $net $stages $tap $corner $arrival [expr {$mean - $insertion}] [expr {$arrival + $insertion - $mean}]]
    }
  }
}

# The feeds are built before repair, so that it sees the crossing paths
# clocked, and again after it, because its sizing and hold buffers move the
# top's mean arrival and crowd the rows where the feeds stand.
engine_feeds 1
report_feeds

foreach macro [instances_of fakeram_256x64] {
  set arrival [clock_midpoint [get_pins [$macro getName]/clk] [lindex $::corners 0]]
  puts [format "Clock: %-48s %6.1f ps after the mean register" [$macro getName] \
          [expr {$arrival - [mean_clock_arrival clk [lindex $::corners 0]]}]]
}

report_clock_skew
report_clock_latency -clock clk

repair_timing_helper
detailed_placement

engine_feeds 2
estimate_parasitics -placement
report_feeds
check_placement -verbose
