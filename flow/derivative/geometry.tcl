# ----------------------------------------------------------------------------
# geometry.tcl
# M7 bands and supply pairs of the three-engine top
# ----------------------------------------------------------------------------

namespace eval geometry {}

# Reserved M7 bands of a die, as flow/m7_reserve.tcl lays them: a third of
# the tracks in one band per period of about 40 um. Returns {left right}
# pairs in microns.
proc geometry::m7_bands {die_left die_width} {
  set track_pitch  0.064
  set track_offset 0.016

  set tracks     [expr {int(floor(($die_width - $track_offset) / $track_pitch)) + 1}]
  set bands      [expr {max(1, round($die_width / 40.0))}]
  set band_width [expr {int(ceil($tracks / 3.0 / $bands))}]

  set result {}
  for {set band 0} {$band < $bands} {incr band} {
    set centre [expr {round(($band + 0.5) * $tracks / $bands)}]
    set first  [expr {$centre - $band_width / 2}]
    set left   [expr {$die_left + $track_offset + ($first - 0.5) * $track_pitch}]
    lappend result [list $left [expr {$left + $band_width * $track_pitch}]]
  }
  return $result
}

# M7 supply pairs between the bands, as flow/pdn.tcl lays them: straps of
# 0.544 um, 0.48 um apart, about 6.75 um from pair to pair across each free
# column, the columns at the core edges included. Returns the left edge of
# each pair's power strap, in microns.
proc geometry::m7_pairs {bands core_left core_right} {
  set pair_width [expr {2 * 0.544 + 0.480}]

  set result {}
  set column_left $core_left
  foreach band [concat $bands [list [list $core_right $core_right]]] {
    set width [expr {[lindex $band 0] - $column_left - 1.0}]
    set pairs [expr {max(1, round($width / 6.75))}]
    set pitch [expr {$width / $pairs}]
    set first [expr {$column_left + 0.5 + ($pitch - $pair_width) / 2}]
    for {set pair 0} {$pair < $pairs} {incr pair} {
      lappend result [expr {$first + $pair * $pitch}]
    }
    set column_left [lindex $band 1]
  }
  return $result
}
