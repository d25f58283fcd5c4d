# ----------------------------------------------------------------------------
# erasure.tcl
# Track erasure ECO on the signed-off 1.0 layout
# ----------------------------------------------------------------------------

# The Makefile runs this file in the flow's environment on 1.0's signed-off
# database (7_eco.odb). It writes 8_erasure.* beside the flow's results and a
# database after each step. Every 1.0 cell keeps its place: only fill gives
# way to the new cells.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_eco.odb 6_final.sdc

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)

# ============================================================================
# Netlist queries
# ============================================================================

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "ECO: no instance $name in the 1.0 database."
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 952 "ECO: [$inst getName]/$pin is not connected."
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_sequential {inst} {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC|fakeram)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# A net and the nets that buffers and inverters repeat it on, each with its
# polarity: 0 for the net's own value, 1 for its complement.
proc repeated_nets {net} {
  set result [list $net 0]
  set queue  [list $net 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current polarity]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst] && ![is_sequential $inst]} {
        set next [output_net $inst]
        set flip [expr {$polarity ^ [is_inverter $inst]}]
        lappend result $next $flip
        lappend queue  $next $flip
      }
    }
  }
  return $result
}

# True when every register that a gate's output reaches through logic is a
# skid buffer entry, taken at its D pin, and no port is reached.
proc feeds_entries_only {inst} {
  set queue [list [output_net $inst]]
  set seen  {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[$net getBTermCount] > 0} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_sequential $load]} {
        if {![string match {u_output.entry*} [$load getName]] || [[$iterm getMTerm] getName] ne "D"} {
          return 0
        }
      } else {
        lappend queue [output_net $load]
      }
    }
  }
  return 1
}

# ============================================================================
# Netlist edits
# ============================================================================

set new_cells {}
set touched   {}

proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc make_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 953 "ECO: net $name exists already."
  }
  return [odb::dbNet_create $::block $name]
}

# Adds one cell; the output pin is Y, or QN for a flop. Its output net is
# named after it, with a suffix, since a netlist can't hold a net and a
# cell of one name.
#   master, instance name, {pin net ...}, output net stem
proc add_cell {master name inputs output} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 954 "ECO: no cell $master."
  }
  set inst [odb::dbInst_create $::block $cell $name]
  lappend ::new_cells $inst
  foreach {pin net} $inputs {
    connect $inst $pin $net
  }
  set net [make_net "${output}_net"]
  connect $inst [expr {[is_sequential $inst] ? "QN" : "Y"}] $net
  return $net
}

# Every 1.0 instance with its master and place, to show none moved
proc placement_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

set state_before [placement_state]
global_route -start_incremental

# ============================================================================
# Register side
# ============================================================================

# Outputs of the 1.0 request registers. Flops hold their complement (QN).
for {set bit 0} {$bit < 12} {incr bit} {
  set address_n($bit) [pin_net [find_instance "u_regs.addr_q\[$bit\]\$_DFF_P_"] QN]
}
for {set bit 0} {$bit < 6} {incr bit} {
  set wdata_n($bit) [pin_net [find_instance "u_regs.wdata_q\[$bit\]\$_DFF_P_"] QN]
}
set pending_n [pin_net [find_instance {u_regs.pending$_DFF_P_}] QN]
set write_n   [pin_net [find_instance {u_regs.write_q$_DFF_P_}] QN]

# The core reset: the gate that joins the synchronizer's second stage with
# the test-mode path from the pin, as the reset synchronizer's OR.
set reset_stage [find_instance {u_core_reset.stage2$_DFF_P_}]
set reset_gates {}
foreach iterm [[pin_net $reset_stage QN] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match NAND2* [[$inst getMaster] getName]]} {
    lappend reset_gates $inst
  }
}
if {[llength $reset_gates] != 1} {
  utl::error FLW 955 "ECO: [llength $reset_gates] gates take the reset synchronizer's output, one expected."
}
set reset_net [output_net [lindex $reset_gates 0]]
set reset [add_cell BUFx2_ASAP7_75t_L erasure_reset_buffer [list A $reset_net] erasure_reset]

