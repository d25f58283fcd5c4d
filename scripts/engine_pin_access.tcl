# ----------------------------------------------------------------------------
# engine_pin_access.tcl
# Top-side pin access and routing of the engine abstract
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set out      $::env(ACCESS_OUT)

set_thread_count $::env(ACCESS_THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(ACCESS_LEF)

set db     [ord::get_db]
set engine [$db findMaster gd_engine]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
if {$engine eq "NULL"} {
  puts "FAIL  $::env(ACCESS_LEF) holds no gd_engine"
  exit 1
}

# ============================================================================
# Die
# ============================================================================

# The engine stands where the top places its copies: x 72.576 um, and y on
# the 0.192 um grid that both levels' M4 and M6 tracks share. The die has
# the top's width and origin, so the platform's tracks fall as at the top.
set chip  [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip engine_pin_access]
set dbu   [$block getDbUnitsPerMicron]

set engine_x      72.576
set engine_y      1.152
set engine_width  [expr {double([$engine getWidth]) / $dbu}]
set engine_height [expr {double([$engine getHeight]) / $dbu}]
set die_width     335.340
set die_height    [expr {ceil(($engine_y + $engine_height + 1.08) / 0.27) * 0.27}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1.080 1.080 [expr {$die_width - 1.080}] [expr {$die_height - 1.080}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set instance [odb::dbInst_create $block $engine u_engine]
$instance setOrigin [expr {round($engine_x * $dbu)}] [expr {round($engine_y * $dbu)}]
$instance setPlacementStatus FIRM

# ============================================================================
# One buffer on every engine pin
# ============================================================================

# Each buffer stands a few microns off the pin's edge, at its height, and
# drives an input pin or takes an output pin.
set pins 0
foreach mterm [$engine getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box  [$mterm getBBox]
  set west [expr {[$box xMin] < [$engine getWidth] / 2}]
  set y    [expr {$engine_y + double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set row  [expr {int(floor(($y - 1.080) / 0.270))}]
  set step [expr {($pins % 4) * 0.54}]
  set x    [expr {$west ? $engine_x - 2.16 - $step : $engine_x + $engine_width + 1.08 + $step}]

  set name [$mterm getName]
  set net  [odb::dbNet_create $block net_$pins]
  set cell [odb::dbInst_create $block $buffer buffer_$pins]
  $cell setOrigin [expr {round($x * $dbu)}] [expr {round((1.080 + $row * 0.270) * $dbu)}]
  $cell setPlacementStatus PLACED
  [$instance findITerm $name] connect $net
  if {[$mterm getIoType] eq "OUTPUT"} {
    [$cell findITerm A] connect $net
  } else {
    [$cell findITerm Y] connect $net
  }
  incr pins
}
detailed_placement
puts "Pin access: $pins engine pins, each on a buffer"

# ============================================================================
# Access points and routing
# ============================================================================

# pin_access stops at the first pin without an access point, and its
# message in the log names them all.
set_routing_layers -signal M2-M7
set failed [catch {pin_access} message]

set missing {}
set layers  {}
foreach iterm [$instance getITerms] {
  if {[$iterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  dict incr layers [[$shape getTechLayer] getName]
  if {[llength [$iterm getPrefAccessPoints]] == 0} {
    lappend missing [[$iterm getMTerm] getName]
  }
}

set report [open $out/pin_access.txt w]
foreach {layer count} $layers {
  puts $report "pins on $layer: $count"
}
if {$failed} {
  puts $report "FAIL  pin access stopped ($message): engine pins without an access point, listed in the log"
} elseif {[llength $missing] > 0} {
  puts $report "FAIL  [llength $missing] of $pins engine pins have no access point, first [lrange $missing 0 9]"
} else {
  puts $report "PASS  every one of $pins engine pins has an access point"
}

# The nets are routed too, so that the access points are seen to connect.
if {!$failed && [llength $missing] == 0} {
  global_route -guide_file $out/route.guide
  detailed_route -output_drc $out/route_drc.rpt
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  set violations 0
  if {[file exists $out/route_drc.rpt]} {
    set channel [open $out/route_drc.rpt]
    set violations [regexp -all {violation type:} [read $channel]]
    close $channel
  }
  if {$unrouted > 0 || $violations > 0} {
    puts $report "FAIL  routing left $unrouted of $pins nets unrouted and $violations violations"
  } else {
    puts $report "PASS  all $pins nets routed with no violation"
  }
  write_def $out/pin_access.def
}
close $report

set channel [open $out/pin_access.txt]
set text [read $channel]
close $channel
puts -nonewline $text
if {[string match *FAIL* $text]} {
  exit 1
}
