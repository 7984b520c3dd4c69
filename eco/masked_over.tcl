# Release 1.4: STATUS bit 6, MASKED_OVER, made from spare cells in the metal layers alone
#
# The patch of eco/rtl.patch, as logic:
#   masked_set  = group_finished & last group & (band_sum > threshold_used) & alarm_mask_used[out_phase]
#   masked_over <= masked_set | (masked_over & ~alarm_clear), cleared by the core reset
#   STATUS read data bit 6 = masked_over
#
# The release 1.3 netlist forms the alarm's set as
#   alarm_set = nor2(nand4(mask_n_low, mask_n_high, finished_last, compare_high), compare_low_n)
# where the two mask terms together are ~alarm_mask_used[out_phase]. So
#   over       = finished_last & compare_high & ~compare_low_n   (alarm_set without the mask)
#   masked_set = over & ~alarm_set                                 (= over & alarm_mask_used[out_phase])
# and the response word's bit 6, read_bit6, gains the flag where the word is a register read of
# STATUS: read_bit6' = read_bit6 | (address_is_status & register_selected & masked_over).
#
# Gates and the spare kinds that make them:
#   set group   nand2  over_part_n = ~(finished_last & compare_high)
#               nor2   over        = ~(over_part_n | compare_low_n)
#               mux2   masked_set  = alarm_set ? 0 : over
#   flag group  aoi21  next_n      = ~(masked_over & alarm_clear_n | masked_set)
#               inv    next        = ~next_n
#               flop   masked_over, at a leaf of the core clock tree, reset by the core reset, on a scan chain
#               buf    masked_over_far, the driver of the long wire to the read logic
#   read group  nand2  status_n    = ~(address_is_status & register_selected)
#               mux2   status_bit  = status_n ? 0 : masked_over_far
#               mux2   read_bit6'  = status_bit ? 1 : read_bit6
# A mux2 input that takes a constant stays on its group's tie net. Every other input
# of a used spare that its gate does not need stays tied.
#
# Objects are found by name where the release 1.3 netlist names them (registers), and
# by query from those registers otherwise; each is checked against the structure above.
# No cell is added, moved, resized or removed, fill included. The script writes the
# patched database for the ECO stage in its metal-only setting, and the new scan chain list.

set stage_input $::env(ECO_START)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow incremental.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set report_file $pnr_dir/4_patch.rpt
set drc_file $pnr_dir/4_patch_drc.rpt
set spef_file $pnr_dir/4_patch.spef
set chain_input $::env(ECO_START_CHAINS)
set chain_output $pnr_dir/scan_chains.txt
file delete -force $report_file $drc_file $pnr_dir/4_route.odb $chain_output

# Reach of a spare from the place it serves, and of a delay cell from a hold endpoint
set spare_reach 150.0
set delay_reach 60.0
# Hold margin of the patch's own endpoints, at the fast corner of both modes
set patch_hold_margin [expr {[info exists ::env(ECO_PATCH_HOLD_MARGIN)] && $::env(ECO_PATCH_HOLD_MARGIN) ne "" ? $::env(ECO_PATCH_HOLD_MARGIN) : 0.0}]
# Kit fanout limit, which binds every net that the patch adds a load to
set fanout_limit 8

# ---------------------------------------------------------------- lookups

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc inst_named {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "the start has no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is open"
  }
  return $net
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [master_of $inst]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc loads_of {net} {
  return [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}
  }] {}]
}

# The first driver behind a chain of buffers
proc logic_driver {net} {
  set iterm [driver_of $net]
  while {[is_buffer [$iterm getInst]]} {
    set iterm [driver_of [pin_net [$iterm getInst] A]]
  }
  return $iterm
}

