# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, macro rows and pin-edge keep-outs
# ----------------------------------------------------------------------------

# The flow sources this file twice: before the floorplan is made, to size the
# outline, and as the macro placement step, once rows exist.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

if {[llength [$block getRows]] == 0} {

  # ==========================================================================
  # Outline
  # ==========================================================================

  # A frozen outline comes from the settings. Otherwise the core holds the
  # synthesized cells and macros at the starting utilization, counting each
  # flop at the area of the scan twin that replaces it after the floorplan.
  # The die is twice as wide as tall, with a margin of four rows around the
  # core.
  if {![info exists ::env(DIE_AREA)] || $::env(DIE_AREA) eq ""} {
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[regexp {^DFF(H|L)QN(x[0-9]_ASAP7_75t_.*)$} [$master getName] -> edge rest]} {
        set twin [[ord::get_db] findMaster SDF${edge}${rest}]
        if {$twin ne "NULL"} {
          set master $twin
        }
      }
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }

    set row_height  0.270
    set margin      1.080
    set aspect      $::env(FLOORPLAN_ASPECT)
    set core_area   [expr {$cell_area / $::env(FLOORPLAN_UTILIZATION)}]

    # core height h from h * (aspect * (h + 2 margin) - 2 margin) = area
    set b           [expr {2 * $margin * ($aspect - 1)}]
    set core_height [expr {(-$b + sqrt($b * $b + 4 * $aspect * $core_area)) / (2 * $aspect)}]
    set rows        [expr {int(round($core_height / $row_height))}]
    set core_height [expr {$rows * $row_height}]
    set die_height  [expr {$core_height + 2 * $margin}]
    set die_width   [expr {$aspect * $die_height}]
    set core_width  [expr {$die_width - 2 * $margin}]

    set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
    set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                            [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

    puts [format "Outline: cells with scan flops and macros %.0f um2, core %.3f x %.3f um (%d rows, %.1f%%), die %.3f x %.3f um" \
            $cell_area $core_width $core_height $rows [expr {100 * $cell_area / ($core_width * $core_height)}] \
            $die_width $die_height]
  }
  unset -nocomplain ::env(CORE_UTILIZATION)
  return
}

# ============================================================================
# Macro classes
# ============================================================================

# Every fakeram_256x64 instance belongs to the sample buffer, to the alpha
# store of one engine or to the reliability store, by its instance path.
set samples     {}
set reliability {}
array set alpha {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {alpha} $name] && [regexp {eng[^0-9.]*([0-9]+)} $name -> engine]} {
    lappend alpha($engine) $name
  } elseif {[regexp {sbuf|sample} $name]} {
    lappend samples $name
  } elseif {[regexp {rstore|reliab|store} $name]} {
    lappend reliability $name
  } else {
    utl::error FLW 901 "Macro $name belongs to no known store."
  }
}

set engines     [lsort -integer [array names alpha]]
set samples     [lsort -dictionary $samples]
set reliability [lsort -dictionary $reliability]
if {[llength $samples] != 8 || [llength $reliability] != 6} {
  utl::error FLW 902 "Expected 8 sample and 6 reliability macros, found [llength $samples] and [llength $reliability]."
}
foreach engine $engines {
  set alpha($engine) [lsort -dictionary $alpha($engine)]
  if {[llength $alpha($engine)] != 2} {
    utl::error FLW 903 "Engine $engine has [llength $alpha($engine)] alpha macros, expected 2."
  }
}

# The first half of each store (by name) goes to the north row and the
# second half to the south row, so macros of one quarter, engine or step
# range share a column.
set north [concat [lrange $samples 0 3] [lmap engine $engines {lindex $alpha($engine) 0}] [lrange $reliability 0 2]]
set south [concat [lrange $samples 4 7] [lmap engine $engines {lindex $alpha($engine) 1}] [lrange $reliability 3 5]]

puts "Macro classes, west to east:"
foreach row {north south} {
  foreach name [set $row] {
    if {[lsearch -exact $samples $name] >= 0} {
      set class "sample buffer"
    } elseif {[lsearch -exact $reliability $name] >= 0} {
      set class "reliability store"
    } else {
      regexp {eng[^0-9.]*([0-9]+)} $name -> engine
      set class "alpha store, engine $engine"
    }
    puts [format "  %-6s %-28s %s" $row $class $name]
  }
}

# ============================================================================
# Macro rows
# ============================================================================

# Pin edges alternate east and west from the west end, so each channel holds
# the pin edges of two macros that face each other and the backs between
# channels abut. All channels get the same width.
set core         [$block getCoreArea]
set core_left    [microns [$core xMin]]
set core_right   [microns [$core xMax]]
set core_bottom  [microns [$core yMin]]
set core_top     [microns [$core yMax]]
set master       [[ord::get_db] findMaster fakeram_256x64]
set macro_width  [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]
set site_width   0.054

set count    [llength $north]
set channels [expr {($count + 1) / 2}]
set channel  [expr {($core_right - $core_left - $count * $macro_width) / $channels}]
set channel  [expr {floor($channel / $site_width) * $site_width}]
if {$channel < 14.0} {
  utl::error FLW 904 [format "Channels between macros would be %.2f um wide; the core is too narrow." $channel]
}
puts [format "Macro rows: %d macros a row, %d channels of %.3f um" $count $channels $channel]

# The south row stands above a strip for the APB, test, clock and reset pins
# and the register block. The north row is flush with the core edge.
#
# Macro pins sit on every sixth M4 track. Rows of unflipped macros start on
# a multiple of 2.16 um and flipped ones 1.08 um off it, so the pins stay on
# tracks and the macro edges on row boundaries.
set pin_grid    2.160
set south_strip 9.720
set south_y     [expr {ceil(($core_bottom + $south_strip) / $pin_grid) * $pin_grid}]
set north_y     [expr {floor(($core_top - $macro_height - $pin_grid / 2) / $pin_grid) * $pin_grid + $pin_grid / 2}]

set keepout 3.0
foreach row {north south} y [list $north_y $south_y] {
  set x $core_left
  set index 0
  foreach name [set $row] {
    set pins_east [expr {$index % 2 == 0}]
    if {$row eq "south"} {
      set orient [expr {$pins_east ? "MY" : "R0"}]
    } else {
      set orient [expr {$pins_east ? "R180" : "MX"}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus LOCKED

    # soft keep-out in front of the pin edge
    if {$pins_east} {
      set edge [expr {$x + $macro_width}]
      set box  [list $edge $y [expr {$edge + $keepout}] [expr {$y + $macro_height}]]
    } else {
      set box  [list [expr {$x - $keepout}] $y $x [expr {$y + $macro_height}]]
    }
    set blockage [odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]]
    $blockage setSoft

    set x [expr {$x + $macro_width}]
    if {$pins_east} {
      set x [expr {$x + $channel}]
    }
    incr index
  }
}
