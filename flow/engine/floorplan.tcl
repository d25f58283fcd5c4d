# ----------------------------------------------------------------------------
# floorplan.tcl
# Engine alpha pair, pin-edge keep-outs and pins
# ----------------------------------------------------------------------------

# The flow sources this file twice: before the floorplan is made, where the
# fixed outline of the settings stands, and as the macro placement step.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {[llength [$block getRows]] == 0} {
  unset -nocomplain ::env(CORE_UTILIZATION)
  return
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ============================================================================
# Alpha pair
# ============================================================================

set alpha {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    if {![string match *u_alpha_store* [$inst getName]]} {
      utl::error FLW 951 "Macro [$inst getName] belongs to no alpha store."
    }
    lappend alpha [$inst getName]
  }
}
set alpha [lsort -dictionary $alpha]
if {[llength $alpha] != 2} {
  utl::error FLW 952 "Expected 2 alpha macros, found [llength $alpha]."
}

# The two macros stand in the east half with their pin edges facing each
# other across one channel, which holds the store's logic and the LLR
# unit. The channel lies under the M7 band between the last two columns of
# M7 pairs, and each macro under as many pairs of its column as it spans:
# fed only sideways on M6 from the nearest pair, a macro under a band
# dropped 8.8 mV. Both are flipped and start 1.08 um off the 2.16 um grid,
# so their pins sit on M4 tracks and their edges on row boundaries.
source [file join [file dirname [info script]] .. derivative geometry.tcl]

set core         [$block getCoreArea]
set core_left    [microns [$core xMin]]
set core_right   [microns [$core xMax]]
set core_bottom  [microns [$core yMin]]
set master       [[ord::get_db] findMaster fakeram_256x64]
set macro_width  [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]
set site_width   0.054
set pin_grid     2.160
set strap_width  0.544
set pair_width   [expr {2 * $strap_width + 0.480}]
set keepout      3.0

proc on_site {x origin pitch} {
  return [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
}

# M7 pairs over the engine core, by column between the top's bands. The
# grid centres a pair's power strap on the pair's offset, which the list
# of pairs gives, so each pair starts half a strap west of it.
lassign $::env(TOP_DIE_AREA) top_left top_bottom top_right top_top
lassign $::env(TOP_CORE_AREA) top_core_left top_core_bottom top_core_right top_core_top
set shift     [expr {-$::env(ENGINE_TOP_X)}]
set top_bands [geometry::m7_bands $top_left [expr {$top_right - $top_left}]]
set columns   {}
foreach top_pair [geometry::m7_pairs $top_bands $top_core_left $top_core_right] {
  set left [expr {$top_pair + $shift}]
  if {$left < $core_left || $left + $pair_width > $core_right} {
    continue
  }
  set column 0
  foreach band $top_bands {
    if {[lindex $band 1] + $shift <= $left} {
      incr column
    }
  }
  dict lappend columns $column [expr {$left - $strap_width / 2}]
}
if {[dict size $columns] < 2} {
  utl::error FLW 953 "The engine has fewer than two columns of M7 pairs."
}
set east_pairs [dict get $columns [lindex [dict keys $columns] end]]
set west_pairs [dict get $columns [lindex [dict keys $columns] end-1]]

# The pairs that a macro can cover, counted from the channel side. Two
# sites are kept spare for the snap to the site grid.
proc covered {pairs span} {
  set run [lrange $pairs 0 0]
  foreach left [lrange $pairs 1 end] {
    if {abs($left - [lindex $run 0]) > $span} {
      break
    }
    lappend run $left
  }
  return [lsort -real $run]
}
set span     [expr {$macro_width - $pair_width - 2 * $site_width}]
set east_run [covered $east_pairs $span]
set west_run [covered [lreverse $west_pairs] $span]

set y [expr {ceil(($core_bottom - $pin_grid / 2) / $pin_grid) * $pin_grid + $pin_grid / 2}]
set ::alpha_top [expr {$y + $macro_height}]
set placements {}
foreach run [list $west_run $east_run] {
  set centre [expr {([lindex $run 0] + [lindex $run end] + $pair_width) / 2}]
  set x      [on_site [expr {$centre - $macro_width / 2}] $core_left $site_width]
  if {$x > [lindex $run 0] || $x + $macro_width < [lindex $run end] + $pair_width} {
    utl::error FLW 954 [format "The macro at x %.3f leaves its M7 pairs uncovered." $x]
  }
  lappend placements $x
  puts [format "Alpha pair: macro at x %.3f under %d M7 pairs from x %.3f" $x [llength $run] [lindex $run 0]]
}
lassign $placements west_x east_x

foreach name $alpha x [list $west_x $east_x] orient {R180 MX} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus LOCKED

  # soft keep-out in front of the pin edge
  if {$orient eq "R180"} {
    set edge [expr {$x + $macro_width}]
    set box  [list $edge $y [expr {$edge + $keepout}] [expr {$y + $macro_height}]]
  } else {
    set box  [list [expr {$x - $keepout}] $y $x [expr {$y + $macro_height}]]
  }
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]]
  $blockage setSoft
  puts [format "Alpha pair: %-44s at x %.3f y %.3f %s" $name $x $y $orient]
}
puts [format "Alpha pair: channel %.3f um, macros up to y %.3f" \
        [expr {$east_x - $west_x - $macro_width}] $::alpha_top]

# ============================================================================
# Pins
# ============================================================================

source [file join [file dirname [info script]] pins.tcl]
