# ----------------------------------------------------------------------------
# power_cases.tcl
# Instance power of the workload and gating cases
# ----------------------------------------------------------------------------

# Settings come from the environment: POWER_LIBERTY, POWER_NETLIST,
# POWER_SDC, POWER_SPEF, POWER_WORK and POWER_THREADS. The cases are listed
# in POWER_WORK/cases, each with its activity in POWER_WORK/CASE.activity.

if {[catch {

set_thread_count $::env(POWER_THREADS)

foreach lib $::env(POWER_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design gonzalesa_det
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# The clocks go once the SDC's drivers and loads are set, so that each clock
# pin takes the activity given to it, gated or not, and not its clock's rate.
delete_clock [all_clocks]
set_cmd_units -time ns

# pins and ports by name
set objects [dict create]
foreach pin [get_pins -hierarchical *] {
  dict set objects [get_full_name $pin] $pin
}
foreach port [get_ports *] {
  dict set objects [get_full_name $port] $port
}

# one report per case
set file [open $::env(POWER_WORK)/cases]
set cases [split [string trim [read $file]]]
close $file

foreach case $cases {
  set file [open $::env(POWER_WORK)/$case.activity]
  set count 0
  while {[gets $file line] >= 0} {
    set names [lassign [split $line " "] kind density duty]
    set found [lmap name $names {dict get $objects $name}]
    if {$kind eq "ports"} {
      set_power_activity -input_ports $found -density $density -duty $duty
    } else {
      set_power_activity -pins $found -density $density -duty $duty
    }
    incr count [llength $names]
  }
  close $file
  puts "$case: $count pins and ports annotated"
  report_power -instances [get_cells *] -format json > $::env(POWER_WORK)/$case.json
}

} error]} {
  puts "Error: $error"
  exit 1
}
puts "POWER CASES DONE"
