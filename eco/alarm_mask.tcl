# Alarm mask ECO on the release 1.1 layout

set stage_input $::env(ECO_START)
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] incremental.tcl]
set report_file $pnr_dir/4_patch.rpt
set drc_file $pnr_dir/4_patch_drc.rpt
file delete -force $report_file $drc_file $pnr_dir/4_route.odb

# Objects by name, which fail loudly when the layout lacks them
proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "the layout has no cell $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set iterm [[instance $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "pin $name/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a net back through buffers and delay cells to the gate that drives it
proc root_net {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc signal_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Add a cell at a place, to be legalized later, and wire its pins
proc add_cell {name master_name place connections} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "the library has no $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "cannot add $name, which the layout already holds"
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    $iterm connect $net
  }
  lappend ::added_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "cannot add net $name, which the layout already holds"
  }
  return $net
}

# Move a pin onto another net
proc move_pin {name pin net} {
  set iterm [[instance $name] findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# Registers of the layout, with their places, for the searches below
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCE] ne "NULL" && [[$inst getMaster] findMTerm Q] ne "NULL"} {
    lappend registers $inst [center $inst]
  }
}

# Pick the net of a pin of a nearby register that still has room for a load,
# among registers whose pin reaches the same root as the reference pin
proc nearby_net {place pin reference_net max_loads} {
  set root [root_net $reference_net]
  set candidates {}
  foreach {inst inst_place} $::registers {
    lappend candidates [list [distance $place $inst_place] $inst]
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    set net [[lindex $candidate 1] findITerm $pin]
    set net [$net getNet]
    if {$net ne "NULL" && [signal_loads $net] < $max_loads && [root_net $net] eq $root} {
      return $net
    }
  }
  error "no $pin net near $place has room for a load"
}

# Nearest leaf of a clock tree with room for one more sink
proc nearby_clock_leaf {place clock_name max_loads} {
  set best ""
  set best_distance 1e12
  foreach net [[ord::get_db_block] getNets] {
    if {![string match "clknet_leaf_*_$clock_name" [$net getName]]} continue
    if {[signal_loads $net] >= $max_loads} continue
    set driver [driver_of $net]
    set gap [distance $place [center [$driver getInst]]]
    if {$gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "no leaf of $clock_name near $place has room for a sink"
  }
  return $best
}

# The net that drives leaf buffers of a gated clock's tree, nearest to a
# place and with room for more, so that a new leaf buffer on it stands as
# deep in the tree as the leaves beside it
proc leaf_parent_net {root place room} {
  set best ""
  set best_distance 1e12
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set buffers {}
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      } else {
        incr sinks
      }
    }
    set leaf_level [expr {[llength $buffers] > 0 && $sinks == 0}]
    foreach buffer $buffers {
      set output [[$buffer findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal] && [string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]} {
          set leaf_level 0
        }
      }
      lappend nets $output
    }
    if {$leaf_level && [signal_loads $net] + $room <= $::max_fanout} {
      set gap [distance $place [center [[driver_of $net] getInst]]]
      if {$gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
  }
  if {$best eq ""} {
    error "no net above the leaves of [$root getName] has room for $room buffers"
  }
  return $best
}

