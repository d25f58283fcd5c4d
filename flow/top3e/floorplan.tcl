# ----------------------------------------------------------------------------
# floorplan.tcl
# Engine stack, SRAM columns, level table and placement regions
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ============================================================================
# Macro classes
# ============================================================================

set engines     {}
set samples     {}
set reliability {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master eq "gd_engine"} {
    if {![regexp {g_engine\\?\[([0-9]+)} $name -> index]} {
      utl::error FLW 941 "Engine instance $name has no index."
    }
    lappend engines [list $index $name]
  } elseif {$master eq "fakeram_256x64"} {
    if {![regexp {g_macro\\?\[([0-9]+)} $name -> index]} {
      utl::error FLW 942 "Macro $name has no index."
    }
    if {[string match u_samples.* $name]} {
      lappend samples [list $index $name]
    } elseif {[string match u_store.* $name]} {
      lappend reliability [list $index $name]
    } else {
      utl::error FLW 943 "Macro $name belongs to no known store."
    }
  }
}
set engines     [lmap item [lsort -integer -index 0 $engines] {lindex $item 1}]
set samples     [lmap item [lsort -integer -index 0 $samples] {lindex $item 1}]
set reliability [lmap item [lsort -integer -index 0 $reliability] {lindex $item 1}]
if {[llength $engines] != 3 || [llength $samples] != 8 || [llength $reliability] != 6} {
  utl::error FLW 944 "Expected 3 engines, 8 sample and 6 reliability macros, found\
    [llength $engines], [llength $samples] and [llength $reliability]."
}

# ============================================================================
# Geometry
# ============================================================================

set core        [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_right  [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top    [microns [$core yMax]]
set site_width  0.054
set keepout     3.0

set engine_master [[ord::get_db] findMaster gd_engine]
set engine_width  [microns [$engine_master getWidth]]
set engine_height [microns [$engine_master getHeight]]
set sram_master   [[ord::get_db] findMaster fakeram_256x64]
set sram_width    [microns [$sram_master getWidth]]
set sram_height   [microns [$sram_master getHeight]]

# Places on a grid of the given pitch, in database units
proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# A soft keep-out in front of a pin edge
proc keep_out {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  $blockage setSoft
}

proc place_fixed {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
}

# ============================================================================
# Engines
# ============================================================================

# The engine's pins lie on its own M4 and M6 tracks. They fall on the top's
# tracks when the engine's y is a multiple of both pitches (0.192 um), and
# its vertical tracks align at an x on the M3, M5 and M7 pitches, which
# ENGINE_X is. The engines are stacked from the north edge of the core on
# that grid, the first engine in the south row, and leave a channel along
# the south edge for the clock trunk and the nets between the two regions.
set tech        [ord::get_db_tech]
set track_grid  0.192
set engine_x    $::env(ENGINE_X)
set engine_step [snap_up $engine_height $track_grid]
set engine_top  [snap_down [expr {$core_top - $engine_height}] $track_grid]
set engine_y    [expr {$engine_top - 2 * $engine_step}]
set channel_top $engine_y
if {$channel_top - $core_bottom < 4.32} {
  utl::error FLW 945 [format "Three engine rows of %.3f um leave a south channel of %.3f um." \
    $engine_step [expr {$channel_top - $core_bottom}]]
}
foreach pitch {0.036 0.048 0.064} {
  if {abs($engine_x / $pitch - round($engine_x / $pitch)) > 1e-6} {
    utl::error FLW 946 "Engine x $engine_x um is off the $pitch um track pitch."
  }
}

set engine_rows {}
foreach name $engines {
  set y [expr {$engine_y + [llength $engine_rows] * $engine_step}]
  place_fixed $name $engine_x $y R0
  lappend engine_rows $y
  puts [format "Engine %-24s at %8.3f %8.3f" $name $engine_x $y]
}
puts [format "South channel: %.3f um (%d rows) under the engines" [expr {$channel_top - $core_bottom}] \
        [expr {int(($channel_top - $core_bottom) / 0.27 + 1e-6)}]]
set engine_right [expr {$engine_x + $engine_width}]

# Every signal pin of the engine must lie on a track of the top.
set off_track 0
foreach name $engines y $engine_rows {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        set grid  [$block findTrackGrid [$tech findLayer $layer]]
        if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2 + [dbu $y]}]
          set grids  [$grid getGridY]
        } else {
          set centre [expr {([$box xMin] + [$box xMax]) / 2 + [dbu $engine_x]}]
          set grids  [$grid getGridX]
        }
        if {[lsearch -exact -integer $grids $centre] < 0} {
          incr off_track
        }
      }
    }
  }
}
if {$off_track > 0} {
  utl::error FLW 947 "$off_track engine pin shapes lie off the top's tracks."
}