proc expect_master {inst pattern role} {
  if {![string match $pattern [master_of $inst]]} {
    error "$role: [$inst getName] is a [master_of $inst], not a $pattern"
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {places} {
  set x 0.0
  set y 0.0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

proc net_place {net} {
  return [centroid [lmap iterm [$net getITerms] { center [$iterm getInst] }]]
}

proc um {value} {
  return [format %.1f $value]
}

# Registers that a net's logic cone reaches within a few levels, through any cell
proc cone_registers {net levels} {
  set found {}
  set frontier [list $net]
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach n $frontier {
      set driver [driver_of $n]
      set inst [$driver getInst]
      if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
        lappend found [string map {\\[ [ \\] ]} [$inst getName]]
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc cone_has {net levels pattern} {
  foreach name [cone_registers $net $levels] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------- the release 1.3 logic

# The alarm register and its next-state gate: next = set | (alarm & clear_n)
set alarm [inst_named {u_spectrum.alarm$_DFF_PP0_}]
set alarm_next [logic_driver [pin_net $alarm D]]
set alarm_next_gate [$alarm_next getInst]
expect_master $alarm_next_gate sg13g2_a21o_* "alarm next state"
if {[pin_net $alarm_next_gate A2] ne [pin_net $alarm Q]} {
  error "alarm next state: [$alarm_next_gate getName]/A2 is not the alarm's own output"
}
set alarm_set_net [pin_net $alarm_next_gate B1]
set alarm_clear_n_net [pin_net $alarm_next_gate A1]
set clear_inverter [[driver_of $alarm_clear_n_net] getInst]
expect_master $clear_inverter sg13g2_inv_* "inverted alarm clear"
if {![cone_has [pin_net $clear_inverter A] 3 {u_control.alarm_clear$*}]} {
  error "[$alarm_clear_n_net getName] does not come from the alarm clear register"
}

# alarm_set = nor2(nand4(...), compare_low_n)
set set_gate [[logic_driver $alarm_set_net] getInst]
expect_master $set_gate sg13g2_nor2_* "alarm set"
set set_nand [[driver_of [pin_net $set_gate A]] getInst]
expect_master $set_nand sg13g2_nand4_* "alarm set, first input"
set compare_low_n_net [pin_net $set_gate B]
if {![cone_has $compare_low_n_net 4 {u_spectrum.band_sum*}] || ![cone_has $compare_low_n_net 4 {u_spectrum.threshold_used*}]} {
  error "[$compare_low_n_net getName] is not part of the band power compare"
}

# Of the nand4's inputs, two are the mask of the phase, one the finished last group and one the compare's top bit
set finished_last_net {}
set compare_high_net {}
set mask_terms 0
foreach pin {A B C D} {
  set net [pin_net $set_nand $pin]
  set registers [cone_registers $net 4]
  if {[cone_has $net 2 {u_spectrum.group_finished$*}]} {
    set finished_last_net $net
  } elseif {[cone_has $net 2 {u_spectrum.band_sum\[37\]*}] && [cone_has $net 2 {u_spectrum.threshold_used\[37\]*}]} {
    set compare_high_net $net
  } elseif {[cone_has $net 4 {u_spectrum.alarm_mask_used*}]} {
    incr mask_terms
  }
}
if {$finished_last_net eq {} || $compare_high_net eq {} || $mask_terms != 2} {
  error "the alarm set's nand4 [$set_nand getName] does not have the expected inputs"
}

# The response word's bit 6, and the terms of a STATUS read
set response_bit6 [inst_named {u_cfg_bridge.u_response_fifo.storage[6]$_DFF_P_}]
set read_bit6_driver [logic_driver [pin_net $response_bit6 D]]
set read_bit6_net [$read_bit6_driver getNet]
expect_master [$read_bit6_driver getInst] sg13g2_nand4_* "read data bit 6"
set read_bit6_loads [loads_of $read_bit6_net]
foreach word {0 1 2 3 4 5 6 7} {
  set storage [inst_named "u_cfg_bridge.u_response_fifo.storage\[[expr {$word * 33 + 6}]\]\$_DFF_P_"]
  if {[logic_driver [pin_net $storage D]] ne $read_bit6_driver} {
    error "response word $word's bit 6 is not written from [$read_bit6_net getName]"
  }
}

# STATUS bit 5 is alarm_out in an AND-OR gate beside the decode of address 0x0003
set alarm_out [inst_named {u_control.alarm_out$_DFF_PP0_}]
set address_is_status_net {}
foreach iterm [loads_of [pin_net $alarm_out Q]] {
  set inst [$iterm getInst]
  if {![string match sg13g2_a22oi_* [master_of $inst]]} continue
  set partner [dict get {A1 A2 A2 A1 B1 B2 B2 B1} [[$iterm getMTerm] getName]]
  set address_is_status_net [pin_net $inst $partner]
}
if {$address_is_status_net eq {} || ![cone_has $address_is_status_net 4 {u_control.address\[*}]} {
  error "no decode of the STATUS address beside alarm_out"
}

# The response word takes register data where its select is high; bit 5's last gate, an
# o21ai, takes the select's inverse. Copies of the select are inverters of that net.
set response_bit5 [inst_named {u_cfg_bridge.u_response_fifo.storage[5]$_DFF_P_}]
set bit5_gate [[logic_driver [pin_net $response_bit5 D]] getInst]
expect_master $bit5_gate sg13g2_o21ai_* "read data bit 5"
set register_select_n_net [pin_net $bit5_gate A2]
set register_select_nets {}
foreach iterm [loads_of $register_select_n_net] {
  set inst [$iterm getInst]
  if {[string match sg13g2_inv_* [master_of $inst]]} {
    set copy [pin_net $inst Y]
    lappend register_select_nets $copy
    foreach load [loads_of $copy] {
      if {[string match sg13g2_buf_* [master_of [$load getInst]]]} {
        lappend register_select_nets [pin_net [$load getInst] X]
      }
    }
  }
}
if {[llength $register_select_nets] == 0} {
  error "no copy of the register read select"
}

# ---------------------------------------------------------------- spares

# A spare is unused while each input is on a tie net of its own group and its output is open
proc spare_unused {inst} {
  if {![regexp "($::spare_name_pattern)" [$inst getName] match group]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match "${group}lo_*" [$net getName]] && ![string match "${group}hi_*" [$net getName]]} {
      return 0
    }
  }
  return 1
}

# Groups by name, with their center
set groups {}
foreach inst [$block getInsts] {
  if {[regexp "^(spare_c\\d+_r\\d+)_" [$inst getName] match group]} {
    dict lappend groups $group $inst
  }
}
if {[dict size $groups] == 0} {
  error "the start holds no spare group"
}
puts "masked_over: [dict size $groups] spare groups"

# The nearest group that has every named cell unused, and is not taken yet
set taken_groups {}
proc nearest_group {place cells} {
  set best {}
  dict for {group insts} $::groups {
    if {$group in $::taken_groups} continue
    set ok 1
    foreach cell $cells {
      set inst [[ord::get_db_block] findInst ${group}_$cell]
      if {$inst eq "NULL" || ![spare_unused $inst]} {
        set ok 0
      }
    }
    if {!$ok} continue
    set gap [distance $place [centroid [lmap inst $insts { center $inst }]]]
    if {$best eq {} || $gap < [lindex $best 1]} {
      set best [list $group $gap]
    }
  }
  if {$best eq {}} {
    error "no spare group has unused [join $cells {, }]"
  }
  lassign $best group gap
  if {$gap > $::spare_reach} {
    error "the nearest group with [join $cells {, }] is $group, [um $gap] um away, beyond the reach of $::spare_reach um"
  }
  lappend ::taken_groups $group
  return $group
}

# Edits: lift dont_touch on what is edited, and set it again at the end
set released {}
proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::released $object
  }
}

set used_spares {}
proc use_spare {group cell role} {
  set inst [inst_named ${group}_$cell]
  release $inst
  lappend ::used_spares [list [$inst getName] [master_of $inst] $role]
  return $inst
}

# Move one input of a spare from its tie net to a net of the design
proc connect_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    release $old
    $iterm disconnect
  }
  if {[llength [loads_of $net]] >= $::fanout_limit} {
    error "[$net getName] already drives $::fanout_limit loads and cannot take [$inst getName]/$pin"
  }
  release $net
  $iterm connect $net
}

set new_nets {}
proc drive_new_net {inst pin name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "cannot add net $name, which the layout already holds"
  }
  [$inst findITerm $pin] connect $net
  lappend ::new_nets $name
  return $net
}