proc mean_place {names} {
  set x 0
  set y 0
  foreach name $names {
    lassign [center [instance $name]] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}

# Register names as synthesis gives them, with the brackets escaped as the layout keeps them
proc register {unit name bit kind} {
  return "$unit.$name\\\[$bit\\\]\$_${kind}_"
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc q_net {name} {
  return [pin_net $name Q]
}

# Record what the layout holds before the change
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set added_cells {}
set scan_en_net [$block findNet scan_en]
set core_reset_reference [pin_net u_control.alarm_out\$_DFF_PP0_ RESET_B]
set max_fanout 8

# Open the routing for the change
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set nets_before [net_signatures $block]
global_route -start_incremental

# Control: decode address 0x000F and a read in state READ
set control_place [mean_place [list u_control.u_register_clock_gate.u_cell {u_control.address[0]$_DFFE_PP0P_} {u_control.address[3]$_DFFE_PP0P_}]]
set address {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend address [q_net [register u_control address $bit DFFE_PP0P]]
}
set low_ones [add_net u_control.eco_net_address_low_ones]
add_cell u_control.eco_address_low sg13g2_and4_1 $control_place \
  [list A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] D [lindex $address 3] X $low_ones]
set high_zero {}
foreach group {0 1 2} {
  set net [add_net u_control.eco_net_address_high_zero_$group]
  set first [expr {4 + 4 * $group}]
  add_cell u_control.eco_address_high_$group sg13g2_nor4_1 $control_place \
    [list A [lindex $address $first] B [lindex $address [expr {$first + 1}]] \
       C [lindex $address [expr {$first + 2}]] D [lindex $address [expr {$first + 3}]] Y $net]
  lappend high_zero $net
}
set address_mask [add_net u_control.eco_net_address_mask]
add_cell u_control.eco_address_decode sg13g2_and4_1 $control_place \
  [list A $low_ones B [lindex $high_zero 0] C [lindex $high_zero 1] D [lindex $high_zero 2] X $address_mask]

# The state encoding keeps READ at 4, so a read needs bit 2 high and bits 1 and 0 low
set state_low [add_net u_control.eco_net_state_low]
add_cell u_control.eco_state_low sg13g2_nor2_1 $control_place \
  [list A [q_net {u_control.state[0]$_DFFE_PP0P_}] B [q_net {u_control.state[1]$_DFFE_PP0P_}] Y $state_low]
set read_mask [add_net u_control.eco_net_read_mask]
add_cell u_control.eco_read_decode sg13g2_and3_1 $control_place \
  [list A $state_low B [q_net {u_control.state[2]$_DFFE_PP0P_}] C $address_mask X $read_mask]

# Control: the mask joins the register file's gated clock
# The register file's gate opens on every register write, so each mask bit
# keeps its value through a multiplexer unless the write is to 0x000F.
set mask_place [mean_place [list u_control.u_register_clock_gate.u_cell {u_control.threshold[0]$_DFFE_PP1P_} {u_control.threshold[15]$_DFFE_PP1P_}]]
set register_clock [leaf_parent_net [pin_net u_control.u_register_clock_gate.u_cell GCLK] $mask_place 2]

# Control: the request word, taken from the request FIFO at its read pointer
set word {}
set fifo u_cfg_bridge.u_request_fifo
set pointer [lmap bit {0 1 2} {q_net [register $fifo read_binary $bit DFFE_PP0P]}]
for {set bit 0} {$bit < 16} {incr bit} {
  set halves {}
  foreach half {0 1} {
    set net [add_net u_control.eco_net_word_${bit}_$half]
    set data {}
    foreach entry {0 1 2 3} {
      lappend data [q_net [register $fifo storage [expr {(4 * $half + $entry) * 33 + $bit}] DFF_P]]
    }
    add_cell u_control.eco_word_${bit}_$half sg13g2_mux4_1 $mask_place \
      [list A0 [lindex $data 0] A1 [lindex $data 1] A2 [lindex $data 2] A3 [lindex $data 3] \
         S0 [lindex $pointer 0] S1 [lindex $pointer 1] X $net]
    lappend halves $net
  }
  set net [add_net u_control.eco_net_word_$bit]
  add_cell u_control.eco_word_$bit sg13g2_mux2_1 $mask_place \
    [list A0 [lindex $halves 0] A1 [lindex $halves 1] S [lindex $pointer 2] X $net]
  lappend word $net
}

# Control: the 16 mask flip-flops, on two new leaf buffers of eight beside the leaves of the register file's gate
set mask_registers {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend mask_registers [register u_control alarm_mask $bit DFFE_PP0P]
}
set control_leaves {}
foreach leaf {0 1} {
  set net [add_net u_control.register_clk_mask_leaf_$leaf]
  add_cell u_control.register_clk_mask_buffer_$leaf sg13g2_buf_4 $mask_place [list A $register_clock X $net]
  lappend control_leaves $net
}
set mask_q {}
for {set bit 0} {$bit < 16} {incr bit} {
  set name [lindex $mask_registers $bit]
  set net [add_net "u_control.alarm_mask\\\[$bit\\\]"]
  set next [add_net u_control.eco_net_mask_next_$bit]
  add_cell $name sg13g2_sdfrbpq_1 $mask_place \
    [list D $next CLK [lindex $control_leaves [expr {$bit / 8}]] \
       RESET_B [nearby_net $mask_place RESET_B $core_reset_reference $max_fanout] \
       SCE [nearby_net $mask_place SCE $scan_en_net $max_fanout] Q $net]
  add_cell u_control.eco_mask_next_$bit sg13g2_mux2_1 $mask_place \
    [list A0 $net A1 [lindex $word $bit] S $address_mask X $next]
  lappend mask_q $net
}

# Control: a read of 0x000F returns the mask in bits 15:0
# Each response bit is the old read data or the mask bit in a read of
# 0x000F, where the old read data is 0. The new gate takes over every load
# of the old bit, which reaches all eight response FIFO words.
for {set bit 0} {$bit < 16} {incr bit} {
  set old_bit [root_net [pin_net [register u_cfg_bridge.u_response_fifo storage $bit DFF_P] D]]
  set loads [lsearch -all -inline -not [$old_bit getITerms] [driver_of $old_bit]]
  set gate_place [center [[driver_of $old_bit] getInst]]
  set net [add_net u_cfg_bridge.eco_net_response_$bit]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  add_cell u_cfg_bridge.eco_response_$bit sg13g2_a21o_1 $gate_place \
    [list A1 [lindex $mask_q $bit] A2 $read_mask B1 $old_bit X $net]
}

# Spectrum: take the mask when a transform starts, behind a clock gate of its own
set alarm_place [mean_place [list {u_spectrum.alarm$_DFF_PP0_} u_spectrum.u_alarm_clock_gate.u_cell {u_spectrum.alarm_phases[0]$_DFF_PP0_}]]
set core_reset_spectrum [nearby_net $alarm_place RESET_B $core_reset_reference $max_fanout]
set used_enable [add_net u_spectrum.u_mask_clock_gate.enable]
add_cell u_spectrum.u_mask_clock_gate.eco_enable sg13g2_nand2b_1 $alarm_place \
  [list A_N [q_net {u_spectrum.transform_started$_DFF_PP0_}] B $core_reset_spectrum Y $used_enable]
# Hang the gate beside the alarm's own gate, whose branch the tree builder balanced
set spectrum_clock [pin_net u_spectrum.u_alarm_clock_gate.u_cell CLK]
if {[signal_loads $spectrum_clock] >= $max_fanout} {
  set spectrum_clock [nearby_clock_leaf $alarm_place clk $max_fanout]
}
set used_clock [add_net u_spectrum.mask_clk]
add_cell u_spectrum.u_mask_clock_gate.u_cell sg13g2_slgcp_1 $alarm_place \
  [list CLK $spectrum_clock GATE $used_enable SCE $scan_en_net GCLK $used_clock]
set spectrum_leaves {}
foreach leaf {0 1} {
  set net [add_net u_spectrum.mask_clk_leaf_$leaf]
  add_cell u_spectrum.mask_clk_buffer_$leaf sg13g2_buf_4 $alarm_place [list A $used_clock X $net]
  lappend spectrum_leaves $net
}
set used_registers {}
set used_q {}
for {set bit 0} {$bit < 16} {incr bit} {
  set name [register u_spectrum alarm_mask_used $bit DFF_PP0]
  set net [add_net "u_spectrum.alarm_mask_used\\\[$bit\\\]"]
  add_cell $name sg13g2_sdfrbpq_1 $alarm_place \
    [list D [lindex $mask_q $bit] CLK [lindex $spectrum_leaves [expr {$bit / 8}]] \
       RESET_B [nearby_net $alarm_place RESET_B $core_reset_reference $max_fanout] \
       SCE [nearby_net $alarm_place SCE $scan_en_net $max_fanout] Q $net]
  lappend used_registers $name
  lappend used_q $net
}

# Spectrum: the mask bit of the phase in its compare
set out_phase [lmap bit {0 1 2 3} {q_net [register u_spectrum out_phase $bit DFFE_PP0P]}]
set quarters {}
foreach quarter {0 1 2 3} {
  set net [add_net u_spectrum.eco_net_phase_mask_$quarter]
  set first [expr {4 * $quarter}]
  add_cell u_spectrum.eco_phase_mask_$quarter sg13g2_mux4_1 $alarm_place \
    [list A0 [lindex $used_q $first] A1 [lindex $used_q [expr {$first + 1}]] \
       A2 [lindex $used_q [expr {$first + 2}]] A3 [lindex $used_q [expr {$first + 3}]] \
       S0 [lindex $out_phase 0] S1 [lindex $out_phase 1] X $net]
  lappend quarters $net
}
set phase_mask [add_net u_spectrum.eco_net_phase_mask]
add_cell u_spectrum.eco_phase_mask sg13g2_mux4_1 $alarm_place \
  [list A0 [lindex $quarters 0] A1 [lindex $quarters 1] A2 [lindex $quarters 2] A3 [lindex $quarters 3] \
     S0 [lindex $out_phase 2] S1 [lindex $out_phase 3] X $phase_mask]
set phase_unmasked [add_net u_spectrum.eco_net_phase_unmasked]
add_cell u_spectrum.eco_phase_unmasked sg13g2_inv_1 $alarm_place [list A $phase_mask Y $phase_unmasked]

# Spectrum: mask the alarm's set term
# The old next state is set | (alarm & ~clear). Dropping the set where the
# phase is masked gives (old & ~mask) | (alarm & ~clear).
set alarm_clear [q_net {u_control.alarm_clear$_DFF_PP0_}]
set alarm_name {u_spectrum.alarm$_DFF_PP0_}
set alarm_old [pin_net $alarm_name D]
set alarm_hold [add_net u_spectrum.eco_net_alarm_hold]
add_cell u_spectrum.eco_alarm_hold sg13g2_nor2b_1 $alarm_place \
  [list A $alarm_clear B_N [q_net $alarm_name] Y $alarm_hold]
set alarm_next [add_net u_spectrum.eco_net_alarm_next]
add_cell u_spectrum.eco_alarm_next sg13g2_a21o_1 $alarm_place \
  [list A1 $alarm_old A2 $phase_unmasked B1 $alarm_hold X $alarm_next]
move_pin $alarm_name D $alarm_next

# Spectrum: mask each phase's bit of ALARM_PHASES
# The old next state of bit p is (bit & ~clear) | (set & phase p). With the
# phase masked it keeps only the first term, which the old value covers.
for {set bit 0} {$bit < 16} {incr bit} {
  set name [register u_spectrum alarm_phases $bit DFF_PP0]
  set old_next [pin_net $name D]
  set hold [add_net u_spectrum.eco_net_phase_hold_$bit]
  add_cell u_spectrum.eco_phase_hold_$bit sg13g2_nor2b_1 $alarm_place \
    [list A $alarm_clear B_N [q_net $name] Y $hold]
  set keep [add_net u_spectrum.eco_net_phase_keep_$bit]
  add_cell u_spectrum.eco_phase_keep_$bit sg13g2_nand2b_1 $alarm_place \
    [list A_N $hold B [lindex $used_q $bit] Y $keep]
  set next [add_net u_spectrum.eco_net_phase_next_$bit]
  add_cell u_spectrum.eco_phase_next_$bit sg13g2_and2_1 [center [instance $name]] \
    [list A $old_next B $keep X $next]
  move_pin $name D $next
}

# Scan: splice each group of new flip-flops into the clk chain that passes nearest
# The chain list of the start gives each chain's clock and order.
set chain_headers {}
set chain_flops {}
set handle [open $::env(ECO_START_CHAINS)]
foreach line [split [read $handle] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[lindex $line 0] eq "chain"} {
    set chain [lindex $line 1]
    dict set chain_headers $chain $line
    continue
  }
  dict lappend chain_flops $chain $line
}
close $handle