# Each engine has pins on its west and east edges.
foreach y $engine_rows {
  keep_out [expr {$engine_x - $keepout}] $y $engine_x [expr {$y + $engine_height}]
  keep_out $engine_right $y [expr {$engine_right + $keepout}] [expr {$y + $engine_height}]
}

# ============================================================================
# Level table
# ============================================================================

# Each of the 384 level nets runs from its driver to the same pin of the
# three engines, 107 um along their west edges, and all of them pass the
# middle engine's edge together. Repair buffered every engine pin of them
# for slew and length, and the 900 or so buffers and their extra nets
# choked the west channel at global routing. The table has two cycles, so
# each net gets one strong driver and one buffer, which drives all three
# pins, and repair only sizes them. Buffers pulled back in front of the
# middle engine crowded the channel further, and routes around it left
# three nets at 364 to 374 ps of slew against the pins' 320.
set level_driver [[ord::get_db] findMaster $::env(LEVEL_DRIVER)]
set level_buffer [[ord::get_db] findMaster $::env(LEVEL_BUFFER)]
set first [$block findInst [lindex $engines 0]]
set level_nets 0
foreach iterm [$first getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {![string match {levels\[*} $pin]} {
    continue
  }
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [regexp {^INVx} [[[$other getInst] getMaster] getName]]} {
      [$other getInst] swapMaster $level_driver
    }
  }

  set buffer [odb::dbInst_create $block $level_buffer "level_buffer_$level_nets"]
  set branch [odb::dbNet_create $block "level_branch_$level_nets"]
  foreach name $engines {
    set load [[$block findInst $name] findITerm $pin]
    $load disconnect
    $load connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $net setDoNotTouch 1
  $branch setDoNotTouch 1
  incr level_nets
}
puts "Level table: $level_nets nets to the engines, each through one buffer"

# ============================================================================
# Sample buffer, west
# ============================================================================

# Three columns of 3, 3 and 2 macros, flush with the north edge of the
# core and on a 2.16 um grid (rows and M4 tracks), leave a strip in the
# south for the pins and logic there. The first column faces east and the
# second west, across one channel; the third faces east, into the channel
# in front of the engines. The width left over is split evenly between the
# two channels, less a gap of ten sites between the second and third
# columns, whose obstructions would otherwise stand closer than the M4
# spacing.
set pin_grid  2.160
set sram_step [snap_up [expr {$sram_height + 1.0}] $pin_grid]
set channel   [snap_down [expr {($engine_x - $core_left - 3 * $sram_width) / 2}] $site_width]
if {$channel < 2 * $keepout + 4.0} {
  utl::error FLW 948 [format "The west channels would be %.3f um wide." $channel]
}
set sample_top [snap_down [expr {$core_top - $sram_height}] $pin_grid]
set third_x [snap_down [expr {$engine_x - $channel - $sram_width}] $site_width]
set columns [list \
  [list $core_left MY [lrange $samples 0 2]] \
  [list [snap_down [expr {$third_x - $sram_width - 0.54}] $site_width] R0 [lrange $samples 3 5]] \
  [list $third_x MY [lrange $samples 6 7]]]
