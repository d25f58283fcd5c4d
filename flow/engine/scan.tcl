# ----------------------------------------------------------------------------
# scan.tcl
# Engine scan swap, chains and scan enable tree
# ----------------------------------------------------------------------------

# The flow sources this file after the floorplan, where every flop is
# swapped for its scan twin, after the first global placement, where the
# four chains are stitched by location, and after the second.

namespace eval engine_scan {
  variable block [ord::get_db_block]
  variable db    [ord::get_db]
}

proc engine_scan::net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  return $net
}

proc engine_scan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Removes the cells that drove a net which no longer has a load, and then
# those behind them, such as the tie cell of a tied-off port.
proc engine_scan::remove_unloaded {net} {
  while {[$net getBTermCount] == 0 && [$net getITermCount] == 1} {
    set drive [driver $net]
    if {$drive eq ""} {
      break
    }
    set inst [$drive getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [net_of $iterm] ne ""} {
        lappend inputs [net_of $iterm]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {[llength $inputs] != 1} {
      return
    }
    set net [lindex $inputs 0]
  }
  if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
  }
}

# Follows a clock pin back through buffers, inverters and clock gates to a
# port: returns the port's name, or an empty string.
proc engine_scan::clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [net_of $iterm]
    if {$net eq ""} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set drive [driver $net]
    if {$drive eq ""} {
      return ""
    }
    set inst   [$drive getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst getFirstInput]
    } else {
      return ""
    }
  }
  return ""
}

proc engine_scan::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Swap after the floorplan
# ============================================================================

# The engine has no reset synchronizer, so every flop takes part.
proc engine_scan::swap {} {
  variable block
  variable db

  set scan_en [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} $master -> size vt]} {
      if {[regexp {^(DFF|DHL|DLL)} $master]} {
        utl::error FLW 941 "Flop [$inst getName] ($master) has no rising-edge scan twin."
      }
      continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_${vt}]
    set name [$inst getName]
    set copy [odb::dbInst_create $block $twin ${name}__scan]
    foreach pin {CLK D QN} {
      set net [net_of [$inst findITerm $pin]]
      if {$net ne ""} {
        [$copy findITerm $pin] connect $net
      }
    }
    [$copy findITerm SE] connect $scan_en
    odb::dbInst_destroy $inst
    $copy rename $name
    incr swapped
  }
  puts "Scan: $swapped flops swapped for their scan twins"
}

# ============================================================================
# Stitching after global placement
# ============================================================================

# The chains run west to east, from scan_in[k] on the west edge to
# scan_out[k] on the east edge, one in each of four horizontal bands of
# equal flop count, chain 0 in the north. Within a band, the flops behind
# one clock gate stay together, because neighbours on different gated
# branches of the tree differ in clock arrival and each such link needs
# hold buffers. Groups follow each other by their mean x, and the flops of
# a group snake through it in columns.
proc engine_scan::stitch {} {
  variable block

  set items {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master]} {
      utl::error FLW 942 "Flop [$inst getName] ($master) was not swapped."
    }
    if {![regexp {^SDFH} $master]} {
      continue
    }
    if {[net_of [$inst findITerm SI]] ne ""} {
      utl::error FLW 943 "Flop [$inst getName] is already stitched."
    }
    if {[clock_port [$inst findITerm CLK]] ne "clk"} {
      utl::error FLW 944 "Clock of flop [$inst getName] comes from no clk port."
    }
    lassign [centre $inst] x y
    lappend items [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
  }

  set count $::env(SCAN_CHAINS)
  set items [lsort -integer -decreasing -index 2 $items]
  set total [llength $items]
  set column [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set band  [lrange $items $first $last]

    set groups {}
    foreach item $band {
      dict lappend groups [lindex $item 3] $item
    }
    set ordered {}
    dict for {clock members} $groups {
      set xs [lmap item $members {lindex $item 1}]
      lappend ordered [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $members]
    }
    set flops {}
    foreach group [lsort -real -index 0 $ordered] {
      set snake {}
      foreach item [lindex $group 1] {
        lassign $item inst x y
        set index [expr {$x / $column}]
        lappend snake [list $inst $index [expr {$index % 2 ? -$y : $y}] $x]
      }
      foreach item [lsort -integer -index 1 [lsort -integer -index 2 $snake]] {
        lappend flops [lindex $item 0]
      }
    }
    link_chain $chain $flops
  }
}