# Address 0x010 or 0x014, with bit 2 choosing the half
set upper_zero [add_cell AND5x1_ASAP7_75t_L erasure_decode_upper \
  [list A $address_n(11) B $address_n(10) C $address_n(9) D $address_n(8) E $address_n(7)] erasure_upper_zero]
set lower_zero [add_cell AND5x1_ASAP7_75t_L erasure_decode_lower \
  [list A $address_n(6) B $address_n(5) C $address_n(3) D $address_n(1) E $address_n(0)] erasure_lower_zero]
set address_4  [add_cell INVx1_ASAP7_75t_L erasure_decode_bit4 [list A $address_n(4)] erasure_address_4]
set address_2  [add_cell INVx1_ASAP7_75t_L erasure_decode_bit2 [list A $address_n(2)] erasure_address_2]
set selected   [add_cell AND3x1_ASAP7_75t_L erasure_decode_select \
  [list A $upper_zero B $lower_zero C $address_4] erasure_selected]

set pending    [add_cell INVx1_ASAP7_75t_L erasure_pending [list A $pending_n] erasure_pending]
set access_n   [add_cell NAND2x1_ASAP7_75t_L erasure_access_n [list A $selected B $pending] erasure_access_n]
set access     [add_cell INVx1_ASAP7_75t_L erasure_access [list A $access_n] erasure_access]
set write      [add_cell INVx1_ASAP7_75t_L erasure_write [list A $write_n] erasure_write]
set writing    [add_cell AND2x2_ASAP7_75t_L erasure_writing [list A $access B $write] erasure_writing]
set reading    [add_cell AND2x2_ASAP7_75t_L erasure_reading [list A $access B $write_n] erasure_reading]

set write_low_n  [add_cell NAND2x1_ASAP7_75t_L erasure_write_low_n  [list A $writing B $address_n(2)] erasure_write_low_n]
set write_high_n [add_cell NAND2x1_ASAP7_75t_L erasure_write_high_n [list A $writing B $address_2] erasure_write_high_n]
set write_low    [add_cell INVx1_ASAP7_75t_L erasure_write_low  [list A $write_low_n] erasure_write_low]
set write_high   [add_cell INVx1_ASAP7_75t_L erasure_write_high [list A $write_high_n] erasure_write_high]
set read_low_n   [add_cell NAND2x1_ASAP7_75t_L erasure_read_low_n  [list A $reading B $address_n(2)] erasure_read_low_n]
set read_high_n  [add_cell NAND2x1_ASAP7_75t_L erasure_read_high_n [list A $reading B $address_2] erasure_read_high_n]

# ============================================================================
# Erasure registers
# ============================================================================