puts [format "Sample buffer: channels of %.3f um" $channel]

foreach column $columns {
  lassign $column x orient names
  set y $sample_top
  foreach name $names {
    place_fixed $name $x $y $orient
    if {$orient eq "MY"} {
      keep_out [expr {$x + $sram_width}] $y [expr {$x + $sram_width + $keepout}] [expr {$y + $sram_height}]
    } else {
      keep_out [expr {$x - $keepout}] $y $x [expr {$y + $sram_height}]
    }
    puts [format "Sample buffer %-36s at %8.3f %8.3f %s" $name $x $y $orient]
    set y [expr {$y - $sram_step}]
  }
}

# ============================================================================
# Reliability store, east
# ============================================================================

# Macros e and e + 3 serve engine e and stand in its row, centred on it.
# The west column faces the engines, the east column the output unit at
# the east edge, and the width left over is split between the channels.
set channel [snap_down [expr {($core_right - $engine_right - 2 * $sram_width) / 2}] $site_width]
if {$channel < 2 * $keepout + 4.0} {
  utl::error FLW 949 [format "The east channels would be %.3f um wide." $channel]
}
set west_x [snap_up [expr {$engine_right + $channel}] $site_width]
set east_x [expr {$west_x + $sram_width}]
puts [format "Reliability store: channels of %.3f um" $channel]

foreach row $engine_rows index {0 1 2} {
  set y [snap_down [expr {$row + ($engine_height - $sram_height) / 2}] $pin_grid]
  foreach name [list [lindex $reliability $index] [lindex $reliability [expr {$index + 3}]]] \
          x [list $west_x $east_x] orient {R0 MY} {
    place_fixed $name $x $y $orient
    if {$orient eq "MY"} {
      keep_out [expr {$x + $sram_width}] $y [expr {$x + $sram_width + $keepout}] [expr {$y + $sram_height}]
    } else {
      keep_out [expr {$x - $keepout}] $y $x [expr {$y + $sram_height}]
    }
    puts [format "Reliability store %-32s at %8.3f %8.3f %s" $name $x $y $orient]
  }
}

# ============================================================================
# West and east regions
# ============================================================================

# The engines leave the top's logic two regions, joined by the south
# channel. Without a guide the placer spreads each unit over both and fills
# the channel with logic, so every register of the reliability store, the
# output unit and the sequencer, which takes the stall from the output unit
# and drives the engines' run pins on their east edge, is bound to the east
# region and every other register to the west. The channel is left to the
# clock and the crossing buffers.
# A logic cell goes with the registers, macro pins and ports that it feeds,
# or where those lie on both sides, with those that feed it.
set east_units {u_store.* u_output.* u_sequencer.*}

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "BLOCK" || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

# side of a register, macro pin or port
proc pin_side {iterm east_units engine_right} {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "gd_engine"} {
    return [expr {[[$iterm getBBox] xMin] >= $engine_right - 1000 ? "east" : "west"}]
  }
  foreach pattern $east_units {
    if {[string match $pattern $name]} {
      return east
    }
  }
  return west
}
proc port_side {bterm} {
  set name [$bterm getName]
  if {[string match llr_* $name] || ([regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> kind bit] && $bit >= 8)} {
    return east
  }
  return west
}

set engine_right_dbu [dbu $engine_right]
set cells {}
foreach inst [$block getInsts] {
  if {![is_sequential $inst] && ![[$inst getMaster] isPad]} {
    lappend cells $inst
  }
}