# ---------------------------------------------------------------- tree nets near a place

# Nets of a tree from a start net through buffers and inverters, each with its inversion parity
proc tree_nets {start_net stop_pattern} {
  set found {}
  set frontier [list [list $start_net 0]]
  while {[llength $frontier] > 0} {
    lassign [lindex $frontier 0] net parity
    set frontier [lrange $frontier 1 end]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] [list $net $parity]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [master_of $inst]
      if {[string match $stop_pattern $master]} continue
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set step [string match sg13g2_inv_* $master]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [list [$output getNet] [expr {$parity ^ $step}]]
          }
        }
      }
    }
  }
  return $found
}

# The nearest net of a tree, of even parity, whose loads are all the given pin and which has room for one more
proc nearest_tree_net {tree pin place} {
  set best {}
  dict for {name entry} $tree {
    lassign $entry net parity
    if {$parity} continue
    set loads [loads_of $net]
    if {[llength $loads] == 0 || [llength $loads] >= $::fanout_limit} continue
    set pure 1
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] ne $pin} {
        set pure 0
      }
    }
    if {!$pure} continue
    set gap [distance $place [net_place $net]]
    if {$best eq {} || $gap < [lindex $best 1]} {
      set best [list $net $gap]
    }
  }
  if {$best eq {}} {
    error "no net of the tree drives $pin pins with room for one more"
  }
  return $best
}

