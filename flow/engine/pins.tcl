# ----------------------------------------------------------------------------
# pins.tcl
# Engine pins on the west and east edges
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Ports of a name, bit 0 first
proc port_bits {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[string first "$name\[" $port] == 0 && [regexp {\[([0-9]+)\]$} $port -> bit]} {
      lappend bits [list $bit $port]
    }
  }
  if {$bits eq ""} {
    utl::error FLW 961 "The engine has no port $name."
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# ============================================================================
# Tracks
# ============================================================================

# Pins alternate between M4 and M6 down each edge, on tracks of the
# platform's grid, so the top's wires reach them on its own tracks once the
# engine stands on a multiple of both pitches.
set tracks(M4) {0.012 0.048}
set tracks(M6) {0.016 0.064}

# Each pin is a line of its layer's minimum width, long enough for the top
# to land a via on it from the layer above or below. The pins set the width
# of the pin strips that the grid script keeps free.
set widths(M4) 0.024
set widths(M6) 0.032

# M6 tracks under the grid's M6 straps and their spacing are left out, and
# pins of one layer keep a free track between them, so that vias landed on
# neighbouring pins keep the cut spacing. The grid centres the power
# strap of each pair on its offset, so a pair spans 0.144 um below it to
# 0.528 um above. A pin beside a strap could leave the edge only by a via
# inside the pin strip, which is obstructed.
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set straps {}
for {set y [expr {$core_bottom + 2.700}]} {$y < $core_top} {set y [expr {$y + 5.400}]} {
  lappend straps [list [expr {$y - 0.144 - 0.120}] [expr {$y + 0.528 + 0.120}]]
}

# The free track nearest the target, below the pin placed before
proc free_track {layer target taken ceiling} {
  upvar 1 tracks tracks straps straps
  lassign $tracks($layer) offset pitch
  set nearest [expr {round(($target - $offset) / $pitch)}]
  for {set step 0} {$step < 64} {incr step} {
    foreach index [list [expr {$nearest + $step}] [expr {$nearest - $step}]] {
      set y [expr {$offset + $index * $pitch}]
      if {$y >= $ceiling - 1e-6
          || [dict exists $taken $layer,[expr {$index - 1}]] || [dict exists $taken $layer,$index]
          || [dict exists $taken $layer,[expr {$index + 1}]]} {
        continue
      }
      set clear 1
      if {$layer eq "M6"} {
        foreach strap $straps {
          if {$y > [lindex $strap 0] && $y < [lindex $strap 1]} {
            set clear 0
          }
        }
      }
      if {$clear} {
        return [list $index $y]
      }
    }
  }
  utl::error FLW 962 [format "No free %s track near y %.3f." $layer $target]
}

# Spreads pins evenly from the top of a stretch of edge to its bottom, in
# the order given, each strictly south of the one before.
proc spread {pins edge top bottom} {
  upvar 1 tracks tracks straps straps widths widths
  set die   [[ord::get_db_block] getDieArea]
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set x     [expr {double($edge eq "west" ? [$die xMin] : [$die xMax]) / $dbu}]
  set pitch [expr {($top - $bottom) / [llength $pins]}]
  set taken {}
  set index 0
  set ceiling $top
  foreach pin $pins {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    lassign [free_track $layer [expr {$top - ($index + 0.5) * $pitch}] $taken $ceiling] track y
    if {$y < $bottom} {
      utl::error FLW 964 [format "Pin %s would stand at y %.3f, below the stretch's end at %.3f." $pin $y $bottom]
    }
    dict set taken $layer,$track 1
    set ceiling $y
    place_pin -pin_name $pin -layer $layer -location [list $x $y] \
      -pin_size [list $::env(ENGINE_PIN_LENGTH) $widths($layer)] -force_to_die_boundary
    incr index
  }
  puts [format "Pins: %d on the %s edge from y %.3f to %.3f, %.3f um apart" \
          [llength $pins] $edge $top $bottom $pitch]
}

# ============================================================================
# Edges
# ============================================================================

# North to south, buses bit 0 first. The west edge takes scan inputs,
# samples and the level table over its full height, and the sequencer's
# controls and the clock at its south end, because the top's sequencer,
# core reset and clock port reach the engines along the south channel.
# The east pins keep to the stretch above the alpha pair's top edge, where
# the top reaches them, although the pair no longer stands at that edge.
set west {}
foreach name {scan_en scan_in fwd_samples levels cyc fwd_tag llr_shift rst fwd_valid clk} {
  lappend west {*}[port_bits $name]
}
set east {}
foreach name {run fwd_ibits llr_valid llr_window llr_step llr_value llr_tag scan_out} {
  lappend east {*}[port_bits $name]
}

spread $west west [expr {$core_top - 0.2}] [expr {$core_bottom + 0.2}]
spread $east east [expr {$core_top - 0.2}] [expr {$::alpha_top + 1.0}]

set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
if {$signal_pins != [llength $west] + [llength $east]} {
  utl::error FLW 963 "Placed [expr {[llength $west] + [llength $east]}] pins, the engine has $signal_pins."
}
