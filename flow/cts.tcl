# ----------------------------------------------------------------------------
# cts.tcl
# Clock tree set-up, SRAM clock pins and repair
# ----------------------------------------------------------------------------

# The flow sources this file before the clock tree is built and again after
# it. The SRAM clock pins are set aside while the tree is built, so the tree
# builder keeps the macros off a tree of their own.

if {![info exists ::sram_clock_pins]} {

  # ==========================================================================
  # Before the tree
  # ==========================================================================

  # Clock wires are estimated on the layers that carry the tree, not at the
  # platform's average, which is two and a half times as resistive.
  set_wire_rc -clock -layers $::env(CTS_CLOCK_LAYERS)

  # Each macro is clocked by the gate of its own wrapper. With the macro pin
  # unhooked, that gate is a leaf of the register tree; the pin goes back on
  # the gate's output afterwards, one gate delay behind the registers.
  set ::sram_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
      continue
    }
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
  puts "Clock: [llength $::sram_clock_pins] SRAM clock pins set aside for the tree"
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

# Each macro goes back on its gate, which is sized to drive the macro's
# clock pin within the slew limit. The gate then moves up the tree, one
# buffer at a time, until the macro is clocked no later than half a buffer
# delay after the mean register, so the SRAM inputs need less hold repair.
set target [mean_clock_arrival clk $corner]
foreach entry $::sram_clock_pins {
  lassign $entry pin net
  $pin connect $net
  set gate [[$net getFirstDriverTerm] getInst]
  replace_cell [get_cells [$gate getName]] $::env(CTS_SRAM_GATE)
  estimate_parasitics -placement

  set macro_pin [get_pins [[$pin getInst] getName]/clk]
  set arrival [clock_midpoint $macro_pin $corner]
  set moves 0
  while {$arrival - $target > 20.0} {
    set feed   [[$gate findITerm CLK] getNet]
    set driver [$feed getFirstDriverTerm]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set upstream [[[$driver getInst] getFirstInput] getNet]
    [$gate findITerm CLK] connect $upstream
    estimate_parasitics -placement
    set arrival [clock_midpoint $macro_pin $corner]
    incr moves
  }
  puts [format "Clock: %-48s %6.1f ps after the mean register, gate moved up %d" \
          [[$pin getInst] getName] [expr {$arrival - $target}] $moves]
}

report_clock_skew
report_clock_latency -clock clk

repair_timing_helper
detailed_placement
check_placement -verbose
