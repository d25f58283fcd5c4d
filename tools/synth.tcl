# ----------------------------------------------------------------------------
# synth.tcl
# Synthesis script at the slow corner
# ----------------------------------------------------------------------------

set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir  $::env(FLOW_HOME)/platforms/asap7/lef
set out_dir  [file dirname $::env(SYNTH_NETLIST)]

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# LVT comes first, so flops and clock buffers are LVT and its units hold.
# SLVT serves only where LVT misses the clock. The macro view is read last.
foreach vt {LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty $lib_dir/fakeram_256x64.lib

# Views of hardened blocks, at the slow corner
if {[info exists ::env(SYNTH_BLOCK_LIBS)] && $::env(SYNTH_BLOCK_LIBS) ne ""} {
  read_liberty $::env(SYNTH_BLOCK_LIBS)
}

read_lef [list \
  $lef_dir/asap7_tech_1x_201209.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/fakeram_256x64.lef]
if {[info exists ::env(SYNTH_BLOCK_LEFS)] && $::env(SYNTH_BLOCK_LEFS) ne ""} {
  read_lef $::env(SYNTH_BLOCK_LEFS)
}

# Barred cells
# DFFHQx4 and the other flops without a scan twin are barred, so every flop
# can be swapped for an SDFH cell after the floorplan.
set_dont_use $::env(SYNTH_DONT_USE)

# Sources
# A hardened block stays an instance of its own module. The engine level
# takes no engine count.
set rtl_options {}
if {[info exists ::env(NUM_ENGINES)] && $::env(NUM_ENGINES) ne ""} {
  lappend rtl_options -parameter NUM_ENGINES=$::env(NUM_ENGINES)
}
if {[info exists ::env(SYNTH_BLOCKS)]} {
  foreach block $::env(SYNTH_BLOCKS) {
    lappend rtl_options -blackbox $block
  }
}
read_rtl -top $::env(SYNTH_TOP) {*}$rtl_options -ignore_assertions {*}$::env(SYNTH_FILES)

# Units kept apart, for a count of cells by unit only
if {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS) ne ""} {
  set_keep_hierarchy $::env(SYNTH_UNITS)
}

# Registers as written
# Constant, equal and complementary registers stay, so the netlist pairs with
# the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# A speed grade builds at a higher effort, which also builds at the default
# and keeps the faster netlist.
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  synthesize -effort $::env(SYNTH_EFFORT)
} else {
  synthesize
}

# Reports and netlist
report_results                     > $out_dir/synth_results.txt
report_cell_usage                  > $out_dir/synth_cells.txt
report_checks -path_count 20       > $out_dir/synth_paths.txt
write_netlist $::env(SYNTH_NETLIST)
