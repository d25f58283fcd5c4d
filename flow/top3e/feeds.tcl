# ----------------------------------------------------------------------------
# feeds.tcl
# Engine clock feeds of the three-engine top: procedures
# ----------------------------------------------------------------------------

# cts.tcl builds the feeds after the clock tree on estimated wires, and
# eco.tcl builds them again on the routed layout against its extracted
# wires. Both source this file once the tree exists and the constraints
# are read.
#
# Each engine's registers must see the top's mean register arrival. An
# engine's registers are clocked its insertion delay after its clk pin, so
# the pin is due that much before the top's mean. The skew of an engine is
# its pin's arrival plus its insertion less the top's mean, and each feed
# is built to bring it to its goal: zero on the wires it is judged on, or
# the estimate's error on the layout's wires in the ECO.

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# Midway between early and late clock arrival at a pin, in ps
proc clock_midpoint {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Midway between early and late rising transition at a pin, in ps
proc rise_slew {pin corner} {
  with_output_to_variable text {report_slews -scene $corner $pin}
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 937 "No transition at [get_full_name $pin] at $corner."
  }
  return [expr {($early + $late) / 2}]
}

# ============================================================================
# Engine insertion delay
# ============================================================================

# The engine's arrival views give, for each transition at its clk pin, the
# mean arrival at its registers from the pin, in ps ("slew" lines).
proc read_insertion {} {
  set ::insertion {}
  foreach corner {slow fast} view {SS FF} {
    set file $::env(ENGINE_VIEWS)/gd_engine_$view.arrival
    if {![file readable $file]} {
      utl::error FLW 934 "The engine's arrival view $file is missing."
    }
    set table {}
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
      if {[lindex $line 0] eq "slew" && [llength $line] == 3} {
        lappend table [lrange $line 1 2]
      }
    }
    close $channel
    if {[llength $table] < 2} {
      utl::error FLW 935 "$file gives no mean arrival against the clk pin's transition."
    }
    dict set ::insertion $corner [lsort -real -index 0 $table]
    puts [format "Clock: engine insertion at %s %s ps from %s" $corner \
            [join [lmap point [dict get $::insertion $corner] {format %.1f@%g [lindex $point 1] [lindex $point 0]}] " "] $file]
  }
}

# Insertion at a corner for a transition at the pin, interpolated in the
# table and held at its ends
proc insertion_at {corner slew} {
  set table [dict get $::insertion $corner]
  lassign [lindex $table 0] low_slew low_mean
  if {$slew <= $low_slew} {
    return $low_mean
  }
  foreach point [lrange $table 1 end] {
    lassign $point high_slew high_mean
    if {$slew <= $high_slew} {
      return [expr {$low_mean + ($high_mean - $low_mean) * ($slew - $low_slew) / ($high_slew - $low_slew)}]
    }
    set low_slew $high_slew
    set low_mean $high_mean
  }
  return $low_mean
}

# Skew of an engine's registers against the top's mean at a corner, in ps
proc engine_skew {name corner mean} {
  set pin [get_pins $name/clk]
  set arrival [clock_midpoint $pin $corner]
  if {$arrival eq ""} {
    return ""
  }
  expr {$arrival + [insertion_at $corner [rise_slew $pin $corner]] - $mean}
}

# ============================================================================
# Feeds
# ============================================================================

# Each pin gets a chain of buffers of its own from an early net of the tree,
# along the south edge and north along the engines' west edge, its last
# buffer, the tap, in front of the pin. The tree's first levels run east
# along the channel, and its nets reach the engines' pins too late.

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

# The ungated part of the tree below the root buffer: every net reached
# from the clock port's net through buffers alone, with the place of its
# driver and that driver's arrival, earliest first. The port's own net is
# none: its driver is the weak cell of the constraints, and a feed on it
# put the whole tree 40 ps later.
proc feed_sources {} {
  set block [ord::get_db_block]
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
  return [lsort -real -index 0 $sources]
}

# Builds each engine's feed anew. Feeds that share a source net load it, so
# each is tuned again with the others in place in the further rounds.
#   rounds   tuning rounds over the three engines
#   count    how many of the earliest tree nets are tried as sources
#   fewer    how many stages fewer than the distance needs are tried
#   goals    {engine {corner ps}}: the skew each feed is built to, zero
#            where none is given
proc engine_feeds {rounds count fewer goals} {
  foreach engine [instances_of gd_engine] {
    remove_feed $engine
  }
  estimate_parasitics -placement

  set sources [lrange [feed_sources] 0 [expr {$count - 1}]]
  puts "Clock: feed sources [lmap source $sources {format {%s %.1f} [[lindex $source 1] getName] [lindex $source 0]}] ps"

  set ::engine_feeds {}
  for {set round 0} {$round < $rounds} {incr round} {
    foreach engine [instances_of gd_engine] {
      set goal {}
      foreach corner $::corners {
        dict set goal $corner [expr {[dict exists $goals [$engine getName] $corner] ? [dict get $goals [$engine getName] $corner] : 0.0}]
      }
      tune_feed $engine $sources $fewer $goal
    }
  }
  estimate_parasitics -placement
}

