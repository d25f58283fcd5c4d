# ----------------------------------------------------------------------------
# pins.tcl
# Pin sides of the block
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]

# Stream pins go on the west and east edges, between the macro rows.
set lowest  [expr {double([$die yMax]) / $dbu}]
set highest 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < [$die yMax] / 2} {
    set highest [expr {max($highest, double([$box yMax]) / $dbu)}]
  } else {
    set lowest  [expr {min($lowest, double([$box yMin]) / $dbu)}]
  }
}

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# The stream pins keep bit order, bit 0 to the north, with valid and ready
# at the north end, spread evenly over the band between the macro rows.
proc spread {pins edge top bottom} {
  set die   [[ord::get_db_block] getDieArea]
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set x     [expr {double($edge eq "west" ? [$die xMin] : [$die xMax]) / $dbu}]
  set pitch [expr {($top - $bottom) / [llength $pins]}]
  set y     [expr {$top - $pitch / 2}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer M4 -location [list $x $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

spread [concat smp_valid smp_ready [bits smp_data 72]] west [expr {$lowest - 2.0}] [expr {$highest + 2.0}]
spread [concat llr_valid llr_ready [bits llr_data 60]] east [expr {$lowest - 2.0}] [expr {$highest + 2.0}]

# Clocks and resets stand in the middle of the south edge, under the centre
# of the clock tree, and the APB and test controls around them in the middle
# third. Each half of the scan pins takes one of the outer thirds, nearest
# the chains that it serves.
set centre [format "%.3f-%.3f" [expr {0.46 * $width}] [expr {0.54 * $width}]]
set middle [format "%.3f-%.3f" [expr {$width / 3}] [expr {2 * $width / 3}]]
set west   [format "%.3f-%.3f" [expr {0.03 * $width}] [expr {$width / 3 - 2.0}]]
set east   [format "%.3f-%.3f" [expr {2 * $width / 3 + 2.0}] [expr {0.97 * $width}]]
set_io_pin_constraint -region bottom:$centre -pin_names [ports {clk pclk rst_n presetn}]
set_io_pin_constraint -region bottom:$middle \
  -pin_names [ports {psel penable pwrite paddr* pwdata* prdata* pready pslverr scan_en test_mode}]
set_io_pin_constraint -region bottom:$west \
  -pin_names [concat [bits scan_in 8] [lrange [bits scan_out 16] 0 7]]
set_io_pin_constraint -region bottom:$east \
  -pin_names [concat [lrange [bits scan_in 16] 8 15] [lrange [bits scan_out 16] 8 15]]

# ============================================================================
# Pins of a reference layout
# ============================================================================

# A speed grade keeps release 1.0's pins, so that one floorplan takes either
# grade. Every signal pin is fixed at the reference's layer, shape and
# place, which leaves the pin placer nothing to move.
if {[info exists ::env(PIN_REFERENCE_DEF)] && $::env(PIN_REFERENCE_DEF) ne ""} {
  set channel [open $::env(PIN_REFERENCE_DEF) r]
  set units 1000.0
  set in_pins 0
  set pin ""
  set placed 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+) ;} $line -> value]} {
      set units [expr {double($value)}]
    } elseif {[regexp {^PINS } $line]} {
      set in_pins 1
    } elseif {[regexp {^END PINS} $line]} {
      break
    } elseif {$in_pins && [regexp {^\s+- (\S+) \+ NET \S+( \+ SPECIAL)?} $line -> name special]} {
      set pin [expr {$special eq "" ? $name : ""}]
      set shape {}
    } elseif {$in_pins && $pin ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
      if {$shape ne ""} {
        utl::error FLW 911 "Reference pin $pin has more than one shape."
      }
      set shape [list $layer $x1 $y1 $x2 $y2]
    } elseif {$in_pins && $pin ne "" && [regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $line -> x y]} {
      if {$shape eq ""} {
        utl::error FLW 912 "Reference pin $pin has no shape."
      }
      lassign $shape layer x1 y1 x2 y2
      set centre [list [expr {($x + ($x1 + $x2) / 2.0) / $units}] [expr {($y + ($y1 + $y2) / 2.0) / $units}]]
      set size   [list [expr {($x2 - $x1) / $units}] [expr {($y2 - $y1) / $units}]]
      place_pin -pin_name [regsub -all {\\} $pin {}] -layer $layer -location $centre -pin_size $size
      incr placed
      set pin ""
    }
  }
  close $channel

  set signal_pins 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$placed != $signal_pins} {
    utl::error FLW 913 "Placed $placed pins from $::env(PIN_REFERENCE_DEF), the block has $signal_pins."
  }
  puts "Pins: $placed signal pins placed as in $::env(PIN_REFERENCE_DEF)"
}
