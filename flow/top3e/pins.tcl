# ----------------------------------------------------------------------------
# pins.tcl
# Pin sides and order of the three-engine top
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# ============================================================================
# Macro spans
# ============================================================================

# The engines take the core's full height between x_west and x_east, so the
# south pins go to either side of them. On the west edge the sample
# stream's pins stand below the lowest sample macro.
set engine_west $die_width
set engine_east 0.0
set sample_low  $die_height
foreach inst [$block getInsts] {
  set box    [$inst getBBox]
  set master [[$inst getMaster] getName]
  if {$master eq "gd_engine"} {
    set engine_west [expr {min($engine_west, double([$box xMin]) / $dbu)}]
    set engine_east [expr {max($engine_east, double([$box xMax]) / $dbu)}]
  } elseif {$master eq "fakeram_256x64" && [string match u_samples.* [$inst getName]]} {
    set sample_low [expr {min($sample_low, double([$box yMin]) / $dbu)}]
  }
}
if {$engine_east <= $engine_west} {
  utl::error FLW 961 "No engine is placed."
}

# ============================================================================
# Pin order of release 1.0
# ============================================================================

# Each signal pin's layer and size, and its place along its edge, from
# release 1.0's layout
set channel [open $::env(PIN_ORDER_DEF) r]
set units 1000.0
set in_pins 0
set pin ""
array set ::pin_reference {}
while {[gets $channel line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+) ;} $line -> value]} {
    set units [expr {double($value)}]
  } elseif {[regexp {^PINS } $line]} {
    set in_pins 1
  } elseif {[regexp {^END PINS} $line]} {
    break
  } elseif {$in_pins && [regexp {^\s+- (\S+) \+ NET \S+( \+ SPECIAL)?} $line -> name special]} {
    set pin [expr {$special eq "" ? [regsub -all {\\} $name {}] : ""}]
    set shape {}
  } elseif {$in_pins && $pin ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    set shape [list $layer [expr {($x2 - $x1) / $units}] [expr {($y2 - $y1) / $units}]]
  } elseif {$in_pins && $pin ne "" && [regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $line -> x y]} {
    set ::pin_reference($pin) [concat $shape [expr {$x / $units}] [expr {$y / $units}]]
    set pin ""
  }
}
close $channel

set south {}
foreach pin [array names ::pin_reference] {
  lassign $::pin_reference($pin) layer width height x y
  if {$y < 1.0} {
    lappend south [list $pin $x]
  }
}
set south [lmap item [lsort -real -index 1 $south] {lindex $item 0}]

# ============================================================================
# Placement on tracks
# ============================================================================

# Places pins in order, evenly over a stretch of an edge, each on the
# nearest free track of its layer.
proc place_along {pins edge from to} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set dbu   [$block getDbUnitsPerMicron]
  set step  [expr {($to - $from) / [llength $pins]}]
  set at    [expr {$from + $step / 2}]
  set last  -1.0
  foreach pin $pins {
    if {![info exists ::pin_reference($pin)]} {
      utl::error FLW 962 "Pin $pin is missing from $::env(PIN_ORDER_DEF)."
    }
    lassign $::pin_reference($pin) layer width height
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    set origin [expr {double([lindex $tracks 0]) / $dbu}]
    set pitch  [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
    set track  [expr {$origin + round(($at - $origin) / $pitch) * $pitch}]
    if {$track <= $last + 1e-6} {
      set track [expr {$last + $pitch}]
    }
    set last $track
    switch -- $edge {
      west  { set location [list [expr {$width / 2}] $track] }
      east  { set location [list [expr {double([$die xMax]) / $dbu - $width / 2}] $track] }
      south { set location [list $track [expr {$height / 2}]] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size [list $width $height]
    set at [expr {$at + $step}]
  }
}

# The sample stream keeps release 1.0's order from north to south, with
# valid and ready at the north end, below the sample macros.
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set smp_pins [concat smp_valid smp_ready [bits smp_data 72]]
place_along [lreverse $smp_pins] west [expr {$core_bottom + 2.0}] [expr {$sample_low - 2.0}]

# The LLR stream does the same on the east edge, over the middle engine row.
set llr_pins [concat llr_valid llr_ready [bits llr_data 60]]
place_along [lreverse $llr_pins] east [expr {$die_height / 3 + 2.0}] [expr {2 * $die_height / 3 - 2.0}]

# The south pins keep release 1.0's order from west to east. Those of the
# registers, clocks, resets and test controls, up to the last pin that is
# not a scan port, go west of the engines, where the registers stand, and
# the scan ports after them east of the engines.
set split [llength $south]
while {$split > 0 && [regexp {^scan_(in|out)\[} [lindex $south [expr {$split - 1}]]]} {
  incr split -1
}
set west_pins [lrange $south 0 [expr {$split - 1}]]
set east_pins [lrange $south $split end]
place_along $west_pins south 2.0 [expr {$engine_west - 2.0}]
place_along $east_pins south [expr {$engine_east + 2.0}] [expr {$die_width - 2.0}]

# ============================================================================
# Check
# ============================================================================

set placed [expr {[llength $smp_pins] + [llength $llr_pins] + [llength $south]}]
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
if {$placed != $signal_pins} {
  utl::error FLW 963 "Placed $placed pins, the block has $signal_pins."
}
puts "Pins: [llength $smp_pins] west, [llength $llr_pins] east, [llength $west_pins] south-west\
      and [llength $east_pins] south-east of the engines"