# Each chain is timed where its buffers are put, and the best six again
# once detailed placement has moved them onto free sites. The top's mean
# arrival is taken with the other feeds in place, which load the tree's
# nets too. Chains whose transition passes the limit at the slow corner
# are left out.
proc tune_feed {engine sources fewer goal} {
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
  set means {}
  foreach corner $::corners {
    dict set means $corner [mean_clock_arrival clk $corner]
  }

  # tap just outside the keep-out in front of the pin
  set to [list [expr {[$shape xMin] - round(4.0 * $dbu)}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]

  set trials {}
  foreach source $sources {
    lassign $source - net from
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set least  [expr {int(ceil($length / $segment)) + 1}]
    for {set stages [expr {max(2, $least - $fewer)}]} {$stages <= $least + 3} {incr stages} {
      foreach tap $taps {
        set miss [feed_miss $pin $means $goal $net $from $to $stages $master $tap 0]
        if {$miss ne ""} {
          lappend trials [list $miss $net $from $stages $tap]
        }
      }
    }
  }
  set best {}
  foreach trial [lrange [lsort -real -index 0 $trials] 0 5] {
    lassign $trial - net from stages tap
    set miss [feed_miss $pin $means $goal $net $from $to $stages $master $tap 1]
    if {$miss ne "" && (![llength $best] || $miss < [lindex $best 0])} {
      set best [list $miss $net $from $stages $tap]
    }
  }
  if {![llength $best]} {
    utl::error FLW 938 "No feed for $name within the transition limit."
  }
  lassign $best miss net from stages tap
  puts [format "Clock: %s feed from %s, %d stages, tap %s, %.1f ps off its goal (%s ps) at worst" $name [$net getName] \
          $stages [$tap getName] $miss [join [lmap corner $::corners {format %.1f [dict get $goal $corner]}] /]]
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

# Largest miss of an engine's skew against its goal with one trial chain,
# placed as built or legalized; empty where a transition along the chain
# passes ENGINE_FEED_SLEW at the slow corner
proc feed_miss {pin means goal net from to stages master tap legalize} {
  set name  [[$pin getInst] getName]
  set index [regsub -all {[^0-9]} $name {}]
  set chain [feed_chain engine_clock_feed_${index}_trial $net $from $to $stages $master $tap]
  $pin connect [lindex $chain 1 end]
  if {$legalize} {
    detailed_placement
  }
  estimate_parasitics -placement
  set miss 0.0
  set slow [lindex $::corners 0]
  set loads [concat [lmap inst [lindex $chain 0] {get_pins [$inst getName]/A}] [list [get_pins $name/clk]]]
  foreach load $loads {
    if {[rise_slew $load $slow] > $::env(ENGINE_FEED_SLEW)} {
      set miss ""
      break
    }
  }
  if {$miss ne ""} {
    foreach corner $::corners {
      set skew [engine_skew $name $corner [dict get $means $corner]]
      set miss [expr {max($miss, abs($skew - [dict get $goal $corner]))}]
    }
  }
  $pin disconnect
  remove_chain $chain
  return $miss
}

# Arrival at each engine's clk pin, and the skew that its registers then
# see against the top's mean register arrival
proc report_feeds {label} {
  foreach corner $::corners {
    set mean [mean_clock_arrival clk $corner]
    puts [format "Clock %s: %s mean register arrival %.1f ps" $label $corner $mean]
    foreach engine [instances_of gd_engine] {
      set name [$engine getName]
      set pin [get_pins $name/clk]
      set slew [rise_slew $pin $corner]
      set feed [expr {[dict exists $::engine_feeds $name] ? [dict get $::engine_feeds $name] : {- - -}}]
      lassign $feed net stages tap
      puts [format "Clock %s: %-24s fed from %s by %s buffers (tap %s), %s clk pin %6.1f ps, slew %4.1f, insertion %6.1f, skew to the top's mean %+6.1f ps" \
              $label $name $net $stages $tap $corner [clock_midpoint $pin $corner] $slew [insertion_at $corner $slew] \
              [engine_skew $name $corner $mean]]
    }
  }
}
