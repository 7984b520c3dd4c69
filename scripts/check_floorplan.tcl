# Floorplan and scan check

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/scan_trace.tcl
source $flow_dir/sram_reads.tcl

proc input_file {variable fallback} {
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  return $fallback
}
set placed_def [input_file CHECK_DEF $pnr_dir/2_place.def]
set start_def [input_file CHECK_START_DEF $pnr_dir/1_floorplan.def]
set chain_file [input_file CHECK_CHAINS $scan_chain_file]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $placed_def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Run each check, report it and count the misses
set failures 0
proc check {name body} {
  puts "Checking $name"
  if {[catch {uplevel #0 $body} message] == 1} {
    puts "FAIL $name: $message"
    incr ::failures
  } else {
    puts "PASS $name: $message"
  }
}

proc area_of {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc box_area {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc fail_with {misses} {
  if {[llength $misses] > 0} {
    set shown [lrange $misses 0 4]
    if {[llength $misses] > 5} {
      lappend shown "and [expr {[llength $misses] - 5}] more"
    }
    error [join $shown "; "]
  }
}

# Follow a net back through buffers, delay cells and inverters to what drives it
# Timing repair after the tree buffers long nets with inverters as well, so an
# odd count of them names the source as inverted.
proc source_of {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [expr {$inverted ? "inverted port" : "port"}] [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match "*_inv_*" $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match "*_buf_*" $master] && ![string match "*_dlygate*" $master]} {
      return [list pin [$cell getName] [[$driver getMTerm] getName]]
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# Group the SRAMs by column, south first
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend columns [[$inst getBBox] xMin] [list [[$inst getBBox] yMin] $inst]
  }
}
dict for {x stack} $columns {
  dict set columns $x [lsort -integer -index 0 $stack]
}

check "starting utilization" {
  set start_file [open $start_def]
  set text [read $start_file]
  close $start_file
  set components [string range $text [string first "\nCOMPONENTS" $text] [string first "END COMPONENTS" $text]]
  set start_area 0.0
  foreach {match master} [regexp -all -inline -line {^\s*- \S+ (\S+)} $components] {
    set start_area [expr {$start_area + [area_of [$db findMaster $master]]}]
  }
  set core_area [box_area [$block getCoreArea]]
  set start [expr {100.0 * $start_area / $core_area}]
  set placed_area 0.0
  foreach inst [$block getInsts] {
    set placed_area [expr {$placed_area + [area_of [$inst getMaster]]}]
  }
  set placed [expr {100.0 * $placed_area / $core_area}]
  if {abs($start - $start_utilization) > 1.0} {
    error [format "%.1f%% at the floorplan, planned %.1f%%" $start $start_utilization]
  }
  format "%.1f%% at the floorplan (planned %.1f%%), %.1f%% placed" $start $start_utilization $placed
}

check "macro orientation" {
  set misses {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] ni {R0 MX}} {
      lappend misses "[$inst getName] stands [$inst getOrient]"
    }
  }
  if {[dict size $columns] != 2} {
    error "SRAMs stand in [dict size $columns] columns, planned 2"
  }
  dict for {x stack} $columns {
    set roles {}
    set orientations {}
    foreach entry $stack {
      set inst [lindex $entry 1]
      lappend orientations [$inst getOrient]
      lappend roles [expr {[string match "*u_capture_bank*" [$inst getName]] ? "capture" : "spectrum"}]
    }
    if {$orientations ne {MX R0 MX R0}} {
      lappend misses "column at x [expr {$x / $dbu}] reads $orientations from the south, planned MX R0 MX R0"
    }
    if {$roles ne {spectrum spectrum capture capture}} {
      lappend misses "column at x [expr {$x / $dbu}] holds $roles from the south"
    }
  }
  fail_with $misses
  return "8 SRAMs in 2 columns, MX and R0 in turn, pins facing the channels"
}

check "keep-outs" {
  set misses {}
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend blockages [$blockage getBBox]
    }
  }
  set die_center [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set keepout [expr {round($channel_mouth_keepout * $dbu)}]
  if {[dict size $columns] != 2} {
    error "no two SRAM columns whose channels could be checked"
  }
  dict for {x stack} $columns {
    foreach {lower upper} {0 1 2 3} {
      set below [[lindex $stack $lower 1] getBBox]
      set above [[lindex $stack $upper 1] getBBox]
      if {[$below xMax] < $die_center} {
        set mouth_x0 [expr {[$below xMax] - $keepout}]
        set mouth_x1 [$below xMax]
      } else {
        set mouth_x0 [$below xMin]
        set mouth_x1 [expr {[$below xMin] + $keepout}]
      }
      # Cover the channel's full height, or where the outline leaves the read-register
      # rows along both banks free, at least its middle half
      set cover_y0 [$below yMax]
      set cover_y1 [$above yMin]
      if {$keepout_clears_read_rows} {
        set quarter [expr {($cover_y1 - $cover_y0) / 4}]
        set cover_y0 [expr {$cover_y0 + $quarter}]
        set cover_y1 [expr {$cover_y1 - $quarter}]
      }
      set covered 0
      foreach box $blockages {
        if {[$box xMin] <= $mouth_x0 && [$box xMax] >= $mouth_x1 &&
            [$box yMin] <= $cover_y0 && [$box yMax] >= $cover_y1} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend misses "no blockage over the mouth of the channel at y [expr {[$below yMax] / $dbu}]"
      }
    }
  }
  set obstacles $blockages
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend obstacles [$inst getBBox]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach box $obstacles {
      if {[overlaps [$inst getBBox] $box]} {
        lappend misses "[$inst getName] stands in a keep-out"
        break
      }
    }
  }
  fail_with $misses
  return "[llength $blockages] placement blockages, channel mouths covered, no cell in a keep-out"
}