# ---------------------------------------------------------------- choose the groups

set set_place [centroid [list [center [[driver_of $finished_last_net] getInst]] [center [[driver_of $compare_high_net] getInst]] \
  [center [[driver_of $compare_low_n_net] getInst]] [center $set_gate]]]
set flag_place [centroid [list [center $alarm] [center $clear_inverter]]]
set read_place [centroid [concat [list [center [$read_bit6_driver getInst]]] [lmap iterm $read_bit6_loads { center [$iterm getInst] }]]]

set set_group [nearest_group $set_place {nand2_0 nor2_0 mux2_0}]
set flag_group [nearest_group $flag_place {aoi21_0 inv_0 flop_0 buf_0}]
set read_group [nearest_group $read_place {nand2_0 mux2_0 mux2_1}]
puts "masked_over: set logic in $set_group, flag in $flag_group, read logic in $read_group"

# Record the start, and open an incremental global route
set cells_before [placement_snapshot $block]
set nets_before [net_signatures $block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ---------------------------------------------------------------- set logic

set over_part [use_spare $set_group nand2_0 "over_part_n = ~(finished_last & compare_high)"]
connect_input $over_part A $finished_last_net
connect_input $over_part B $compare_high_net
set over_part_net [drive_new_net $over_part Y u_spectrum.masked_over_part_n]

set over [use_spare $set_group nor2_0 "over = ~(over_part_n | compare_low_n)"]
connect_input $over A $over_part_net
connect_input $over B $compare_low_n_net
set over_net [drive_new_net $over Y u_spectrum.masked_over_compare]

set set_mux [use_spare $set_group mux2_0 "masked_set = alarm_set ? 0 : over"]
connect_input $set_mux A0 $over_net
connect_input $set_mux S $alarm_set_net
set masked_set_net [drive_new_net $set_mux X u_spectrum.masked_set]

# ---------------------------------------------------------------- flag

set flop [use_spare $flag_group flop_0 "masked_over register"]
set flop_place [center $flop]
set next_gate [use_spare $flag_group aoi21_0 "next_n = ~(masked_over & alarm_clear_n | masked_set)"]
set next_inv [use_spare $flag_group inv_0 "next = ~next_n"]
set far_buffer [use_spare $flag_group buf_0 "masked_over_far, driver of the wire to the read logic"]

set flag_net [drive_new_net $flop Q u_spectrum.masked_over]
connect_input $next_gate A1 $flag_net
connect_input $next_gate A2 $alarm_clear_n_net
connect_input $next_gate B1 $masked_set_net
set next_n_net [drive_new_net $next_gate Y u_spectrum.masked_over_next_n]
connect_input $next_inv A $next_n_net
set next_net [drive_new_net $next_inv Y u_spectrum.masked_over_next]
connect_input $flop D $next_net
connect_input $far_buffer A $flag_net
set far_net [drive_new_net $far_buffer X u_spectrum.masked_over_far]

# Clock: a leaf of the core clock tree that no clock gate feeds
set clock_tree [tree_nets [[$block findBTerm clk] getNet] {sg13g2_slgcp_*}]
lassign [nearest_tree_net $clock_tree CLK $flop_place] leaf_net leaf_gap
connect_input $flop CLK $leaf_net

# Reset: a net of the core reset tree, which the core reset synchronizer's last stage
# drives through the multiplexer that hands the reset to the pin in test mode
set core_reset [inst_named {u_core_reset.stage[1]$_DFF_PN0_}]
set reset_root {}
dict for {name entry} [tree_nets [pin_net $core_reset Q] {}] {
  foreach iterm [loads_of [lindex $entry 0]] {
    if {[string match sg13g2_mux2_* [master_of [$iterm getInst]]] && [lindex $entry 1] == 0} {
      set reset_root [pin_net [$iterm getInst] X]
    }
  }
}
if {$reset_root eq {}} {
  error "no test-mode multiplexer follows [$core_reset getName]"
}
set reset_tree [tree_nets $reset_root {}]
lassign [nearest_tree_net $reset_tree RESET_B $flop_place] reset_net reset_gap
connect_input $flop RESET_B $reset_net

# Scan enable: a net of the scan enable tree
set scan_tree [tree_nets [[$block findBTerm scan_en] getNet] {}]
lassign [nearest_tree_net $scan_tree SCE $flop_place] scan_enable_net scan_enable_gap
connect_input $flop SCE $scan_enable_net
puts "masked_over: clock [$leaf_net getName] ([um $leaf_gap] um), reset [$reset_net getName] ([um $reset_gap] um), scan enable [$scan_enable_net getName] ([um $scan_enable_gap] um)"

# ---------------------------------------------------------------- scan chain

# Read the chain list, and join the flag to the shortest chains of clk at the link
# whose detour is least. A link's next flip-flop shifts from the net on its SCD.
proc read_chains {path} {
  set chains {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[lindex $line 0] eq "chain"} {
      lappend chains [list $line {}]
    } else {
      lset chains end 1 [concat [lindex $chains end 1] [list $line]]
    }
  }
  close $handle
  return $chains
}

