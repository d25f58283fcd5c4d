# ----------------------------------------------------------------------------
# gates_dump.tcl
# RTL written as generic gates before optimisation
# ----------------------------------------------------------------------------

# The netlist stands in for the RTL where the checker needs gates on both
# sides, as when two RTL versions are compared. The run stops after the bits
# are blasted, so nothing of the logic is optimised or mapped.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# Instantiated cells and macros stay cells of these libraries.
foreach vt {LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty $lib_dir/fakeram_256x64.lib

# Sources
# Without an engine count the top keeps its own default.
set rtl_options {}
if {[info exists ::env(NUM_ENGINES)] && $::env(NUM_ENGINES) ne ""} {
  lappend rtl_options -parameter NUM_ENGINES=$::env(NUM_ENGINES)
}
read_rtl -top $::env(SYNTH_TOP) {*}$rtl_options -ignore_assertions {*}$::env(SYNTH_FILES)

# Registers as written
set_register_policy keep
set_keep_registers

# Gates
synthesize -dump blast=$::env(GATES_DUMP) -stop_after blast
