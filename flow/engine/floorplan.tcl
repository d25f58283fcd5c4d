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

# The two macros stand at the east end with their pin edges facing each
# other across one channel, which holds the store's logic and the LLR
# unit. Both are flipped and start 1.08 um off the 2.16 um grid, so their
# pins sit on M4 tracks and their edges on row boundaries.
set core         [$block getCoreArea]
set core_left    [microns [$core xMin]]
set core_right   [microns [$core xMax]]
set core_bottom  [microns [$core yMin]]
set master       [[ord::get_db] findMaster fakeram_256x64]
set macro_width  [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]
set site_width   0.054
set pin_grid     2.160
set channel      14.040
set keepout      3.0

proc on_site {x origin pitch} {
  return [expr {$origin + floor(($x - $origin) / $pitch + 1e-6) * $pitch}]
}

set y         [expr {ceil(($core_bottom - $pin_grid / 2) / $pin_grid) * $pin_grid + $pin_grid / 2}]
set east_x    [on_site [expr {$core_right - $macro_width}] $core_left $site_width]
set west_x    [on_site [expr {$east_x - $channel - $macro_width}] $core_left $site_width]
set ::alpha_top [expr {$y + $macro_height}]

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