set chains [read_chains $chain_input]
set shortest {}
foreach chain $chains {
  lassign [lindex $chain 0] - index clock length
  if {$clock ne "clk"} continue
  if {$shortest eq {} || $length < $shortest} {
    set shortest $length
  }
}
set best_link {}
foreach chain $chains {
  lassign [lindex $chain 0] - index clock length
  if {$clock ne "clk" || $length != $shortest} continue
  set flops [lindex $chain 1]
  for {set k 1} {$k < [llength $flops]} {incr k} {
    set previous [inst_named [lindex $flops [expr {$k - 1}]]]
    set next [inst_named [lindex $flops $k]]
    # No synchronizer stage shifts into the flag or out of it
    if {[regexp {sync|gray|stage} "[$previous getName] [$next getName]"]} continue
    set shift_net [pin_net $next SCD]
    if {[llength [loads_of $shift_net]] >= $fanout_limit} continue
    set detour [expr {[distance [center $previous] $flop_place] + [distance $flop_place [center $next]] \
      - [distance [center $previous] [center $next]]}]
    if {$best_link eq {} || $detour < [lindex $best_link 3]} {
      set best_link [list $index $k $next $detour]
    }
  }
}
if {$best_link eq {}} {
  error "no link of the shortest clk chains can take the flag"
}
lassign $best_link chain_index chain_position chain_next chain_detour
set shift_net [pin_net $chain_next SCD]
release $chain_next
release $shift_net
[$chain_next findITerm SCD] disconnect
connect_input $flop SCD $shift_net
[$chain_next findITerm SCD] connect $flag_net
puts "masked_over: scan chain $chain_index takes [$flop getName] before [$chain_next getName], [um $chain_detour] um of detour"

# Write the chain list with the flag in place
set handle [open $chain_output w]
puts $handle "# Scan chains of lichinga_sjm in shift order, scan_in end first, generated by eco/masked_over.tcl"
puts $handle "# chain INDEX CLOCK LENGTH SCAN_IN SCAN_OUT, then one flop per line"
foreach chain $chains {
  lassign [lindex $chain 0] - index clock length scan_in scan_out
  set flops [lindex $chain 1]
  if {$index == $chain_index} {
    set flops [linsert $flops $chain_position [$flop getName]]
    set length [llength $flops]
  }
  puts $handle "chain $index $clock $length $scan_in $scan_out"
  foreach name $flops {
    puts $handle [string map {\\[ [ \\] ]} $name]
  }
}
close $handle

