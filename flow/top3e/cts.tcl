# ----------------------------------------------------------------------------
# cts.tcl
# Clock tree set-up, SRAM gates and engine clock taps
# ----------------------------------------------------------------------------

# The flow sources this file before the clock tree is built and again after
# it, once the tree exists.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Procedures of the engine clock feeds, shared with the ECO
source [file join [file dirname [info script]] feeds.tcl]

proc clock_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  utl::error FLW 931 "Clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver."
}

if {![info exists ::clock_gates_placed]} {

  # ==========================================================================
  # Before the tree
  # ==========================================================================

  # Clock wires are estimated on the layers that carry the tree.
  set_wire_rc -clock -layers $::env(CTS_CLOCK_LAYERS)

  # SRAM gates, sized and placed in front of their clock pins, as in
  # release 1.0: the tree then balances each macro with the registers.
  set gate_master [[ord::get_db] findMaster $::env(CTS_SRAM_GATE)]
  set gate_width  [$gate_master getWidth]
  set gate_height [$gate_master getHeight]
  set keepout     [expr {round(3.0 * $dbu)}]
  foreach macro [instances_of fakeram_256x64] {
    set pin  [$macro findITerm clk]
    set gate [clock_driver $pin]
    if {![regexp {^ICG} [[$gate getMaster] getName]]} {
      utl::error FLW 932 "Macro [$macro getName] is clocked by [$gate getName], not by a clock gate."
    }
    replace_cell [get_cells [$gate getName]] $::env(CTS_SRAM_GATE)

    set outline [$macro getBBox]
    set shape   [$pin getBBox]
    set pin_x   [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set pin_y   [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {$pin_x < ([$outline xMin] + [$outline xMax]) / 2} {
      set x [expr {[$outline xMin] - $keepout - $gate_width}]
    } else {
      set x [expr {[$outline xMax] + $keepout}]
    }
    set y [expr {$pin_y - $gate_height / 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }

  # The tree builder would put the engines' clock pins on one macro tree
  # with its own balance. They are taken off the clock net here and joined
  # to taps of the finished tree below.
  set ::engine_clock_net {}
  foreach engine [instances_of gd_engine] {
    set pin [$engine findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      utl::error FLW 933 "Engine [$engine getName] has no clock net."
    }
    dict set ::engine_clock_net [$engine getName] [$net getName]
    $pin disconnect
  }

  detailed_placement
  set ::clock_gates_placed 1
  return
}

# ============================================================================
# After the tree
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::corners [lmap scene [sta::scenes] {$scene name}]

# ============================================================================
# Trunk
# ============================================================================

# The top's tree starts one buffer after the root buffer's net, which the
# engines' feeds take the clock from. The farthest engine's pin, 150 um up
# the west edge, is due its insertion (about 260 ps at SS) before the top's
# mean, and a feed from the root's net reached it 20 ps late.
set root [$block findBTerm clk]
set root_buffer ""
foreach iterm [[$root getNet] getITerms] {
  if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    set root_buffer [$iterm getInst]
  }
}
if {$root_buffer eq ""} {
  utl::error FLW 941 "The clk port drives no root buffer."
}
set root_net [[$root_buffer findITerm Y] getNet]
set trunk    [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)] clock_trunk_buffer]
set trunk_net [odb::dbNet_create $block clock_trunk_net]
$trunk_net setSigType CLOCK
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $trunk_net
  }
}
[$trunk findITerm A] connect $root_net
[$trunk findITerm Y] connect $trunk_net
if {[$root_net getNonDefaultRule] ne "NULL"} {
  $trunk_net setNonDefaultRule [$root_net getNonDefaultRule]
}
set box [$root_buffer getBBox]
$trunk setLocation [$box xMax] [$box yMin]
$trunk setPlacementStatus PLACED
detailed_placement
estimate_parasitics -placement
puts "Clock: the tree starts at [$trunk getName] after [$root_buffer getName]"

# ============================================================================
# Engine clock feeds
# ============================================================================

# Each engine's insertion delay against its pin's transition, from its
# arrival views
read_insertion

# Chains from the first three nets of the tree, with up to three stages
# more than the distance needs and each of a few tap sizes, are tried, and
# the one nearest zero skew at both corners is kept. The feeds are built
# before repair, so that it sees the crossing paths clocked, and again
# after it, because its sizing and hold buffers move the top's mean arrival
# and crowd the rows where the feeds stand. The ECO on the routed layout
# builds them once more on extracted wires (flow/top3e/eco.tcl).
engine_feeds 1 3 0 {}
report_feeds "after the tree"

foreach macro [instances_of fakeram_256x64] {
  set arrival [clock_midpoint [get_pins [$macro getName]/clk] [lindex $::corners 0]]
  puts [format "Clock: %-48s %6.1f ps after the mean register" [$macro getName] \
          [expr {$arrival - [mean_clock_arrival clk [lindex $::corners 0]]}]]
}

report_clock_skew
report_clock_latency -clock clk

repair_timing_helper
detailed_placement

engine_feeds 2 3 0 {}
estimate_parasitics -placement
report_feeds "after repair"
check_placement -verbose
