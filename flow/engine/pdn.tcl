# ----------------------------------------------------------------------------
# pdn.tcl
# Engine M7 bands, pin strips and power grid up to M7
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. derivative geometry.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# The flow sources this file before pdngen and again after it, where the
# pin strips get their M7 obstructions. Made before pdngen, an M7
# obstruction would cost the first pair its power strap, which reaches to
# 0.167 um from the west edge (the grid centres each strap on its offset).
# The strip there ends at that strap, which leaves the top one M7 track
# beside the pins.
if {[info exists ::pin_strips]} {
  set layer [[ord::get_db_tech] findLayer M7]
  foreach strip $::pin_strips {
    lassign $strip edge left bottom right top
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $layer
              || [$box yMin] >= $top || [$box yMax] <= $bottom} {
            continue
          }
          if {$edge eq "west" && [$box xMax] > $left && [$box xMin] < $right} {
            set right [$box xMin]
          } elseif {$edge eq "east" && [$box xMin] < $right && [$box xMax] > $left} {
            set left [$box xMax]
          }
        }
      }
    }
    if {$right <= $left} {
      utl::error FLW 973 "The $edge pin strip has no room on M7."
    }
    odb::dbObstruction_create $block $layer $left $bottom $right $top
    puts [format "Pin strip: %s edge, M7 x %.3f to %.3f" $edge \
            [expr {double($left) / $dbu}] [expr {double($right) / $dbu}]]
  }
  unset ::pin_strips
  return
}

set die_right   [expr {double([$die xMax]) / $dbu}]
set core_left   [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_right  [expr {double([[$block getCoreArea] xMax]) / $dbu}]

# ============================================================================
# M7 bands of the top
# ============================================================================

# The top reserves its bands over the whole die, the engines included. Each
# band that falls on the engine, shifted to its x offset in the top, is an
# M7 obstruction here and stays free of engine metal. A band is kept one
# track wider on both sides, so that the top may draw on its edge tracks
# whatever the engine draws next to them.
lassign $::env(TOP_DIE_AREA) top_left top_bottom top_right top_top
lassign $::env(TOP_CORE_AREA) top_core_left top_core_bottom top_core_right top_core_top
set shift [expr {-$::env(ENGINE_TOP_X)}]
set guard 0.064
set layer [[ord::get_db_tech] findLayer M7]

set top_bands [geometry::m7_bands $top_left [expr {$top_right - $top_left}]]
set ::m7_bands {}
foreach band $top_bands {
  set left  [expr {max(0.0, [lindex $band 0] + $shift - $guard)}]
  set right [expr {min($die_right, [lindex $band 1] + $shift + $guard)}]
  if {$right <= $left} {
    continue
  }
  odb::dbObstruction_create $block $layer \
    [expr {round($left * $dbu)}] [$die yMin] [expr {round($right * $dbu)}] [$die yMax]
  lappend ::m7_bands [list $left $right]
  puts [format "M7 band: top x %.3f to %.3f, engine x %.3f to %.3f" {*}$band $left $right]
}

# ============================================================================
# Pin strips
# ============================================================================

# The top reaches the M4 and M6 pins along their tracks and lands vias on
# them from the layers above and below. Along each pin edge, the strip that
# the pins cover, from just below the lowest to just above the highest, is
# obstructed on M3, M5 and M7, so that no engine wire, via or strap stands
# there and the abstract can leave the strip open. On M4 and M6 each track
# of the strip that holds no pin gets an obstruction of the layer's width:
# a wider one would need the wide-metal spacing from the pins beside it.
# The engine's own wires leave each pin on its track at the strip's inner
# edge. pdngen cuts the straps back from these obstructions.
set strip_margin 0.3
set ::pin_strips {}
foreach edge {west east} {
  set edge_x [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
  set low    [$die yMax]
  set high   [$die yMin]
  set inner  $edge_x
  set pins   {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {$edge eq "west" && [$box xMin] == $edge_x} {
          set inner [expr {max($inner, [$box xMax])}]
        } elseif {$edge eq "east" && [$box xMax] == $edge_x} {
          set inner [expr {min($inner, [$box xMin])}]
        } else {
          continue
        }
        set low  [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
        lappend pins [[$box getTechLayer] getName],[expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {$high <= $low} {
    utl::error FLW 972 "No pins on the $edge edge."
  }
  set bottom [expr {max([$die yMin], $low - round($strip_margin * $dbu))}]
  set top    [expr {min([$die yMax], $high + round($strip_margin * $dbu))}]
  set left   [expr {min($edge_x, $inner)}]
  set right  [expr {max($edge_x, $inner)}]

  foreach name {M3 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] $left $bottom $right $top
  }
  set covered 0
  foreach name {M4 M6} {
    set layer [[ord::get_db_tech] findLayer $name]
    set half  [expr {[$layer getWidth] / 2}]
    foreach y [[$block findTrackGrid $layer] getGridY] {
      if {$y + $half > $bottom && $y - $half < $top && "$name,$y" ni $pins} {
        odb::dbObstruction_create $block $layer $left [expr {$y - $half}] $right [expr {$y + $half}]
        incr covered
      }
    }
  }
  lappend ::pin_strips [list $edge $left $bottom $right $top]
  puts [format "Pin strip: %s edge, x %.3f to %.3f, y %.3f to %.3f, %d pins, %d other M4 and M6 tracks obstructed" \
          $edge [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] \
          [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}] [llength $pins] $covered]
}

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The top feeds the grid through its M8 straps onto the M7 pairs, which
# carry the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# lower straps
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 1.350
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 2.700

# M7 pairs stand where the top's own pairs would stand over the engine.
set m7_width   0.544
set m7_spacing 0.480
set m7_pair    [expr {2 * $m7_width + $m7_spacing}]
set pairs 0
foreach top_pair [geometry::m7_pairs $top_bands $top_core_left $top_core_right] {
  set left [expr {$top_pair + $shift}]
  if {$left < $core_left || $left + $m7_pair > $core_right} {
    continue
  }
  foreach reserved $::m7_bands {
    if {$left < [lindex $reserved 1] && $left + $m7_pair > [lindex $reserved 0]} {
      utl::error FLW 971 [format "M7 pair at x %.3f would enter a reserved band." $left]
    }
  }
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch [expr {2 * $m7_pair}] -offset [expr {$left - $core_left}] -number_of_straps 1
  incr pairs
}
puts "M7 pairs: $pairs"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cuts of the stock via arrays stand closer than the V6 spacing rule allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ============================================================================
# SRAM grid
# ============================================================================

# The macros' supply pins are M4 lines across their full width. M5 straps
# over each macro join them to the core grid's M6.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 4.320 -offset 1.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The flow runs pdngen after this file.