# ---------------------------------------------------------------- read logic

set status_gate [use_spare $read_group nand2_0 "status_n = ~(address_is_status & register_selected)"]
set read_place_exact [center $status_gate]
set select_net {}
set select_gap {}
foreach net $register_select_nets {
  if {[llength [loads_of $net]] >= $fanout_limit} continue
  set gap [distance $read_place_exact [net_place $net]]
  if {$select_net eq {} || $gap < $select_gap} {
    set select_net $net
    set select_gap $gap
  }
}
if {$select_net eq {}} {
  error "every copy of the register read select drives $fanout_limit loads"
}
connect_input $status_gate A $address_is_status_net
connect_input $status_gate B $select_net
set status_n_net [drive_new_net $status_gate Y u_control.status_masked_over_n]

set status_mux [use_spare $read_group mux2_0 "status_bit = status_n ? 0 : masked_over_far"]
connect_input $status_mux A0 $far_net
connect_input $status_mux S $status_n_net
set status_bit_net [drive_new_net $status_mux X u_control.status_masked_over]

set read_mux [use_spare $read_group mux2_1 "read_bit6' = status_bit ? 1 : read_bit6"]
set high_net [$block findNet ${read_group}_hi_0]
if {$high_net eq "NULL"} {
  error "group $read_group has no high tie net"
}
connect_input $read_mux A1 $high_net
connect_input $read_mux S $status_bit_net
set new_bit6_net [drive_new_net $read_mux X u_cfg_bridge.response_data_bit6]
release $read_bit6_net
foreach iterm $read_bit6_loads {
  release [$iterm getInst]
  $iterm disconnect
  $iterm connect $new_bit6_net
}
connect_input $read_mux A0 $read_bit6_net

# ---------------------------------------------------------------- route and judge

# A tie net whose last load the patch took keeps its tie cell: the net stays with
# the tie output alone, so the cell keeps its connection and no check counts it as
# removed. Its other cells and nets are unchanged.
proc merge_routes {first second} {
  set rerouted [dict get $first rerouted]
  foreach name [dict get $second rerouted] {
    if {$name ni $rerouted} {
      lappend rerouted $name
    }
  }
  return [dict create rerouted $rerouted \
    jumpered [expr {[dict get $first jumpered] + [dict get $second jumpered]}] \
    router_violations [dict get $second router_violations] antenna_nets [dict get $second antenna_nets]]
}

set routed [route_in_metal $block $nets_before $drc_file $pnr_dir/congestion_patch.rpt]

# Time the patch's own paths on extracted wires in both modes: setup at the slow
# corner and hold at the fast one, where each binds (sign-off times every pairing)
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $liberty_files(slow)
define_scene shift_fast -mode shift -liberty $liberty_files(fast)
puts "masked_over: extracting the routed wires"
extract_routed $spef_file
foreach mode {func shift} {
  set ::env(SJM_MODE) $mode
  set_mode $mode
  read_sdc $::env(SDC_FILE)
}

