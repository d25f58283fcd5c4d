# ----------------------------------------------------------------------------
# scan.tcl
# Scan flop swap, chain stitching and scan enable tree
# ----------------------------------------------------------------------------

# The flow sources this file after the floorplan, where every flop is
# swapped for its scan twin, after the first global placement, where the
# chains are stitched by location, and after the second.

namespace eval scan {
  variable block [ord::get_db_block]
  variable db    [ord::get_db]
}

proc scan::net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  return $net
}

proc scan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Removes the cells that drove a net which no longer has a load, and then
# those behind them, such as the buffer and tie cell of a tied-off port.
proc scan::remove_unloaded {net} {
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

# Follows a pin back through buffers and inverters (and clock gates, for a
# clock pin) to a port or a flop output: returns {port NAME}, {flop INST}
# or {logic INST}.
proc scan::origin {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [net_of $iterm]
    if {$net eq ""} {
      return {none {}}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set drive [driver $net]
    if {$drive eq ""} {
      return {none {}}
    }
    set inst   [$drive getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return [list flop $inst]
    } elseif {[regexp {^ICG} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst getFirstInput]
    } else {
      return [list logic $inst]
    }
  }
  return {none {}}
}

# Reset synchronizers are no part of any chain and keep their plain flops:
# the flops whose data comes from a reset port, and those that follow them.
proc scan::reset_flops {} {
  variable block

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set found {}
  foreach inst $flops {
    lassign [origin [$inst findITerm D]] kind from
    if {$kind eq "port" && $from in $::env(RESET_PORTS)} {
      dict set found $inst 1
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst $flops {
      if {[dict exists $found $inst]} {
        continue
      }
      lassign [origin [$inst findITerm D]] kind from
      if {$kind eq "flop" && [dict exists $found $from]} {
        dict set found $inst 1
        set grown 1
      }
    }
  }
  return $found
}

# ============================================================================
# Swap after the floorplan
# ============================================================================

proc scan::swap {} {
  variable block
  variable db

  set scan_en [[$block findBTerm scan_en] getNet]
  set resync  [reset_flops]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $resync $inst]} {
      continue
    }
    if {![regexp {^DFF(H|L)QNx([0-9])_ASAP7_75t_(L|SL)$} $master -> edge size vt]} {
      if {[regexp {^(DFF|DHL|DLL)} $master]} {
        utl::error FLW 921 "Flop [$inst getName] ($master) has no scan twin."
      }
      continue
    }
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_${vt}]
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
  puts "Scan: $swapped flops swapped for their scan twins, [dict size $resync] reset synchronizer flops kept"
}

# ============================================================================
# Stitching after global placement
# ============================================================================

proc scan::stitch {} {
  variable block
  variable db

  # scan flops and their clocks
  set resync [reset_flops]
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $resync $inst]} {
      continue
    }
    if {[regexp {^DFF} $master]} {
      utl::error FLW 922 "Flop [$inst getName] ($master) was not swapped."
    }
    if {![regexp {^SDF(H|L)} $master -> edge]} {
      continue
    }
    if {$edge eq "L"} {
      utl::error FLW 923 "Flop [$inst getName] is clocked on the falling edge; chains need lockup latches."
    }
    if {[net_of [$inst findITerm SI]] ne ""} {
      utl::error FLW 924 "Flop [$inst getName] is already stitched."
    }
    lassign [origin [$inst findITerm CLK]] kind clock
    if {$kind ne "port"} {
      utl::error FLW 925 "Clock of flop [$inst getName] comes from no port."
    }
    dict set flops $inst $clock
  }

  # A synchronizer's first stage is followed in its chain by its second
  # stage, so it feeds no other flop and ends no chain.
  set readers {}
  set fed {}
  dict for {inst clock} $flops {
    lassign [origin [$inst findITerm D]] kind from
    if {$kind eq "flop" && [dict exists $flops $from]} {
      dict lappend readers $from $inst
      dict set fed $inst $from
    }
  }
  set follower {}
  set second {}
  dict for {inst from} $fed {
    if {[dict get $flops $from] ne [dict get $flops $inst]} {
      set next [expr {[dict exists $readers $inst] ? [dict get $readers $inst] : {}}]
      if {[llength $next] == 1 && [dict get $flops $next] eq [dict get $flops $inst]} {
        dict set follower $inst $next
        dict set second $next 1
      }
    }
  }

  # group by clock; chain 15 takes the APB clock, chains 0 to 14 the core
  set core {}
  set apb  {}
  dict for {inst clock} $flops {
    if {[dict exists $second $inst]} {
      continue
    }
    switch -- $clock {
      clk     { lappend core $inst }
      pclk    { lappend apb $inst }
      default { utl::error FLW 926 "Flop [$inst getName] is clocked by $clock, which no chain takes." }
    }
  }
  puts "Scan: [dict size $flops] flops, [dict size $resync] reset synchronizer flops left out,\
        [dict size $follower] synchronizers kept in order"

  set chains [expr {$::env(SCAN_CHAINS) - 1}]
  set number 0
  foreach slice [slices $core $chains $follower] {
    link_chain $number $slice $follower
    incr number
  }
  link_chain $number [lindex [slices $apb 1 $follower] 0] $follower
}