# Walks from the loads back to the drivers (fanin) or from the drivers on
# to the loads (fanout) through logic cells, and marks each cell with the
# side of every register, macro pin or port at the end.
proc reach {direction east_units engine_right} {
  set block [ord::get_db_block]
  set marks {}
  set queue {}
  foreach inst [$block getInsts] {
    if {![is_sequential $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {($direction eq "fanin" && [$iterm isInputSignal]) || ($direction eq "fanout" && [$iterm isOutputSignal])} {
        lappend queue [list $net [pin_side $iterm $east_units $engine_right]]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {($direction eq "fanin" && [$bterm getIoType] eq "OUTPUT") || ($direction eq "fanout" && [$bterm getIoType] eq "INPUT")} {
      lappend queue [list $net [port_side $bterm]]
    }
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net side
    if {[dict exists $seen $net,$side]} {
      continue
    }
    dict set seen $net,$side 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_sequential $inst]} {
        continue
      }
      if {($direction eq "fanin" && [$iterm isOutputSignal]) || ($direction eq "fanout" && [$iterm isInputSignal])} {
        dict set marks $inst $side 1
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next eq "NULL" || [$next getSigType] in {POWER GROUND CLOCK}} {
            continue
          }
          if {($direction eq "fanin" && [$other isInputSignal]) || ($direction eq "fanout" && [$other isOutputSignal])} {
            lappend queue [list $next $side]
          }
        }
      }
    }
  }
  return $marks
}

set to_loads   [reach fanin $east_units $engine_right_dbu]
set from_drive [reach fanout $east_units $engine_right_dbu]

set side {}
foreach inst [$block getInsts] {
  if {[is_sequential $inst] && [[$inst getMaster] getType] ne "BLOCK"} {
    set east 0
    foreach pattern $east_units {
      if {[string match $pattern [$inst getName]]} {
        set east 1
      }
    }
    dict set side $inst [expr {$east ? "east" : "west"}]
  }
}
set open {}
foreach inst $cells {
  foreach marks [list $to_loads $from_drive] {
    if {[dict exists $marks $inst] && [dict size [dict get $marks $inst]] == 1} {
      dict set side $inst [lindex [dict keys [dict get $marks $inst]] 0]
      break
    }
  }
  if {![dict exists $side $inst]} {
    lappend open $inst
  }
}

# A cell that both sides feed and read goes with most of the cells and
# pins that it is wired to, so that its nets cross the engines as seldom
# as they can. Taken over a few rounds, since such cells often feed each
# other.
proc neighbour_side {inst side east_units engine_right} {
  set votes [dict create west 0 east 0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 50} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} {
        continue
      }
      if {[[$cell getMaster] getType] eq "BLOCK"} {
        dict incr votes [pin_side $other $east_units $engine_right]
      } elseif {[dict exists $side $cell]} {
        dict incr votes [dict get $side $cell]
      }
    }
    foreach bterm [$net getBTerms] {
      dict incr votes [port_side $bterm]
    }
  }
  if {[dict get $votes east] == [dict get $votes west]} {
    return ""
  }
  return [expr {[dict get $votes east] > [dict get $votes west] ? "east" : "west"}]
}
set undecided [llength $open]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $open {
    set choice [neighbour_side $inst $side $east_units $engine_right_dbu]
    if {$choice ne ""} {
      dict set side $inst $choice
    }
  }
}
puts "Regions: $undecided logic cells reach both sides and go with most of their neighbours"
set cells [concat $cells [dict keys $side]]
set cells [lsort -unique $cells]