proc pin_slack {name check} {
  set pin [get_pins $name]
  set scenes [expr {$check eq "setup" ? {slow shift_slow} : {fast shift_fast}}]
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -to $pin -path_delay $delay -scenes $scenes -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  return [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

proc ns {slack} {
  if {$slack eq {}} {
    return untimed
  }
  return [format %.3f $slack]
}

# Endpoints that the patch made or changed
set endpoints [list "[$flop getName]/D" "[$flop getName]/SCD" "[$chain_next getName]/SCD"]
foreach iterm $read_bit6_loads {
  set inst [$iterm getInst]
  if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
    lappend endpoints "[$inst getName]/[[$iterm getMTerm] getName]"
  } else {
    foreach load [loads_of [pin_net $inst X]] {
      lappend endpoints "[[$load getInst] getName]/[[$load getMTerm] getName]"
    }
  }
}

# Mend a hold miss with the nearest unused spare delay cell within reach of the
# endpoint, put in front of the endpoint's pin, in one round. A miss that no spare
# within reach can mend is left for the judgement below, which stops the patch.
set hold_repairs {}
set hold_unmended {}
set taken_delays {}
foreach endpoint $endpoints {
  set hold [pin_slack $endpoint hold]
  if {$hold eq {} || $hold >= $patch_hold_margin} continue
  set iterm [sta::sta_to_db_pin [get_pins $endpoint]]
  set place [center [$iterm getInst]]
  set best {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_c\d+_r\d+_dly_\d+$} [$inst getName]] || [$inst getName] in $taken_delays || ![spare_unused $inst]} continue
    set gap [distance $place [center $inst]]
    if {$gap <= $delay_reach && ($best eq {} || $gap < [lindex $best 1])} {
      set best [list $inst $gap]
    }
  }
  if {$best eq {}} {
    lappend hold_unmended "$endpoint ([ns $hold] ns): no unused spare delay cell within $delay_reach um"
    continue
  }
  lappend taken_delays [[lindex $best 0] getName]
  lappend hold_repairs [list $endpoint $iterm [lindex $best 0] [lindex $best 1] $hold]
}
if {[llength $hold_repairs] > 0} {
  set nets_before_repair [net_signatures $block]
  global_route -start_incremental
  foreach repair $hold_repairs {
    lassign $repair endpoint iterm delay gap hold
    set net [$iterm getNet]
    use_spare [regsub {_dly_0$} [$delay getName] {}] dly_0 "hold of $endpoint ([ns $hold] ns), [um $gap] um away"
    release [$iterm getInst]
    release $net
    $iterm disconnect
    connect_input $delay A $net
    $iterm connect [drive_new_net $delay X [$net getName]_hold]
    lappend taken_groups [regsub {_dly_0$} [$delay getName] {}]
  }
  set routed [merge_routes $routed [route_in_metal $block $nets_before_repair $drc_file $pnr_dir/congestion_patch.rpt]]
  puts "masked_over: extracting the wires after [llength $hold_repairs] hold repairs"
  extract_routed $spef_file
}

set changes [cell_changes $cells_before [placement_snapshot $block]]
set failures {}
foreach kind {added resized moved removed} {
  if {[llength [dict get $changes $kind]] > 0} {
    lappend failures "[llength [dict get $changes $kind]] cells $kind, such as [lindex [dict get $changes $kind] 0]"
  }
}
if {[dict get $routed router_violations] > 0} {
  lappend failures "[dict get $routed router_violations] router violations in $drc_file"
}
if {[dict get $routed antenna_nets] > 0} {
  lappend failures "[dict get $routed antenna_nets] nets over the antenna ratio"
}

set endpoint_lines {}
foreach endpoint $endpoints {
  set setup [pin_slack $endpoint setup]
  set hold [pin_slack $endpoint hold]
  lappend endpoint_lines [format "  %-58s %10s %10s" $endpoint [ns $setup] [ns $hold]]
  if {$setup eq {} || $hold eq {}} {
    lappend failures "$endpoint is not timed"
  } elseif {$setup < 0} {
    lappend failures "$endpoint misses setup by [ns $setup] ns"
  } elseif {$hold < $patch_hold_margin} {
    lappend failures "$endpoint misses hold: slack [ns $hold] ns below the margin of [format %.3f $patch_hold_margin] ns"
  }
}

# Tie nets that lost their last load, which keep their tie cell
set ties_unloaded {}
foreach group $taken_groups {
  foreach net [$block getNets] {
    if {[regexp "^${group}_(lo|hi)_\\d+\$" [$net getName]] && [llength [loads_of $net]] == 0} {
      lappend ties_unloaded [$net getName]
    }
  }
}

# Slew, capacitance and fanout of the nets that the patch made or loaded
sta::redirect_file_begin $pnr_dir/4_patch_limits.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
set limit_lines {}
set handle [open $pnr_dir/4_patch_limits.rpt]
foreach line [split [read $handle] \n] {
  if {[string trim $line] ne ""} {
    lappend limit_lines "  $line"
  }
}
close $handle
if {[llength $limit_lines] > 0} {
  lappend failures "slew, capacitance or fanout limits broken, listed in $pnr_dir/4_patch_limits.rpt"
}