# The registers sit on ungated leaves of clk, as enable and llr_shift do,
# with the write enable as a hold multiplexer, like the patched RTL's. Each
# drives the 90 um to the output unit itself, hence the strongest scan flop.
proc ungated_leaf {net} {
  while {1} {
    if {[$net getBTermCount] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set leaves {}
foreach name {{u_regs.enable$_DFFE_PP_} {u_regs.llr_shift[0]$_DFFE_PP_} {u_regs.llr_shift[1]$_DFFE_PP_} {u_regs.llr_shift[2]$_DFFE_PP_}} {
  set leaf [pin_net [find_instance $name] CLK]
  if {![ungated_leaf $leaf]} {
    utl::error FLW 956 "ECO: the clock of $name is gated."
  }
  if {[lsearch -exact $leaves $leaf] < 0} {
    lappend leaves $leaf
  }
}
set scan_enable [pin_net [find_instance {u_regs.enable$_DFFE_PP_}] SE]

set registers {}
set index 0
foreach half {low high} {
  for {set bit 0} {$bit < 6} {incr bit} {
    # named as synthesis names the patched RTL's registers, brackets escaped
    # as in the rest of the database
    set name "u_regs.erase_$half\\\[$bit\\\]\$_DFFE_PP_"
    set cell [$db findMaster SDFHx4_ASAP7_75t_L]
    set flop [odb::dbInst_create $block $cell $name]
    lappend new_cells $flop
    set erase_n($half,$bit) [make_net "erasure_${half}_n_${bit}_net"]
    connect $flop QN $erase_n($half,$bit)

    set hold [add_cell AO22x1_ASAP7_75t_L "erasure_${half}_hold_$bit" \
      [list A1 [set write_$half] A2 $wdata_n($bit) B1 [set write_${half}_n] B2 $erase_n($half,$bit)] \
      "erasure_${half}_hold_$bit"]
    set next [add_cell NOR2x1_ASAP7_75t_L "erasure_${half}_next_$bit" [list A $reset B $hold] "erasure_${half}_next_$bit"]
    connect $flop D $next
    connect $flop SE $scan_enable
    connect $flop CLK [lindex $leaves [expr {$index % [llength $leaves]}]]
    lappend registers $flop
    incr index
  }
}

# Scan: the new flops follow enable in its chain, ahead of the flop that
# took enable's output until now.
set chain_head [find_instance {u_regs.enable$_DFFE_PP_}]
set chain_next ""
foreach {net polarity} [repeated_nets [pin_net $chain_head QN]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend chain_next $iterm
    }
  }
}
if {[llength $chain_next] != 1} {
  utl::error FLW 957 "ECO: enable's output reaches [llength $chain_next] scan inputs, one expected."
}
set chain_next [lindex $chain_next 0]
set shift_net  [$chain_next getNet]
foreach flop $registers {
  connect $flop SI $shift_net
  set shift_net [pin_net $flop QN]
}
connect [$chain_next getInst] [[$chain_next getMTerm] getName] $shift_net

# ============================================================================
# Answer registers
# ============================================================================

# The two addresses are no longer access errors, and reads return the mask.
set error_flop [find_instance {u_regs.ack_err$_DFF_P_}]
set error_old  [pin_net $error_flop D]
set error_new  [add_cell AND2x2_ASAP7_75t_L erasure_error [list A $error_old B $access_n] erasure_error]
connect $error_flop D $error_new

for {set bit 0} {$bit < 6} {incr bit} {
  set data_flop [find_instance "u_regs.ack_rdata\[$bit\]\$_DFF_P_"]
  set data_old  [pin_net $data_flop D]
  set value [add_cell OAI22x1_ASAP7_75t_L "erasure_read_$bit" \
    [list A1 $read_low_n A2 $erase_n(low,$bit) B1 $read_high_n B2 $erase_n(high,$bit)] "erasure_read_$bit"]
  set data_new [add_cell OR2x2_ASAP7_75t_L "erasure_data_$bit" [list A $data_old B $value] "erasure_data_$bit"]
  connect $data_flop D $data_new
}

# ============================================================================
# Mask ahead of the skid buffer
# ============================================================================

# Each track's mask is repeated beside the output unit, in both polarities.
for {set track 0} {$track < 12} {incr track} {
  set half [expr {$track < 6 ? "low" : "high"}]
  set bit  [expr {$track % 6}]
  set keep_n($track) [add_cell BUFx2_ASAP7_75t_L "erasure_track_buffer_$track" \
    [list A $erase_n($half,$bit)] "erasure_track_n_$track"]
  set erase($track) [add_cell INVx1_ASAP7_75t_L "erasure_track_$track" \
    [list A $keep_n($track)] "erasure_track_$track"]
}

# A beat bit that is 0 or 1 leaves as its value or 0; its complement as
# itself or 1.
proc mask_net {net polarity track name} {
  if {$polarity} {
    return [add_cell OR2x2_ASAP7_75t_L $name [list A $net B $::erase($track)] $name]
  }
  return [add_cell AND2x2_ASAP7_75t_L $name [list A $net B $::keep_n($track)] $name]
}

# The beat is chunk[s][0] or chunk[0][s] (stripe s), chosen by the turn
# of the transposer. Stripe 0 reads chunk[0][0] straight into the entry
# logic; stripes 1 to 3 pass one multiplexer, which feeds only the entries.
set masks 0
for {set beat_bit 0} {$beat_bit < 60} {incr beat_bit} {
  set stripe [expr {$beat_bit / 15}]
  set bit    [expr {$beat_bit % 15}]
  set track  [expr {$beat_bit / 5}]
  set row    [pin_net [find_instance "u_output.chunk\[$stripe\]\[0\]\[$bit\]\$_DFF_P_"] QN]
  set column [pin_net [find_instance "u_output.chunk\[0\]\[$stripe\]\[$bit\]\$_DFF_P_"] QN]

  # loads of each copy of the chunk outputs, with their polarity against
  # the beat bit (the flop output is its complement)
  set entry_loads {}
  foreach source [lsort -unique [list $row $column]] {
    foreach {net polarity} [repeated_nets $source] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![is_buffer $inst] && ![is_sequential $inst] && [feeds_entries_only $inst]} {
          dict lappend entry_loads [$inst getName] [list $iterm $net [expr {!$polarity}]]
        }
      }
    }
  }

  if {$stripe == 0} {
    set masked {}
    dict for {name pins} $entry_loads {
      foreach pin $pins {
        lassign $pin iterm net polarity
        set key "[$net getName] $polarity"
        if {![dict exists $masked $key]} {
          dict set masked $key [mask_net $net $polarity $track "erasure_mask_${beat_bit}_[dict size $masked]"]
          incr masks
        }
        connect [$iterm getInst] [[$iterm getMTerm] getName] [dict get $masked $key]
      }
    }
    continue
  }

  set muxes {}
  dict for {name pins} $entry_loads {
    set nets [lsort -unique [lmap pin $pins {lindex $pin 1}]]
    if {[llength $nets] == 2} {
      lappend muxes [find_instance $name] [lsort -unique [lmap pin $pins {lindex $pin 2}]]
    }
  }
  if {[llength $muxes] != 2} {
    utl::error FLW 958 "ECO: beat bit $beat_bit has [expr {[llength $muxes] / 2}] multiplexers, one expected."
  }
  lassign $muxes mux polarities
  if {[llength $polarities] != 1 || ![string match OAI22* [[$mux getMaster] getName]]} {
    utl::error FLW 959 "ECO: the multiplexer of beat bit $beat_bit is not an OAI22 of like inputs."
  }
  # An OAI22 of the chunk values gives the complement of the beat.
  set beat  [output_net $mux]
  set loads [lmap iterm [$beat getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set gate  [mask_net $beat [expr {!$polarities}] $track "erasure_mask_${beat_bit}_0"]
  foreach iterm $loads {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $gate
  }
  incr masks
}
puts "ECO: [llength $new_cells] cells added to the netlist, $masks of them masks"
write_db $results/8_erasure_1_netlist.odb

# ============================================================================
# Placement
# ============================================================================

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_place {insts} {
  set xs [lmap inst $insts {lindex [centre $inst] 0}]
  set ys [lmap inst $insts {lindex [centre $inst] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Registers start beside enable, the track repeaters beside the skid
# buffer entries, and every other cell at the mean place of the placed
# cells it connects to. Nets of more than 24 pins (scan enable, reset)
# don't pull.
set entries [lmap inst [$block getInsts] {
  expr {[string match {u_output.entry*} [$inst getName]] ? $inst : [continue]}
}]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set anchors {}
lassign [centre [find_instance {u_regs.enable$_DFFE_PP_}]] x y
set index 0
foreach flop $registers {
  dict set anchors [$flop getName] [list $x [expr {$y + ($index - 6) * 2 * $row_h}]]
  incr index
}
lassign [mean_place $entries] x y
for {set track 0} {$track < 12} {incr track} {
  set offset [expr {($track - 6) * 2 * $row_h}]
  dict set anchors "erasure_track_buffer_$track" [list $x [expr {$y + $offset}]]
  dict set anchors "erasure_track_$track" [list $x [expr {$y + $offset + $row_h}]]
}

for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    set name [$inst getName]
    if {[dict exists $anchors $name]} {
      lassign [dict get $anchors $name] x y
    } else {
      set others {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getITermCount] > 24} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE"} {
            lappend others $peer
          }
        }
      }
      if {[llength $others] == 0} {
        continue
      }
      lassign [mean_place $others] x y
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
}