proc splice_chain {group} {
  set place [mean_place $group]
  set best ""
  set best_distance 1e12
  dict for {chain header} $::chain_headers {
    if {[lindex $header 2] ne "clk"} continue
    set flops [dict get $::chain_flops $chain]
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
      set gap [distance $place [center [instance [lindex $flops $index]]]]
      if {$gap < $best_distance} {
        set best [list $chain $index]
        set best_distance $gap
      }
    }
  }
  lassign $best chain index
  set flops [dict get $::chain_flops $chain]
  set previous [lindex $flops $index]
  set next [lindex $flops [expr {$index + 1}]]
  if {[root_net [pin_net $next SCD]] ne [root_net [pin_net $previous Q]]} {
    error "chain $chain does not run from $previous to $next"
  }

  # Order the group by a walk from the flop before it
  set order {}
  set here [center [instance $previous]]
  set left $group
  while {[llength $left] > 0} {
    set nearest [lindex $left 0]
    foreach name $left {
      if {[distance $here [center [instance $name]]] < [distance $here [center [instance $nearest]]]} {
        set nearest $name
      }
    }
    lappend order $nearest
    set here [center [instance $nearest]]
    set left [lsearch -all -inline -not -exact $left $nearest]
  }

  set link [pin_net $previous Q]
  foreach name $order {
    [[instance $name] findITerm SCD] connect $link
    set link [pin_net $name Q]
  }
  move_pin $next SCD $link
  dict set ::chain_flops $chain [linsert $flops [expr {$index + 1}] {*}[lmap name $order {plain_name $name}]]
  puts "Spliced [llength $order] flip-flops into chain $chain after $previous"
  return [list $chain $previous]
}