check "SRAM read registers" {
  set misses {}
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend blockages [$blockage getBBox]
    }
  }
  set reach [expr {round($read_register_reach * $dbu)}]
  # Where the keep-outs clear the read-register rows, a blockage in them covers the pin
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set read_rows_depth [expr {round($sram_row_halo * $dbu) + $read_register_rows * $row_height}]
  set registers 0
  set beside_keepouts 0
  set farthest 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro_name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    set bank_registers [read_registers $inst]
    if {[llength [lsort -unique -index 0 $bank_registers]] != 32 || [llength $bank_registers] != 32} {
      lappend misses "$macro_name drives [llength $bank_registers] read registers, not one on each of its 32 A_DOUT pins"
    }
    foreach entry $bank_registers {
      lassign $entry bit pin flop data_pin
      incr registers
      set flop_name [string map {\\ {}} [$flop getName]]
      set flop_box [$flop getBBox]

      # Stand beyond the edge that holds the pins
      set edge [pin_edge $inst $pin]
      if {$edge eq "top" && [$flop_box yMin] < [$box yMax]} {
        lappend misses "$flop_name stands below the top edge of $macro_name, which holds its A_DOUT pins"
        continue
      }
      if {$edge eq "bottom" && [$flop_box yMax] > [$box yMin]} {
        lappend misses "$flop_name stands above the bottom edge of $macro_name, which holds its A_DOUT pins"
        continue
      }

      # Reach the pin, or the nearest free place beyond a blockage in front of it
      # No register can stand in front of a pin that a blockage covers, such
      # as the outer three bits of each bank at a channel mouth, so its reach
      # grows by the shorter way out of the blockage, along the edge or across.
      lassign [pin_center $pin] pin_x pin_y
      set depth [expr {$keepout_clears_read_rows ? $read_rows_depth : $reach}]
      set strip_y0 [expr {$edge eq "top" ? [$box yMax] : [$box yMin] - $depth}]
      set strip_y1 [expr {$strip_y0 + $depth}]
      set detour 0
      foreach blockage $blockages {
        if {$pin_x <= [$blockage xMin] || $pin_x >= [$blockage xMax] ||
            [$blockage yMax] <= $strip_y0 || [$blockage yMin] >= $strip_y1} continue
        set across [expr {$edge eq "top" ? [$blockage yMax] - [$box yMax] : [$box yMin] - [$blockage yMin]}]
        set detour [expr {max($detour, min($pin_x - [$blockage xMin], [$blockage xMax] - $pin_x, $across))}]
      }
      lassign [pin_center $data_pin] data_x data_y
      set distance [expr {hypot($data_x - $pin_x, $data_y - $pin_y) / $dbu}]
      set limit [expr {double($reach + $detour) / $dbu}]
      if {$distance > $limit} {
        lappend misses [format "%s stands %.1f um from %s/A_DOUT\[%d\], more than %.1f um" \
          $flop_name $distance $macro_name $bit $limit]
      }
      if {$detour > 0} {
        incr beside_keepouts
        if {$keepout_clears_read_rows} {
          lappend misses [format "a keep-out covers %s/A_DOUT\[%d\], which the %s outline keeps clear" $macro_name $bit $outline]
        }
      }
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  if {$registers != 256} {
    lappend misses "found $registers read registers behind the SRAMs, planned 256"
  }
  fail_with $misses
  format "%d read registers beyond the pin edge of their SRAM, each within %.0f um of its A_DOUT pin, or of the nearest free place for the %d whose pin a keep-out covers, %.1f um at most" \
    $registers $read_register_reach $beside_keepouts $farthest
}

