# ----------------------------------------------------------------------------
# scan.tcl
# Scan swap, chains through the engines and scan enable tree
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

# Removes the buffers, inverters and tie cells that drove a net which no
# longer has a load, and those behind them, such as the buffer and tie cell
# of a tied-off port. A macro or flop behind them stays.
proc scan::remove_unloaded {net} {
  while {[$net getBTermCount] == 0 && [$net getITermCount] == 1} {
    set drive [driver $net]
    if {$drive eq ""} {
      break
    }
    set inst [$drive getInst]
    if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} {
      return
    }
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

  # engines by index
  set engines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "gd_engine"} {
      regexp {g_engine\\?\[([0-9]+)} [$inst getName] -> index
      dict set engines $index $inst
    }
  }

  # Chain c < 4 x engines runs through chain c % 4 of engine c / 4, with a
  # stretch of top flops before it and one after. The stretches are kept
  # short, because the engine's chains are longer than the mean chain;
  # chains 12 to 14 take the rest of the core flops. The engine's chain
  # lengths come from its netlist.
  set engine_chains [engine_chains $::env(ENGINE_VIEWS)/gd_engine.v 4]
  set engine_mean [expr {[tcl::mathop::+ {*}$engine_chains] / 4.0}]
  set through [expr {4 * [dict size $engines]}]
  set chains  [expr {$::env(SCAN_CHAINS) - 1}]
  set total   0
  foreach inst $core {
    incr total [expr {[dict exists $follower $inst] ? 2 : 1}]
  }
  set target  [expr {($total + $through * $engine_mean) / double($chains)}]
  set stretch [expr {max(8, int(($target - $engine_mean) / 2))}]
  puts "Scan: the engine's chains hold [join $engine_chains {, }] flops"

  set plan [open $::env(REPORTS_DIR)/scan_plan.txt w]
  puts $plan "# Generated by flow/top3e/scan.tcl when the chains were stitched"
  puts $plan "# chain clock top_flops_before engine engine_chain engine_flops top_flops_after length"

  set pool $core
  for {set number 0} {$number < $through} {incr number} {
    set engine [dict get $engines [expr {$number / 4}]]
    set bit    [expr {$number % 4}]
    set engine_in  [$engine findITerm "scan_in\[$bit\]"]
    set engine_out [$engine findITerm "scan_out\[$bit\]"]

    # the flops nearest each engine pin, the far ones first on the way in
    lassign [nearest $pool [pin_centre $engine_in] $stretch $follower] before pool
    lassign [nearest $pool [pin_centre $engine_out] $stretch $follower] after pool
    set before [lreverse $before]

    # port, flops, engine input
    # The RTL gates each engine chain input with scan_en. The gate stays,
    # and its data input moves from the port to the chain's last top flop.
    set gate [driver [net_of $engine_in]]
    if {$gate eq ""} {
      utl::error FLW 928 "[$engine getName]/scan_in\[$bit\] has no driver."
    }
    set data ""
    foreach iterm [[$gate getInst] getITerms] {
      if {[$iterm isInputSignal] && [origin $iterm] eq [list port "scan_in\[$number\]"]} {
        set data $iterm
      }
    }
    if {$data eq ""} {
      utl::error FLW 929 "[$engine getName]/scan_in\[$bit\] is not gated from scan_in\[$number\]."
    }
    set old [net_of $data]
    $data disconnect
    if {$old ne ""} {
      remove_unloaded $old
    }
    $data connect [thread [in_order $before $follower] [port_net $number]]

    # engine output, flops, port
    # The engine's output gets a net of its own. Its net from synthesis is
    # the port's, and a netlist would write it under the port's name.
    $engine_out disconnect
    set net [odb::dbNet_create $block "[$engine getName]__scan_out_$bit"]
    $engine_out connect $net
    set net [thread [in_order $after $follower] $net]
    drive_port $number $net
    set first [llength [in_order $before $follower]]
    set last  [llength [in_order $after $follower]]
    puts "Scan: chain $number has $first and $last top flops around chain $bit of [$engine getName]"
    puts $plan [format "%d clk %d %s %d %d %d %d" $number $first [$engine getName] $bit \
                  [lindex $engine_chains $bit] $last [expr {$first + [lindex $engine_chains $bit] + $last}]]
  }

  set number $through
  foreach slice [slices $pool [expr {$chains - $through}] $follower] {
    set length [link_chain $number $slice $follower]
    puts $plan [format "%d clk %d - - 0 0 %d" $number $length $length]
    incr number
  }
  set length [link_chain $number [lindex [slices $apb 1 $follower] 0] $follower]
  puts $plan [format "%d pclk %d - - 0 0 %d" $number $length $length]
  close $plan
}

# Flops of each scan chain of the engine, walked in its netlist from the
# scan_out port back through buffers, inverters and scan flops
proc scan::engine_chains {path count} {
  set channel [open $path r]
  set text [read $channel]
  close $channel

  set drive {}
  foreach statement [split $text ";"] {
    if {![regexp {^\s*(SDF|BUF|HB|INV|CKINV|CKBUF)\S*\s+\S+\s*\((.*)\)\s*$} $statement -> kind body]} {
      continue
    }
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*\\?([^()\s]+)\s*\)} $body] {
      dict set pins $pin $net
    }
    if {$kind eq "SDF" && [dict exists $pins QN] && [dict exists $pins SI]} {
      dict set drive [dict get $pins QN] [list [dict get $pins SI] 1]
    } elseif {$kind ne "SDF" && [dict exists $pins Y] && [dict exists $pins A]} {
      dict set drive [dict get $pins Y] [list [dict get $pins A] 0]
    }
  }

  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set net "scan_out\[$chain\]"
    set flops 0
    set steps 0
    while {$net ne "scan_in\[$chain\]"} {
      if {![dict exists $drive $net] || [incr steps] > [dict size $drive]} {
        utl::error FLW 927 "Chain $chain of $path ends at $net, not at its scan_in port."
      }
      lassign [dict get $drive $net] net flop
      incr flops $flop
    }
    lappend lengths $flops
  }
  return $lengths
}