# Fill within 4 um beside each new cell, in its row and the three rows above
# and below, is taken out, so the legalizer finds room near the wanted place.
set fill  {}
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend fill [expr {[$box yMin] / $row_h}] [list $inst [$box xMin] [$box xMax]]
  }
}
set margin  [expr {4 * $dbu}]
set removed {}
foreach inst $new_cells {
  lassign [centre $inst] x y
  set half [expr {[[$inst getMaster] getWidth] / 2 + $margin}]
  set row  [expr {$y / $row_h}]
  for {set r [expr {$row - 3}]} {$r <= $row + 3} {incr r} {
    if {![dict exists $fill $r]} {
      continue
    }
    foreach item [dict get $fill $r] {
      lassign $item cell x0 x1
      if {$x1 > $x - $half && $x0 < $x + $half && ![dict exists $removed [$cell getName]]} {
        dict set removed [$cell getName] [list [[$cell getMaster] getName] {*}[$cell getLocation] [$cell getOrient]]
      }
    }
  }
}
foreach name [dict keys $removed] {
  odb::dbInst_destroy [$block findInst $name]
}

# Only the new cells move: the rest are locked around the legalization.
set statuses {}
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}

# Fill that no new cell overlaps goes back as it was, under its own name.
set boxes {}
foreach inst $new_cells {
  set box [$inst getBBox]
  dict lappend boxes [expr {[$box yMin] / $row_h}] [list [$box xMin] [$box xMax]]
}
set restored 0
dict for {name state} $removed {
  lassign $state master x y orient
  set cell   [$db findMaster $master]
  set row    [expr {$y / $row_h}]
  set width  [$cell getWidth]
  set clear  1
  if {[dict exists $boxes $row]} {
    foreach span [dict get $boxes $row] {
      lassign $span x0 x1
      if {$x0 < $x + $width && $x1 > $x} {
        set clear 0
        break
      }
    }
  }
  if {$clear} {
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
global_connect
puts "ECO: [dict size $removed] fill cells taken out, $restored put back"

# No 1.0 cell may have moved or changed.
set moved 0
dict for {name state} [placement_state] {
  if {[dict exists $state_before $name] && [dict get $state_before $name] ne $state} {
    puts "ECO: $name moved or changed: [dict get $state_before $name] -> $state"
    incr moved
  }
}
set lost 0
dict for {name state} $state_before {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER_* $name]} {
    puts "ECO: $name is gone"
    incr lost
  }
}
if {$moved > 0 || $lost > 0} {
  utl::error FLW 960 "ECO: $moved 1.0 cells moved and $lost removed."
}
write_db $results/8_erasure_2_place.odb