check "pin sides" {
  set misses {}
  set pin_y [dict create]
  set die [$block getDieArea]
  set north_layers [list Metal2 Metal4]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend misses "$name has no pin"
      continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    if {[$shape yMin] == [$die yMin]} {
      set side south
    } elseif {[$shape yMax] == [$die yMax]} {
      set side north
    } elseif {[$shape xMin] == [$die xMin]} {
      set side west
    } elseif {[$shape xMax] == [$die xMax]} {
      set side east
    } else {
      set side inside
    }
    dict set pin_y $name [expr {([$shape yMin] + [$shape yMax]) / 2}]
    switch -glob $name {
      sample_in* - clk - rst_n {set wanted west}
      sample_out* - skew_* {set wanted east}
      cfg_* - alarm - scan_* - test_mode {set wanted north}
      default {set wanted unplanned}
    }
    if {$side ne $wanted} {
      lappend misses "$name on the $side edge, planned $wanted"
    } elseif {$side eq "north" && $layer ni $north_layers} {
      lappend misses "$name on $layer, planned [join $north_layers { or }]"
    } elseif {$side in {west east} && $layer ne $side_pin_layer} {
      lappend misses "$name on $layer, planned $side_pin_layer"
    }
  }
  if {[dict exists $pin_y skew_valid] && [dict exists $pin_y sample_out\[191\]] &&
      [dict get $pin_y skew_valid] <= [dict get $pin_y sample_out\[191\]]} {
    lappend misses "the skew port lies south of the samples"
  }
  fail_with $misses
  return "[llength [dict keys $pin_y]] pins, none south"
}

check "pin order" {
  set misses {}
  set die [$block getDieArea]
  set side_pins [dict create west {} east {}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} continue
    set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$shape xMin] == [$die xMin]} {
      set side west
    } elseif {[$shape xMax] == [$die xMax]} {
      set side east
    } else {
      continue
    }
    dict lappend side_pins $side [list [$bterm getName] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
  }

  # Phase 0 at the south end, then every bit in ascending order
  set planned_bits {}
  for {set bit 0} {$bit < 192} {incr bit} {
    lappend planned_bits $bit
  }
  set bit_order [dict create]
  set bit_height [dict create]
  foreach {side bus} {west sample_in east sample_out} {
    set from_south [lsort -integer -index 1 [dict get $side_pins $side]]
    set southern [lmap entry [lrange $from_south 0 11] {lindex $entry 0}]
    set phase_zero [lmap bit [lrange $planned_bits 0 11] {string cat $bus "\[$bit\]"}]
    if {[lsort $southern] ne [lsort $phase_zero]} {
      lappend misses "phase 0 of $bus is not at the south end of the $side edge, whose southernmost pins are [join [lrange $southern 0 2] {, }]"
    }
    set bits {}
    foreach entry $from_south {
      if {[regexp "^$bus\\\[(\\d+)\\\]\$" [lindex $entry 0] match bit]} {
        lappend bits $bit
        dict set bit_height $bus $bit [lindex $entry 1]
      }
    }
    dict set bit_order $side $bits
    if {[llength $bits] != 192} {
      lappend misses "the $side edge holds [llength $bits] of the 192 $bus pins"
    } elseif {$bits ne $planned_bits} {
      set first [lsearch -exact -not [lmap have $bits want $planned_bits {expr {$have == $want}}] 1]
      lappend misses "$bus\[[lindex $bits $first]\] stands where $bus\[$first\] is planned, counting from the south"
    }
  }

  # The same order at the same heights on both edges
  if {[dict get $bit_order west] ne [dict get $bit_order east]} {
    lappend misses "the east edge orders the sample bits unlike the west edge"
  }
  foreach bit $planned_bits {
    if {[dict exists $bit_height sample_in $bit] && [dict exists $bit_height sample_out $bit] &&
        [dict get $bit_height sample_in $bit] != [dict get $bit_height sample_out $bit]} {
      lappend misses "sample_out\[$bit\] is not level with sample_in\[$bit\]"
    }
  }
  fail_with $misses
  return "phase 0 at the south end of both edges, 192 bits in order, each sample_out level with its sample_in"
}

