# ----------------------------------------------------------------------------
# cts.tcl
# Clock tree set-up, SRAM clock gates and repair
# ----------------------------------------------------------------------------

# The flow sources this file before the clock tree is built and again after
# it, once the tree exists.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# fakeram_256x64 instances, each clocked by the macro gate of its wrapper
proc sram_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      lappend macros $inst
    }
  }
  return $macros
}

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

  # Clock wires are estimated on the layers that carry the tree, not at the
  # platform's average, which is two and a half times as resistive.
  set_wire_rc -clock -layers $::env(CTS_CLOCK_LAYERS)

  # A macro clock pin loads its gate with 25 fF. Placement leaves the gate
  # with its wrapper's logic, up to 100 um from the pin, and that wire alone
  # takes the pin over the 60 ps slew limit at the slow corner. Each gate is
  # sized for the pin and placed in front of it, just beyond the pin-edge
  # keep-out, before the tree is built. The tree then sees the gate's real
  # input load and place, and balances the macro behind it with the
  # registers.
  set gate_master [[ord::get_db] findMaster $::env(CTS_SRAM_GATE)]
  set gate_width  [$gate_master getWidth]
  set gate_height [$gate_master getHeight]
  set keepout     [expr {round(3.0 * $dbu)}]
  foreach macro [sram_macros] {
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
    set before [$gate getBBox]
    set moved  [expr {(abs([$before xMin] - $x) + abs([$before yMin] - $y)) / double($dbu)}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "Clock: %-48s gate moved %6.1f um to its clock pin" [$macro getName] $moved]
  }
  detailed_placement
  set ::clock_gates_placed 1
  return
}

# ============================================================================
# After the tree
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, which
# the constraints find once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set corner [[lindex [sta::scenes] 0] name]

# Midway between early and late clock arrival at a pin
proc clock_midpoint {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner $pin}
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2}]
}

# SRAM clock arrival against the mean register
set target [mean_clock_arrival clk $corner]
foreach macro [sram_macros] {
  set arrival [clock_midpoint [get_pins [$macro getName]/clk] $corner]
  puts [format "Clock: %-48s %6.1f ps after the mean register" [$macro getName] [expr {$arrival - $target}]]
}

report_clock_skew
report_clock_latency -clock clk

repair_timing_helper
detailed_placement
check_placement -verbose
