# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid from cell rails to the M9 mesh
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] m7_reserve.tcl]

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

# The mesh is fed from bumps on the M9 straps, so M9 carries the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# lower straps
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 1.350
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 2.700

# M7 straps, in pairs about 6.75 um apart across each column that the
# reserved bands leave free, the columns at the die edges included. Each
# pair feeds the M6 straps on both sides, so no M6 strap carries current
# further than half that spacing. The thin M6 straps over the SRAMs set the
# drop, and pairs 13.5 um apart left the worst SRAM 12.6 mV below its bump.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set core_left  [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_right [expr {double([[$block getCoreArea] xMax]) / $dbu}]
set m7_width   0.544
set m7_spacing 0.480
set m7_pair    [expr {2 * $m7_width + $m7_spacing}]

set column_left $core_left
foreach band [concat $::m7_bands [list [list $core_right $core_right]]] {
  set column_right [lindex $band 0]
  set width [expr {$column_right - $column_left - 1.0}]
  set pairs [expr {max(1, round($width / 6.75))}]
  set pitch [expr {$width / $pairs}]
  set first [expr {$column_left + 0.5 + ($pitch - $m7_pair) / 2}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $pitch -offset [expr {$first - $core_left}] -number_of_straps $pairs

  for {set pair 0} {$pair < $pairs} {incr pair} {
    set left  [expr {$first + $pair * $pitch}]
    set right [expr {$left + $m7_pair}]
    foreach reserved $::m7_bands {
      if {$left < [lindex $reserved 1] && $right > [lindex $reserved 0]} {
        utl::error FLW 911 [format "M7 straps at x %.3f to %.3f would enter a reserved band." $left $right]
      }
    }
  }
  set column_left [lindex $band 1]
}

# M8 and M9 mesh, supply and ground straps interleaved every 10 um
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 8.000 -pitch 20.0 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 8.000 -pitch 20.0 -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cuts of the stock via arrays stand closer than the spacing rules of V6
# and V8 allow.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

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

# The flow runs pdngen after this file.

# The kit gives M8 and M9 no resistance, which stops the flow's drop
# analysis. These values follow the extraction rules and stay in the
# database for later steps.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