check "scan chains" {
  set misses {}
  if {![file exists $chain_file]} {
    error "no chain file $chain_file"
  }
  set chains {}
  set handle [open $chain_file]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[lindex $line 0] eq "chain"} {
      lappend chains [list [lindex $line 1] [lindex $line 2] [lindex $line 3] {}]
    } else {
      lset chains end 3 [concat [lindex $chains end 3] [list $line]]
    }
  }
  close $handle

  set planned_total 0
  dict for {clock count} $scan_clocks {
    incr planned_total $count
    set found [llength [lsearch -all -index 1 $chains $clock]]
    if {$found != $count} {
      lappend misses "$found chains on $clock, planned $count"
    }
  }
  if {[llength $chains] != $planned_total} {
    lappend misses "[llength $chains] chains, planned $planned_total"
  }

  set on_chain [dict create]
  foreach chain $chains {
    lassign $chain index clock length flops
    if {[llength $flops] != $length} {
      lappend misses "chain $index lists [llength $flops] flops, its header $length"
    }
    set previous [list port "scan_in\[$index\]"]
    foreach flop_name $flops {
      set flop [$block findInst [string map {[ \\[ ] \\]} $flop_name]]
      if {$flop eq "NULL"} {
        lappend misses "chain $index names $flop_name, which the design lacks"
        continue
      }
      dict incr on_chain [$flop getName]
      if {[clock_port [$flop findITerm CLK]] ne $clock} {
        lappend misses "$flop_name on chain $index is not clocked by $clock"
      }
      set shift_source [source_of [[$flop findITerm SCD] getNet]]
      if {$shift_source ne $previous} {
        lappend misses "$flop_name on chain $index shifts from $shift_source, expected $previous"
      }
      if {[source_of [[$flop findITerm SCE] getNet]] ne [list port scan_en]} {
        lappend misses "$flop_name on chain $index is not enabled by scan_en"
      }
      set previous [list pin [$flop getName] Q]
    }
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$out_port eq "NULL" || [$out_port getNet] eq "NULL"} {
      lappend misses "chain $index has no scan_out\[$index\]"
    } else {
      set out_source [source_of [$out_port getNet]]
      if {$out_source ne $previous} {
        lappend misses "scan_out\[$index\] shifts from $out_source, expected $previous"
      }
      set last [$block findInst [lindex $previous 1]]
      if {$last ne "NULL" && [first_stage $last $clock]} {
        lappend misses "chain $index ends on a synchronizer's first stage"
      }
    }
  }

  # Count idle spare flops apart, since they join no chain until a patch uses them
  # A spare is idle while its clock pin hangs on a tie net of its own group. A
  # patch that clocks one makes it a functional flop, which full scan must cover.
  set spare_flops 0
  set used_spares 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} continue
    set idle 0
    if {[regexp "($spare_name_pattern)" [$inst getName] match group]} {
      set clock_net [[$inst findITerm CLK] getNet]
      set idle [expr {$clock_net ne "NULL" && [string match "${group}lo_*" [$clock_net getName]]}]
      if {!$idle} {
        incr used_spares
      }
    }
    if {$idle} {
      incr spare_flops
      if {[dict exists $on_chain [$inst getName]]} {
        lappend misses "spare [$inst getName] is on a chain"
      }
    } elseif {[$master findMTerm SCD] eq "NULL"} {
      lappend misses "[$inst getName] is no scan flop"
    } elseif {![dict exists $on_chain [$inst getName]]} {
      lappend misses "[$inst getName] is on no chain"
    } elseif {[dict get $on_chain [$inst getName]] > 1} {
      lappend misses "[$inst getName] is on several chains"
    }
  }
  fail_with $misses
  return "[llength $chains] chains ($scan_clocks), [dict size $on_chain] flops, each once ($used_spares of them spares that a patch clocks), and $spare_flops idle spare flops off the chains"
}

check "routing layers" {
  set misses {}
  set tech [$db getTech]
  set top_signal [lindex [split $signal_layers -] 1]
  if {$top_signal ne "Metal5"} {
    lappend misses "signals may reach $top_signal"
  }
  set top_level [[$tech findLayer Metal5] getRoutingLevel]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set layer [$shape getTechLayer]
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        if {!$supply && [$layer getRoutingLevel] > $top_level} {
          lappend misses "[$bterm getName] has a pin on [$layer getName]"
        }
        if {$supply && [$layer getName] ne "TopMetal1"} {
          lappend misses "supply pin [$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
          lappend misses "[$net getName] has a shape on TopMetal2"
          break
        }
      }
    }
  }
  set def_file [open $placed_def]
  set def_text [read $def_file]
  close $def_file
  set nets_start [string first "\nNETS" $def_text]
  if {$nets_start >= 0} {
    set routes [string range $def_text $nets_start [string first "END NETS" $def_text $nets_start]]
    foreach layer {TopMetal1 TopMetal2} {
      if {[string first " $layer " $routes] >= 0} {
        lappend misses "a signal net is routed on $layer"
      }
    }
  }
  fail_with $misses
  return "signals up to $top_signal, supply pins on TopMetal1, TopMetal2 empty"
}

if {$failures > 0} {
  puts "Floorplan check: $failures of 8 checks failed"
  exit 1
}
puts "Floorplan check: all 8 checks passed"
exit 0