proc scan::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits the flops into vertical slices of equal count, west to east. Each
# slice is walked north in its west half and back south in its east half,
# so its chain starts and ends near the south edge. Flops behind one clock
# gate stay together, because neighbours on different gated branches of the
# tree differ in clock arrival and each such link needs hold buffers.
proc scan::slices {insts count follower} {
  set items {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set weight [expr {[dict exists $follower $inst] ? 2 : 1}]
    set clock  [[[$inst findITerm CLK] getNet] getName]
    lappend items [list $inst $x $y $weight $clock]
  }
  set items [lsort -integer -index 1 $items]
  set total 0
  foreach item $items {
    incr total [lindex $item 3]
  }

  set result {}
  set taken 0
  set slice {}
  set index 0
  foreach item $items {
    lappend slice $item
    incr taken [lindex $item 3]
    if {$taken >= ($index + 1) * $total / double($count) && $index < $count - 1} {
      lappend result $slice
      set slice {}
      incr index
    }
  }
  lappend result $slice

  set ordered {}
  foreach slice $result {
    set middle [lindex $slice [expr {[llength $slice] / 2}] 1]
    set groups {}
    foreach item $slice {
      dict lappend groups [lindex $item 4] $item
    }
    set west {}
    set east {}
    dict for {clock members} $groups {
      set xs [lmap item $members {lindex $item 1}]
      set ys [lmap item $members {lindex $item 2}]
      set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
      set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
      if {$cx < $middle} {
        lappend west [list $cy $members]
      } else {
        lappend east [list $cy $members]
      }
    }
    set chain {}
    foreach group [lsort -real -increasing -index 0 $west] {
      lappend chain {*}[lsort -integer -increasing -index 2 [lindex $group 1]]
    }
    foreach group [lsort -real -decreasing -index 0 $east] {
      lappend chain {*}[lsort -integer -decreasing -index 2 [lindex $group 1]]
    }
    lappend ordered [lmap item $chain {lindex $item 0}]
  }
  return $ordered
}

proc scan::link_chain {number insts follower} {
  variable block

  set chain {}
  foreach inst $insts {
    lappend chain $inst
    if {[dict exists $follower $inst]} {
      lappend chain [dict get $follower $inst]
    }
  }

  set scan_in [$block findBTerm "scan_in\[$number\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$number\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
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
  puts "Scan: chain $number has [llength $chain] flops"
}

# ============================================================================
# Scan enable tree
# ============================================================================

# Buffers of the first level drive up to 24 pins each, in groups made by
# halving the loads along the longer side; each further level drives up to
# 12 buffers of the level below, until the port drives at most 12. The tree
# stays dont_touch through the second global placement, which removes every
# buffer that it may touch before it starts; repair then sizes it.
proc scan::groups {items limit} {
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

proc scan::enable_tree {} {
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

proc scan::release_tree {} {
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

# Swap at the floorplan, stitch after the first global placement, and free
# the scan enable tree for repair after the second.
set scan_flop {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    set scan_flop $inst
    break
  }
}
set tree_root [[ord::get_db_block] findInst scan_en_buffer_0_0]
if {$scan_flop eq ""} {
  scan::swap
} elseif {$tree_root eq "NULL"} {
  scan::stitch
  scan::enable_tree
} else {
  scan::release_tree
}
