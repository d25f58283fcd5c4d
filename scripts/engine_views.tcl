# ----------------------------------------------------------------------------
# engine_views.tcl
# Hand-off views of the detector engine
# ----------------------------------------------------------------------------

set step   $::env(VIEW_STEP)
if {$step ni {layout liberty}} {
  error "unknown VIEW_STEP $step"
}
set out    $::env(VIEW_OUT)
set design gd_engine

set_thread_count $::env(VIEW_THREADS)

# ============================================================================
# Libraries, layout and parasitics
# ============================================================================

# One corner a session, so that no timing model borrows another corner's
# clock-to-output times.
if {$step eq "liberty"} {
  set corner $::env(VIEW_CORNER)
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
}

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Writes a text file under a first line that names its generator, in place
# of the writer's own line with its build.
proc write_text {path note text} {
  if {[string match {/\* generated-by:*} $text] || [string match {# generated-by:*} $text]} {
    set text [string range $text [expr {[string first "\n" $text] + 1}] end]
  }
  set channel [open $path w]
  puts $channel $note
  puts -nonewline $channel $text
  close $channel
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# ============================================================================
# Netlist, abstract and M7 bands
# ============================================================================

if {$step eq "layout"} {
  # Cells without signal pins (taps, fill, decaps) stay out of the netlist.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      if {!$signal} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$design.v

  write_abstract_lef -bloat_occupied_layers $out/${design}_abstract.lef

  # Only the engine's own layers are closed in the abstract: M8 and M9 are
  # the top's, and its M7 bands stay open (scripts/view_lef.py).
  set channel [open $out/${design}_layers.txt w]
  puts $channel "units [$block getDbUnitsPerMicron]"
  for {set level 1} {$level <= 7} {incr level} {
    set layer [$tech findLayer M$level]
    puts $channel "pitch M$level [$layer getPitch]"
  }
  set bands 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      puts $channel "band M7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      incr bands
    }
  }
  close $channel
  if {$bands == 0} {
    error "the database holds no M7 obstruction"
  }

  # Pin strips: the M3, M5 and M7 obstructions along the west and east
  # edges. M4 and M6 are obstructed there but for the pins, and take the M3
  # strip's outline. The abstract leaves the strips open from M3 to M7, so
  # that the top reaches each pin along its track and lands vias on it from
  # above and below.
  set die    [$block getDieArea]
  set strips {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set name [[$box getTechLayer] getName]
    if {$name in {M3 M5 M7} && ([$box xMin] == [$die xMin] || [$box xMax] == [$die xMax])} {
      lappend strips [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach strip $strips {
    lassign $strip name left bottom right top
    if {$name eq "M3"} {
      lappend strips [list M4 $left $bottom $right $top] [list M6 $left $bottom $right $top]
    }
  }
  foreach edge {west east} {
    foreach name {M3 M4 M5 M6 M7} {
      set found 0
      foreach strip $strips {
        lassign $strip layer left
        if {$layer eq $name && ($left == [$die xMin]) == ($edge eq "west")} {
          set found 1
        }
      }
      if {!$found} {
        error "no $name pin strip on the $edge edge"
      }
    }
  }

  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [[$box getTechLayer] getName] [[$bterm getNet] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # No via, strap or macro of the engine may stand in a strip, and on M4
  # and M6 a wire only on a pin of its own net.
  proc overlaps {left bottom right top box_left box_bottom box_right box_top} {
    return [expr {$left < $box_right && $right > $box_left && $bottom < $box_top && $top > $box_bottom}]
  }
  proc strip_hits {strips layers left bottom right top} {
    set hits {}
    foreach strip $strips {
      lassign $strip layer strip_left strip_bottom strip_right strip_top
      if {$layer in $layers && [overlaps $left $bottom $right $top $strip_left $strip_bottom $strip_right $strip_top]} {
        lappend hits $strip
      }
    }
    return $hits
  }
  proc via_layers {via} {
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }

  set faults {}
  set shape  [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $shapes begin $wire
      while {[$shapes next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layers [via_layers $via]
          if {[llength [strip_hits $strips $layers {*}$box]] > 0} {
            lappend faults "[$net getName] [$via getName]"
          }
          continue
        }
        set layer [[$shape getTechLayer] getName]
        foreach strip [strip_hits $strips $layer {*}$box] {
          if {$layer ni {M4 M6}} {
            lappend faults "[$net getName] $layer"
            continue
          }
          # the part inside the strip must lie on a pin of the net
          lassign $strip name strip_left strip_bottom strip_right strip_top
          lassign $box left bottom right top
          set left   [expr {max($left, $strip_left)}]
          set right  [expr {min($right, $strip_right)}]
          set bottom [expr {max($bottom, $strip_bottom)}]
          set top    [expr {min($top, $strip_top)}]
          set covered 0
          foreach pin $pins {
            lassign $pin pin_layer pin_net pin_left pin_bottom pin_right pin_top
            if {$pin_layer eq $layer && $pin_net eq [$net getName] && $left >= $pin_left
                && $right <= $pin_right && $bottom >= $pin_bottom && $top <= $pin_top} {
              set covered 1
            }
          }
          if {!$covered} {
            lappend faults "[$net getName] $layer off its pin"
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [via_layers $via]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        if {[llength [strip_hits $strips $layers [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] > 0} {
          lappend faults "[$net getName] $layers (supply)"
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[llength [strip_hits $strips {M3 M4 M5 M6 M7} [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] > 0} {
        lappend faults "[$inst getName] (macro)"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] shapes in the pin strips, first [lrange $faults 0 9]"
  }

  set channel [open $out/${design}_strips.txt w]
  puts $channel "units [$block getDbUnitsPerMicron]"
  foreach strip $strips {
    puts $channel "strip [join $strip]"
  }
  close $channel
  puts "Pin strips: [llength $strips], free of engine metal but for the pins"
}

# ============================================================================
# Timing model of one corner
# ============================================================================

if {$step eq "liberty"} {
  if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }

  # The functional constraints, with the clock port left undriven: the model
  # would otherwise count its driver into every arc. Budgets count from the
  # mean clock arrival at the registers of the built tree. A layout without
  # its tree is timed with ideal clocks.
  set ::engine_views 1
  set ideal [expr {[info exists ::env(VIEW_IDEAL_CLOCKS)] && $::env(VIEW_IDEAL_CLOCKS)}]
  if {!$ideal} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(VIEW_SDC)
  if {!$ideal} {
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
  }

  # Clock arrival at the register nearest the mean, from the clk pin, which
  # the top balances its engine taps by
  if {!$ideal} {
    set edge [at_mean_arrival clk]
    if {[llength $edge] != 4} {
      error "no reference register for clk"
    }
    set pin [lindex $edge 3]
    set channel [open $out/${design}_[string toupper $corner].arrival w]
    puts $channel "# Generated by make $::env(VIEW_GOAL) (scripts/engine_views.tcl), [string toupper $corner] corner"
    puts $channel "# clock reference_pin early_ps late_ps"
    puts $channel [format "clk %s %.2f %.2f" [get_full_name $pin] \
                     [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    close $channel
  }

  write_timing_model -library_name ${design}_[string toupper $corner] $out/${design}_$corner.raw.lib
  write_text $out/${design}_[string toupper $corner].lib \
    "/* Generated by make $::env(VIEW_GOAL) (scripts/engine_views.tcl), [string toupper $corner] corner */" \
    [read_text $out/${design}_$corner.raw.lib]
  file delete $out/${design}_$corner.raw.lib

  # The mean arrival over all registers, from the clk pin, against the
  # transition at that pin, after the model: the top's tap gives the pin a
  # few ps of slew, which the engine's first buffer passes on as delay.
  if {!$ideal} {
    set channel [open $out/${design}_[string toupper $corner].arrival a]
    puts $channel "# slew slew_ps mean_ps"
    foreach slew {0 5 10 15 20 30 40} {
      set_input_transition $slew [get_ports clk]
      puts $channel [format "slew %d %.2f" $slew [mean_clock_arrival clk]]
    }
    close $channel
  }
}