foreach object $released {
  $object setDoNotTouch 1
}

# ---------------------------------------------------------------- report

proc place_text {inst} {
  lassign [center $inst] x y
  return "([um $x], [um $y])"
}

proc load_distance {inst} {
  set gaps {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [loads_of [$iterm getNet]] {
      lappend gaps [distance [center $inst] [center [$load getInst]]]
    }
  }
  if {[llength $gaps] == 0} {
    return -
  }
  return [um [tcl::mathfunc::max {*}$gaps]]
}

set report [list "Release 1.4 patch on $stage_input, generated by eco/masked_over.tcl" "" \
  "Spare cells used (name, kind, gate of the patch, place in um, farthest load in um):"]
foreach entry $used_spares {
  lassign $entry name master role
  set inst [inst_named $name]
  lappend report [format "  %-28s %-22s %-62s %-20s %s" $name $master $role [place_text $inst] [load_distance $inst]]
}
lappend report "" "Nets of the release 1.3 logic that the patch reads:" \
  "  finished_last      [$finished_last_net getName]" \
  "  compare_high       [$compare_high_net getName]" \
  "  compare_low_n      [$compare_low_n_net getName]" \
  "  alarm_set          [$alarm_set_net getName]" \
  "  alarm_clear_n      [$alarm_clear_n_net getName]" \
  "  address_is_status  [$address_is_status_net getName]" \
  "  register_selected  [$select_net getName]" \
  "  read_bit6          [$read_bit6_net getName], whose [llength $read_bit6_loads] loads move to [$new_bit6_net getName]" \
  "" "Flag register [$flop getName]:" \
  "  clock      [$leaf_net getName], a leaf of the core clock tree, [um $leaf_gap] um from its loads' center" \
  "  reset      [$reset_net getName], of the core reset tree, [um $reset_gap] um" \
  "  scan       chain $chain_index, between [lindex [lindex [lindex $chains $chain_index] 1] [expr {$chain_position - 1}]] and [string map {\\[ [ \\] ]} [$chain_next getName]], [um $chain_detour] um of detour; enable [$scan_enable_net getName], [um $scan_enable_gap] um" \
  "" "New nets: [join $new_nets {, }]" \
  "Tie nets left without a load, kept on their tie cell: [expr {[llength $ties_unloaded] ? [join $ties_unloaded {, }] : {none}}]" \
  "Hold margin of the patch's endpoints: [format %.3f $patch_hold_margin] ns" \
  "Hold repairs with spare delay cells: [expr {[llength $hold_repairs] ? [join [lmap r $hold_repairs { format {%s before %s} [[lindex $r 2] getName] [lindex $r 0] }] {, }] : {none}}]" \
  "Hold misses that no spare within reach mends: [expr {[llength $hold_unmended] ? [join $hold_unmended {, }] : {none}}]" \
  "" [format "  %-58s %10s %10s" "Endpoint (worst of both modes)" "Setup (ns)" "Hold (ns)"] {*}$endpoint_lines \
  "" "Setup at the slow corner, hold at the fast corner, on extracted wires." "" \
  "Cells added, resized, moved, removed (fill included): [join [lmap kind {added resized moved removed} { llength [dict get $changes $kind] }] {, }]" \
  "Nets rerouted: [llength [dict get $routed rerouted]] ([join [dict get $routed rerouted] {, }])" \
  "Nets given layer jumpers: [dict get $routed jumpered]" \
  "Router violations: [dict get $routed router_violations]" \
  "Antenna violations: [dict get $routed antenna_nets] nets" \
  "Limit violations:" {*}[expr {[llength $limit_lines] ? $limit_lines : [list "  none"]}] ""
if {[llength $failures] > 0} {
  lappend report "PATCH FAIL: [join $failures {, }]"
} else {
  lappend report "PATCH PASS"
}
set handle [open $report_file w]
puts $handle [join $report \n]
close $handle
puts [join $report \n]
if {[llength $failures] > 0} {
  error "the patch left [join $failures {, }]"
}

write_db $pnr_dir/4_route.odb