# Legalize the new cells around the others, which stay locked
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Move each new gate towards the cells it connects to before legalizing
# The flip-flops, clock gate and leaf buffers stay at their unit's place, so
# that each leaf buffer's eight flip-flops stand together.
set anchored [lmap name [concat $mask_registers $used_registers] {instance $name}]
foreach inst $added_cells {
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL" || [string match "*clk*buffer*" [$inst getName]]} {
    lappend anchored $inst
  }
}
for {set round 0} {$round < 3} {incr round} {
  foreach inst $added_cells {
    if {[lsearch -exact $anchored $inst] >= 0} continue
    lassign [center $inst] x y
    set count 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD} || [signal_loads $net] > 8} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [center [$other getInst]] other_x other_y
        set x [expr {$x + $other_x}]
        set y [expr {$y + $other_y}]
        incr count
      }
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Splice the scan chains once the flip-flops stand in their places
set control_splice [splice_chain $mask_registers]
set spectrum_splice [splice_chain $used_registers]

# Write the chain list of the changed layout
set handle [open $pnr_dir/scan_chains.txt w]
puts $handle "# Scan chains of $top_name in shift order, scan_in end first, after the alarm mask ECO"
puts $handle "# chain INDEX CLOCK LENGTH SCAN_IN SCAN_OUT, then one flop per line"
dict for {chain header} $chain_headers {
  set flops [dict get $chain_flops $chain]
  regsub {^(chain \S+ \S+) \d+} $header "\\1 [llength $flops]" header
  puts $handle $header
  puts $handle [join $flops \n]
}
close $handle

