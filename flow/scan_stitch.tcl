# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] scan_trace.tcl]

# Remove a constant driver that nothing reads any more, back to its tie cell
proc remove_unread {net} {
  while {$net ne "NULL"} {
    if {[$net getBTermCount] > 0} {
      return
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        return
      }
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set cell [$driver getInst]
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] > 1} {
      error "scan_out is driven by [$cell getName], which is no constant"
    }
    set input_net [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
    puts "Removing [$cell getName], which held a scan output low"
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# A flop has a reset when its RESET_B comes from more than a tie cell
# The walk passes buffers and inverters, which the repair put behind the ties.
proc has_reset {flop} {
  set net [[$flop findITerm RESET_B] getNet]
  for {set steps 0} {$steps < 50} {incr steps} {
    if {$net eq "NULL"} {
      return 0
    }
    if {[$net getBTermCount] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match *tie* [$master getName]]} {
      return 0
    }
    if {![regexp {_(buf|inv)_\d+$} [$master getName]]} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "The reset of [$flop getName] passes more than 50 buffers"
}

proc output_net {flop name} {
  set q [$flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$q getNet]
}

# Gather the scan flops of each clock
set clock_flops [dict create]
foreach clock [dict keys $scan_clocks] {
  dict set clock_flops $clock {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm CLK] eq "NULL"} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $clock_flops $clock]} {
    error "[$inst getName] is clocked by '$clock', which has no scan chain"
  }
  set box [$inst getBBox]
  dict lappend clock_flops $clock [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Cut each clock's flops into bands of equal count from south to north, and
# run each band in a serpentine over strips a few rows high
set chains {}
set row_site [[lindex [$block getRows] 0] getSite]
set strip_height [expr {$scan_strip_rows * [$row_site getHeight] / double($dbu)}]
dict for {clock chain_count} $scan_clocks {
  set flops [lsort -real -index 2 [dict get $clock_flops $clock]]
  set total [llength $flops]
  puts "Clock $clock: $total flops in $chain_count chains"
  for {set band 0} {$band < $chain_count} {incr band} {
    set first [expr {$band * $total / $chain_count}]
    set last [expr {($band + 1) * $total / $chain_count - 1}]
    set members [lrange $flops $first $last]
    set band_y0 [lindex $members 0 2]
    set keyed {}
    foreach flop $members {
      lassign $flop inst x y
      set strip [expr {int(($y - $band_y0) / $strip_height)}]
      set along [expr {$strip % 2 ? -$x : $x}]
      lappend keyed [list $inst $strip $along $x $y]
    }
    set keyed [lsort -real -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]

    # Move a synchronizer's first stage off the end of the chain
    set order {}
    foreach flop $keyed {
      lappend order [lindex $flop 0]
    }
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $order $index] $clock]} break
    }
    if {$index < 0} {
      error "Every flop of a $clock chain is a synchronizer's first stage"
    }
    if {$index < [llength $order] - 1} {
      set tail [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $tail]]
      puts "Moved [$tail getName] to the end of a $clock chain"
    }

    # End the chain on a flop with a reset, so that scan_out is known after reset
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      set flop [lindex $order $index]
      if {[has_reset $flop] && ![first_stage $flop $clock]} break
    }
    if {$index < 0} {
      error "No flop of a $clock chain has a reset"
    }
    if {$index < [llength $order] - 1} {
      set tail [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $tail]]
      puts "Moved [$tail getName] to the end of a $clock chain, for its reset"
    }
    lappend chains [list $clock $order]
  }
}

# Put a buffer between each scan port and its chain
# The ports were buffered before the chains existed, so these get their own.
proc port_buffer {port input_net output} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::port_buffer_cell]
  set name "scan_port_buffer_[string map {[ _ ] {}} [$port getName]]"
  set buffer [odb::dbInst_create $block $master $name]
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  if {[$port getIoType] eq "INPUT"} {
    set output [odb::dbNet_create $block $output]
  }
  [$buffer findITerm X] connect $output
  return $output
}

# Wire each chain from its scan_in to its scan_out
set scan_en_net [[$block findBTerm scan_en] getNet]
set chain_index 0
foreach chain $chains {
  lassign $chain clock order
  set in_port [$block findBTerm "scan_in\[$chain_index\]"]
  set out_port [$block findBTerm "scan_out\[$chain_index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "The design has no scan_in\[$chain_index\] or scan_out\[$chain_index\]"
  }

  set port_net [$in_port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$chain_index"]
    $in_port connect $port_net
  }
  set link [port_buffer $in_port $port_net "scan_in_buffered_$chain_index"]
  set length 0.0
  set previous {}
  set position 0
  foreach flop $order {
    [$flop findITerm SCD] connect $link
    if {[[$flop findITerm SCE] getNet] ne $scan_en_net} {
      [$flop findITerm SCE] connect $scan_en_net
    }
    set box [$flop getBBox]
    if {$previous ne ""} {
      set length [expr {$length + (abs([$box xMin] - [lindex $previous 0]) + abs([$box yMin] - [lindex $previous 1])) / double($dbu)}]
    }
    set previous [list [$box xMin] [$box yMin]]
    set link [output_net $flop "scan_link_${chain_index}_$position"]
    incr position
  }

  # Take scan_out off its constant and onto the last flop
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    remove_unread $old_net
  }
  set out_net [odb::dbNet_create $block "scan_out_$chain_index"]
  $out_port connect $out_net
  port_buffer $out_port $link $out_net

  puts [format "Chain %2d on %-7s %5d flops, %6.0f um between flops" \
    $chain_index $clock [llength $order] $length]
  incr chain_index
}

# Write the chains for the shift simulation
set chain_file [open $scan_chain_file w]
puts $chain_file "# Scan chains of $top_name in shift order, scan_in end first"
puts $chain_file "# chain INDEX CLOCK LENGTH SCAN_IN SCAN_OUT, then one flop per line"
set chain_index 0
foreach chain $chains {
  lassign $chain clock order
  puts $chain_file "chain $chain_index $clock [llength $order] scan_in\[$chain_index\] scan_out\[$chain_index\]"
  foreach flop $order {
    puts $chain_file [string map {\\ {}} [$flop getName]]
  }
  incr chain_index
}
close $chain_file
puts "Wrote $scan_chain_file"
