# ----------------------------------------------------------------------------
# grade_constraints.tcl
# Writes a speed grade's constraints from release 1.0's
# ----------------------------------------------------------------------------

# Usage: tclsh grade_constraints.tcl GRADE PERIOD_PS SOURCE_DIR OUT_DIR
#
# Each mode's file is release 1.0's with the core clock period replaced.
# Every figure that follows from the period refers to clk_period, except the
# shift mode's crossing bound, which 1.0 writes out as the functional period.
# Any other appearance of 1.0's period stops the script, so that no figure
# keeps the old period unseen.

if {[llength $argv] != 4} {
  puts stderr "usage: grade_constraints.tcl GRADE PERIOD_PS SOURCE_DIR OUT_DIR"
  exit 2
}
lassign $argv grade period source_dir out_dir

set base_period 900.9
set modes       {func shift flow}

# replacements expected in each mode
set expected(func)  {{set clk_period  900.9} 1}
set expected(flow)  {{set clk_period  900.9} 1}
set expected(shift) {{-ignore_clock_latency 900.9 } 2}

proc fail {message} {
  puts stderr "FAIL  $message"
  exit 1
}

foreach mode $modes {
  set source [file join $source_dir gonzalesa_det_${mode}.sdc]
  if {![file readable $source]} {
    fail "missing constraints $source"
  }
  set channel [open $source r]
  set text [read $channel]
  close $channel

  # banner
  set old_name "# gonzalesa_det_${mode}.sdc\n"
  set new_name "# gonzalesa_det_${grade}_${mode}.sdc\n"
  if {[string first $old_name $text] < 0} {
    fail "$source: no banner line naming the file"
  }
  set text [string map [list $old_name $new_name] $text]

  # period
  lassign $expected($mode) pattern count
  set replacement [string map [list $base_period $period] $pattern]
  set found [regsub -all -- [string map {. \\.} $pattern] $text $replacement text]
  if {$found != $count} {
    fail "$source: $found lines with '$pattern', $count expected"
  }
  if {[string first $base_period $text] >= 0 || [string first 0.9009 $text] >= 0} {
    fail "$source: the period $base_period ps still appears after replacement"
  }

  # note of origin after the banner
  set rule "# ----------------------------------------------------------------------------\n"
  set banner_end [expr {[string first $rule $text 1] + [string length $rule]}]
  set note "\n# Written by scripts/grade_constraints.tcl from gonzalesa_det_${mode}.sdc,\n# with the core clock period at $period ps. Edit the source, not this file.\n"
  set text "[string range $text 0 [expr {$banner_end - 1}]]$note[string range $text $banner_end end]"

  file mkdir $out_dir
  set target [file join $out_dir gonzalesa_det_${grade}_${mode}.sdc]
  set channel [open $target w]
  puts -nonewline $channel $text
  close $channel
  puts "wrote $target"
}
