# ----------------------------------------------------------------------------
# layout_picture.tcl
# Writes the small picture of the routed layout
# ----------------------------------------------------------------------------

# Usage: openroad -gui -exit scripts/layout_picture.tcl, with DEF and PNG in
# the environment; QT_QPA_PLATFORM=offscreen for a batch run.

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/fakeram_256x64.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width 720 $::env(PNG)
