# ----------------------------------------------------------------------------
# pdn.tcl
# Top power grid, engine and SRAM connections
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. m7_reserve.tcl]
source [file join [file dirname [info script]] .. derivative geometry.tcl]

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# lower straps
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 1.350
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 2.700

# M7 pairs, by release 1.0's rule: about 6.75 um apart across each column
# that the reserved bands leave free. Pairs over the engines are left out,
# because each engine brings its own at these places as supply pins.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core_left  [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_right [expr {double([[$block getCoreArea] xMax]) / $dbu}]
set m7_width   0.544
set m7_spacing 0.480
set m7_pair    [expr {2 * $m7_width + $m7_spacing}]

set engine_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gd_engine"} {
    set box [$inst getBBox]
    lappend engine_spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}

set top_pairs    0
set engine_pairs 0
foreach left [geometry::m7_pairs $::m7_bands $core_left $core_right] {
  set right [expr {$left + $m7_pair}]
  foreach reserved $::m7_bands {
    if {$left < [lindex $reserved 1] && $right > [lindex $reserved 0]} {
      utl::error FLW 951 [format "M7 straps at x %.3f to %.3f would enter a reserved band." $left $right]
    }
  }
  set over_engine 0
  foreach span $engine_spans {
    if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
      set over_engine 1
    }
  }
  if {$over_engine} {
    incr engine_pairs
    continue
  }
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch 6.75 -offset [expr {$left - $core_left}] -number_of_straps 1
  incr top_pairs
}
puts "Power grid: $top_pairs M7 pairs at the top, $engine_pairs over the engines"

# M8 and M9 mesh over the whole die, supply and ground straps interleaved
# every 5 um, each rail every 10 um. Both layers stop at 2 um a strap, so
# the mesh gets its metal from the count of straps. The 16 um bump pads
# then cover at least one M9 strap of their rail wherever they stand, and
# the M8 straps, the only feed of the engines' M7 straps, meet each of
# those every 10 um. At 20 um, with 1.0's mesh, the bump feed alone cost
# up to 1% on this die and the engines' straps up to 1.35%.
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 3.000 -pitch 10.0 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 3.000 -pitch 10.0 -offset 1.590

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cuts of the stock via arrays stand closer than the spacing rules of V6
# and V8 allow.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Engine grid
# ============================================================================

# The engine's grid ends at its M7 supply pins, which the top's M8 straps
# cross every 5 um.
define_pdn_grid -name engine -macro -cells gd_engine -voltage_domains CORE -orient {R0}
add_pdn_connect -grid engine -layers {M7 M8}

# ============================================================================
# SRAM grid
# ============================================================================

# The macros' supply pins are M4 lines across their full width. M5 straps
# over each macro join them to the core grid's M6.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 4.320 -offset 1.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The kit gives M8 and M9 no resistance, which stops the flow's drop
# analysis. These values follow the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