proc engine_scan::link_chain {number flops} {
  variable block

  set scan_in [$block findBTerm "scan_in\[$number\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$number\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [net_of $output]
    if {$net eq ""} {
      set net [odb::dbNet_create $block "[$inst getName]__scan_out"]
      $output connect $net
    }
  }

  # The port was tied low until now.
  set scan_out [$block findBTerm "scan_out\[$number\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    remove_unloaded $tied
  }
  $scan_out connect $net
  puts "Scan: chain $number has [llength $flops] flops"
}

# ============================================================================
# Scan enable tree
# ============================================================================

# Buffers of the first level drive up to 24 pins each, in groups made by
# halving the loads along the longer side; each further level drives up to
# 12 buffers of the level below, until the port drives at most 12. The tree
# stays dont_touch through the second global placement, which removes every
# buffer that it may touch before it starts; repair then sizes it.
proc engine_scan::groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set half [expr {[llength $items] / 2}]
  return [concat [groups [lrange $items 0 [expr {$half - 1}]] $limit] [groups [lrange $items $half end] $limit]]
}

proc engine_scan::enable_tree {} {
  variable block
  variable db

  set port [$block findBTerm scan_en]
  set root [$port getNet]
  set loads {}
  foreach iterm [$root getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend loads [list $iterm $x $y]
  }

  set tree {}
  set level 0
  set limit 24
  while {[llength $loads] > 12} {
    set master [$db findMaster [expr {$level == 0 ? "BUFx4_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]]
    set drivers {}
    set index 0
    foreach group [groups $loads $limit] {
      set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
      set net    [odb::dbNet_create $block "scan_en_${level}_$index"]
      set xs [lmap item $group {lindex $item 1}]
      set ys [lmap item $group {lindex $item 2}]
      set x  [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
      set y  [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach item $group {
        [lindex $item 0] connect $net
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      lappend tree $buffer $net
      lappend drivers [list [$buffer findITerm A] $x $y]
      incr index
    }
    puts "Scan: scan_en level $level, [llength $drivers] buffers for [llength $loads] pins"
    set loads $drivers
    set limit 12
    incr level
  }
  foreach object $tree {
    $object setDoNotTouch 1
  }
}

proc engine_scan::release_tree {} {
  variable block

  set count 0
  foreach inst [$block getInsts] {
    if {[string match scan_en_buffer_* [$inst getName]]} {
      $inst setDoNotTouch 0
      [[$inst findITerm Y] getNet] setDoNotTouch 0
      incr count
    }
  }
  puts "Scan: $count scan_en tree buffers released for repair"
}

# ============================================================================
# Stage
# ============================================================================

set scan_flop {}
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {$scan_flop eq "" && [regexp {^SDF} [$master getName]]} {
    set scan_flop $inst
  }
  if {[$master getType] eq "CORE" && ![$inst isPlaced]} {
    incr unplaced
  }
}
set tree_root [[ord::get_db_block] findInst scan_en_buffer_0_0]

if {$scan_flop eq ""} {
  engine_scan::swap

  # The level table's multicycle names the swapped flops, which are new
  # objects, so the constraints are read again.
  read_sdc $::env(BLOCK_SDC)
} elseif {$tree_root eq "NULL"} {
  # Every pin is fixed at the floorplan, so the flow skips its placement
  # without pins and the stitch needs one of its own.
  if {$unplaced > 0} {
    global_placement -density [place_density_with_lb_addon] \
      -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
      -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
  }
  engine_scan::stitch
  engine_scan::enable_tree
} else {
  engine_scan::release_tree
}