# ============================================================================
# Routing
# ============================================================================

# Nets whose pins changed lose their wires and are routed again.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/8_erasure_drc.rpt -verbose 1 {*}$route_args
write_db $results/8_erasure_3_route.odb

# ============================================================================
# Fill
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $state_before [$inst getName]]} {
    incr added
  }
}
puts "ECO: $added cells added in all, fill included"

# ============================================================================
# Outputs
# ============================================================================

write_db $results/8_erasure.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/8_erasure.def
write_verilog -remove_cells [find_physical_only_masters] $results/8_erasure.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/8_erasure.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/8_erasure.spef
}

# Timing repair is the sizing of the new cells as they are added (the
# strongest scan flop, repeaters beside the output unit). The run stops
# here if that leaves any miss, so that no later step takes the layout.
set failing 0
foreach corner $::env(CORNERS) {
  set setup [worst_slack -max -corner $corner]
  set hold  [worst_slack -min -corner $corner]
  puts [format "ECO: %-4s setup %7.1f ps, hold %7.1f ps" $corner $setup $hold]
  incr failing [expr {($setup < 0) + ($hold < 0)}]
}
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "ECO: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout violations"
report_checks -path_delay max -through [get_pins erasure_*/Y] -format full_clock_expanded -digits 1
report_checks -path_delay min -through [get_pins erasure_*/Y] -format full_clock_expanded -digits 1
report_checks -path_delay max -to [get_pins {u_regs.erase_*/D}] -digits 1

if {$failing > 0 || $limits > 0} {
  utl::error FLW 961 "ECO: the layout misses timing at $failing corner checks and has $limits limit violations."
}