# centre of a pin's shapes, in database units
proc scan::pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Takes the flops nearest a point, a synchronizer counting twice, and
# returns them nearest first with the flops left over.
proc scan::nearest {insts point count follower} {
  lassign $point x y
  set items {}
  foreach inst $insts {
    lassign [centre $inst] ix iy
    lappend items [list $inst [expr {abs($ix - $x) + abs($iy - $y)}]]
  }
  set taken {}
  set left {}
  set size 0
  foreach item [lsort -integer -index 1 $items] {
    set inst [lindex $item 0]
    if {$size < $count} {
      lappend taken $inst
      incr size [expr {[dict exists $follower $inst] ? 2 : 1}]
    } else {
      lappend left $inst
    }
  }
  return [list $taken $left]
}

# the chain order, each synchronizer's second stage after its first
proc scan::in_order {insts follower} {
  set chain {}
  foreach inst $insts {
    lappend chain $inst
    if {[dict exists $follower $inst]} {
      lappend chain [dict get $follower $inst]
    }
  }
  return $chain
}

# Joins the flops from a net through their scan inputs, and returns the
# net of the last scan output.
proc scan::thread {chain net} {
  variable block
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [net_of $output]
    if {$net eq ""} {
      set net [odb::dbNet_create $block "[$inst getName]__scan_out"]
      $output connect $net
    }
  }
  return $net
}

proc scan::port_net {number} {
  variable block
  set scan_in [$block findBTerm "scan_in\[$number\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$number\]"]
    $scan_in connect $net
  }
  return $net
}

# The port was tied low, or driven by an engine, until now.
proc scan::drive_port {number net} {
  variable block
  set scan_out [$block findBTerm "scan_out\[$number\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL" && $old ne $net} {
    remove_unloaded $old
  }
  $scan_out connect $net
}

proc scan::link_chain {number insts follower} {
  set chain [in_order $insts $follower]
  drive_port $number [thread $chain [port_net $number]]
  puts "Scan: chain $number has [llength $chain] flops"
  return [llength $chain]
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

  # Timing-driven placement may already have buffered the net, with one
  # buffer serving both sides of the engines. Those buffers are removed
  # and their loads joined to the port's net before the tree is built.
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$root getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set below [net_of [$inst findITerm Y]]
        odb::dbInst_destroy $inst
        if {$below ne ""} {
          foreach load [$below getITerms] {
            $load disconnect
            $load connect $root
          }
          odb::dbNet_destroy $below
        }
        incr removed
        set found 1
        break
      }
    }
  }
  if {$removed} {
    puts "Scan: $removed buffers of scan_en removed before its tree is built"
  }

  set loads {}
  foreach iterm [$root getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      lassign [pin_centre $iterm] x y
    } else {
      lassign [centre [$iterm getInst]] x y
    }
    lappend loads [list $iterm $x $y]
  }

  # The engines part the loads into two sides, which no buffer serves both.
  set middle 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "gd_engine"} {
      set middle [lindex [centre $inst] 0]
    }
  }

  set tree {}
  set level 0
  set limit 24
  while {[llength $loads] > 12} {
    set master [$db findMaster [expr {$level == 0 ? "BUFx4_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]]
    set drivers {}
    set index 0
    set west [lmap item $loads {expr {[lindex $item 1] < $middle ? $item : [continue]}}]
    set east [lmap item $loads {expr {[lindex $item 1] >= $middle ? $item : [continue]}}]
    set all_groups {}
    foreach part [list $west $east] {
      if {[llength $part]} {
        lappend all_groups {*}[groups $part $limit]
      }
    }
    foreach group $all_groups {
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
      join_region $buffer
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

# A new buffer joins the region of the logic that it stands in.
proc scan::join_region {inst} {
  variable block
  set x [lindex [centre $inst] 0]
  set nearest ""
  set distance 0
  foreach name {west_logic east_logic} {
    set group [$block findGroup $name]
    if {$group eq "NULL"} {
      continue
    }
    foreach box [[$group getRegion] getBoundaries] {
      set gap [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
      if {$nearest eq "" || $gap < $distance} {
        set nearest $group
        set distance $gap
      }
    }
  }
  if {$nearest ne ""} {
    $nearest addInst $inst
  }
}

# The regions only guide global placement. Once it is done they are
# removed, so that repair and the clock tree may place their cells
# anywhere, and the crossing pairs and their wires are freed, so that
# repair can buffer the wires along the channel.
proc scan::drop_regions {} {
  variable block
  foreach inst [$block getInsts] {
    if {[regexp {^crossing_(launch|buffer)_} [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
  foreach net [$block getNets] {
    if {[string match crossing_wire_* [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  foreach name {west_logic east_logic west_mouth east_mouth} {
    set group [$block findGroup $name]
    if {$group ne "NULL"} {
      set region [$group getRegion]
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
      odb::dbRegion_destroy $region
    }
  }
  puts "Scan: placement regions removed"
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
  scan::drop_regions
}