# Fill the rows again and route what changed
filler_placement $fill_cells
global_connect
check_supplies
set rerouted [drop_changed_wires $block $nets_before]
puts "Routing [llength $rerouted] nets"
global_route -end_incremental -congestion_report_file $pnr_dir/congestion_patch.rpt
detailed_route -output_drc $drc_file -droute_end_iter $route_iterations -verbose 1
set drc_count [router_violations $drc_file]
set antenna_nets [check_antennas]
if {$drc_count == 0 && $antenna_nets > 0} {
  puts "Repairing antennas on $antenna_nets nets"
  remove_fillers
  set nets_before [net_signatures $block]
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_placement
  filler_placement $fill_cells
  global_connect
  lappend rerouted {*}[drop_changed_wires $block $nets_before]
  detailed_route -output_drc $drc_file -droute_end_iter $route_iterations -verbose 1
  set drc_count [router_violations $drc_file]
  set antenna_nets [check_antennas]
}

# Report the cells that the change added, and where they stand
set report [list "Alarm mask ECO on $stage_input, generated by eco/alarm_mask.tcl" ""]
set added {}
set moved 0
set removed 0
set places {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} continue
  if {![dict exists $cells_before $name]} {
    dict incr added $master
    lappend places [format "  %-48s %-20s %10.2f %10.2f" $name $master \
      {*}[lmap value [$inst getLocation] {expr {$value / 1000.0}}]]
  } elseif {[dict get $cells_before $name] ne [list $master {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
dict for {name cell} $cells_before {
  if {[lindex $cell 0] ni $fill_cells && [$block findInst $name] eq "NULL"} {
    incr removed
  }
}
lappend report "Cells added, fill aside: [tcl::mathop::+ 0 {*}[dict values $added]]"
foreach master [lsort [dict keys $added]] {
  lappend report [format "  %-24s %6d" $master [dict get $added $master]]
}
lappend report "Cells of the start moved: $moved" "Cells of the start removed: $removed" \
  "Nets rerouted: [llength [lsort -unique $rerouted]]" \
  "Scan: mask flip-flops in chain [lindex $control_splice 0] after [lindex $control_splice 1]" \
  "Scan: copy flip-flops in chain [lindex $spectrum_splice 0] after [lindex $spectrum_splice 1]" \
  "Router violations: $drc_count" "Antenna violations: $antenna_nets nets" "" \
  "Added cells and their places (um):" {*}$places
set handle [open $report_file w]
puts $handle [join $report \n]
close $handle
puts [join [lrange $report 0 20] \n]
if {$drc_count > 0 || $antenna_nets > 0 || $moved > 0 || $removed > 0} {
  error "the patch left $drc_count router violations, $antenna_nets antenna nets, $moved moved and $removed removed cells"
}

write_db $pnr_dir/4_route.odb