# A net whose loads lie on the other side of the engines from its driver
# gets a pair of buffers, one at each end of the south channel, joined by a
# net of their own along it. Repair otherwise buffers such a net as one
# tree drawn over the engines, whose buffers then land on either side and
# cross over and back. The pair and its net stay dont_touch through global
# placement, which removes other buffers.
set crossing_master [[ord::get_db] findMaster $::env(CROSSING_BUFFER)]
set crossings 0
set mouth {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq "scan_en"} {
    continue
  }

  # Clocks are left to the tree. Scan ports and the engines' chain pins are
  # wired again when the chains are stitched.
  set scan 0
  foreach bterm [$net getBTerms] {
    if {[regexp {^(scan_|clk$|pclk$)} [$bterm getName]]} {
      set scan 1
    }
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {([[[$iterm getInst] getMaster] getName] eq "gd_engine" && [string match scan_* $pin])
        || [[$iterm getMTerm] getSigType] eq "CLOCK" || $pin in {CLK clk}} {
      set scan 1
    }
  }
  if {$scan} {
    continue
  }
  set from ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set from [port_side $bterm]
    }
  }
  set far {}
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set from [expr {[[$inst getMaster] getType] eq "BLOCK" ? [pin_side $iterm $east_units $engine_right_dbu] :
                      ([dict exists $side $inst] ? [dict get $side $inst] : "west")}]
    } elseif {[$iterm isInputSignal]} {
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend loads [list $iterm [pin_side $iterm $east_units $engine_right_dbu]]
      } else {
        lappend loads [list $iterm [expr {[dict exists $side $inst] ? [dict get $side $inst] : "west"}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list $bterm [port_side $bterm]]
    }
  }
  if {$from eq ""} {
    continue
  }
  foreach item $loads {
    if {[lindex $item 1] ne $from} {
      lappend far [lindex $item 0]
    }
  }
  if {![llength $far]} {
    continue
  }
  set launch [odb::dbInst_create $block $crossing_master "crossing_launch_$crossings"]
  set buffer [odb::dbInst_create $block $crossing_master "crossing_buffer_$crossings"]
  set wire   [odb::dbNet_create $block "crossing_wire_$crossings"]
  set branch [odb::dbNet_create $block "crossing_net_$crossings"]
  foreach term $far {
    $term disconnect
    $term connect $branch
  }
  [$launch findITerm A] connect $net
  [$launch findITerm Y] connect $wire
  [$buffer findITerm A] connect $wire
  [$buffer findITerm Y] connect $branch
  $launch setDoNotTouch 1
  $buffer setDoNotTouch 1
  $wire setDoNotTouch 1
  dict set mouth $launch $from
  dict set mouth $buffer [expr {$from eq "west" ? "east" : "west"}]
  incr crossings
}
puts "Regions: $crossings nets cross the engines, each through a pair of buffers"

# The logic regions stop short of the core edges, where the placer puts
# the port buffers, which join no region. The crossing buffers stand at the
# channel's two ends, beside it in the west and east regions, so that each
# pair's net runs straight along the channel and every other net of a
# region stays off the engines.
set margin 2.16
set mouth_width 16.2
set west_mouth [expr {$engine_x - $mouth_width}]
set east_mouth [expr {$engine_right + $mouth_width}]
set low  [expr {$core_bottom + $margin}]
set high [expr {$core_top - $margin}]
set regions {}
foreach name {west_logic east_logic west_mouth east_mouth} boxes [list \
    [list [list [expr {$core_left + $margin}] $channel_top $engine_x $high] \
          [list [expr {$core_left + $margin}] $low $west_mouth $channel_top]] \
    [list [list $engine_right $channel_top [expr {$core_right - $margin}] $high] \
          [list $east_mouth $low [expr {$core_right - $margin}] $channel_top]] \
    [list [list $west_mouth $core_bottom $engine_x $channel_top]] \
    [list [list $engine_right $core_bottom $east_mouth $channel_top]]] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  }
  dict set regions $name [odb::dbGroup_create $region $name]
}
set counts [dict create west 0 east 0]
foreach inst $cells {
  set name [expr {[dict exists $side $inst] ? [dict get $side $inst] : "west"}]
  [dict get $regions ${name}_logic] addInst $inst
  dict incr counts $name
}
dict for {inst name} $mouth {
  [dict get $regions ${name}_mouth] addInst $inst
}
puts "Regions: [dict get $counts west] cells west and [dict get $counts east] east of the engines"
