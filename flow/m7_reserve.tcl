# ----------------------------------------------------------------------------
# m7_reserve.tcl
# M7 bands reserved for buses crossing the block
# ----------------------------------------------------------------------------

# A third of the M7 tracks is blocked in vertical bands that run the full
# die height, one band centred in each period of about 40 um. The bands are
# kept in ::m7_bands (microns) for the power grid, whose M7 straps stay out.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M7]
set die   [$block getDieArea]

set track_pitch  0.064
set track_offset 0.016
set die_left     [expr {double([$die xMin]) / $dbu}]
set die_width    [expr {double([$die dx]) / $dbu}]
set die_height   [expr {double([$die dy]) / $dbu}]

set tracks     [expr {int(floor(($die_width - $track_offset) / $track_pitch)) + 1}]
set bands      [expr {max(1, round($die_width / 40.0))}]
set band_width [expr {int(ceil($tracks / 3.0 / $bands))}]

set ::m7_bands {}
for {set band 0} {$band < $bands} {incr band} {
  set centre [expr {round(($band + 0.5) * $tracks / $bands)}]
  set first  [expr {$centre - $band_width / 2}]
  set left   [expr {$die_left + $track_offset + ($first - 0.5) * $track_pitch}]
  set right  [expr {$left + $band_width * $track_pitch}]
  odb::dbObstruction_create $block $layer \
    [expr {round($left * $dbu)}] [$die yMin] [expr {round($right * $dbu)}] [$die yMax]
  lappend ::m7_bands [list $left $right]
}

puts [format "M7 reserve: %d of %d tracks in %d bands of %d tracks (%.3f um)" \
        [expr {$bands * $band_width}] $tracks $bands $band_width [expr {$band_width * $track_pitch}]]
foreach band $::m7_bands {
  puts [format "  M7 band x %.3f to %.3f um" {*}$band]
}
