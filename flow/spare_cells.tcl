# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc um {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Find the master and count of each kind
set spare_masters [dict create]
set spare_counts [dict create]
foreach {kind master_name count} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "Spare kind $kind needs $master_name, which no library holds"
  }
  dict set spare_masters $kind $master
  dict set spare_counts $kind $count
}

# Lay out one group from its lower-left corner
set group_layout {}
set group_width 0
set placed_cells [dict create]
set row_index 0
foreach row_cells $spare_rows {
  set x 0
  foreach cell $row_cells {
    if {![regexp {^([a-z0-9]+)_(\d+)$} $cell match kind index] || ![dict exists $spare_masters $kind]} {
      error "Spare row entry $cell names no kind of spare_cells"
    }
    if {$index >= [dict get $spare_counts $kind] || [dict exists $placed_cells $cell]} {
      error "Spare row entry $cell is beyond the count of $kind or repeated"
    }
    dict set placed_cells $cell 1
    set master [dict get $spare_masters $kind]
    lappend group_layout [list $cell $master $x $row_index]
    set x [expr {$x + [$master getWidth]}]
  }
  set group_width [expr {max($group_width, $x)}]
  incr row_index
}
set group_rows [llength $spare_rows]
dict for {kind count} $spare_counts {
  for {set index 0} {$index < $count} {incr index} {
    if {![dict exists $placed_cells ${kind}_$index]} {
      error "Spare cell ${kind}_$index has no place in spare_rows"
    }
  }
}

# Share the inputs among the tie cells, in the order of the layout
set tie_loads {low {} high {}}
foreach entry $group_layout {
  lassign $entry cell master
  if {[string match tie* $cell]} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
    set level [expr {[$mterm getName] in $spare_high_pins ? "high" : "low"}]
    dict lappend tie_loads $level [list $cell [$mterm getName]]
  }
}
foreach {level tie_kind} {low tielo high tiehi} {
  set loads [llength [dict get $tie_loads $level]]
  set needed [expr {($loads + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  if {[dict get $spare_counts $tie_kind] != $needed} {
    error "A group has $loads inputs tied $level, which need $needed $tie_kind cells, not [dict get $spare_counts $tie_kind]"
  }
}
puts [format "Spare group: %d cells on %d rows, %s um wide, %d inputs tied low and %d high" \
  [llength $group_layout] $group_rows [um $group_width] \
  [llength [dict get $tie_loads low]] [llength [dict get $tie_loads high]]]

# Gather what a group may not cover
# The SRAM halos are those by which the floorplan cut the rows.
set sram_boxes {}
set fixed_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo_x [expr {round($sram_column_gap * $dbu)}]
    set halo_y [expr {round($sram_row_halo * $dbu)}]
    lappend sram_boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  } elseif {[$inst getPlacementStatus] eq "FIRM"} {
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set blockage_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend blockage_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# Count the regions of the SRAM read registers as blockages, since the
# legalizer keeps every cell outside a region's group out of its boxes
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blockage_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set row_spans [dict create]
set row_orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orients [$box yMin] [$row getOrient]
}

# Name the first obstacle under a group at the given corner
proc group_obstacle {left bottom {fixed 1}} {
  global core group_width group_rows row_height sram_boxes blockage_boxes fixed_boxes row_spans
  set box [list $left $bottom [expr {$left + $group_width}] [expr {$bottom + $group_rows * $row_height}]]
  lassign $box x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    return "outside the core"
  }
  foreach other $sram_boxes {
    if {[boxes_overlap $box $other]} {
      return "on an SRAM or its halo"
    }
  }
  foreach other $blockage_boxes {
    if {[boxes_overlap $box $other]} {
      return "on a placement blockage"
    }
  }
  for {set y $y0} {$y < $y1} {incr y $row_height} {
    set covered 0
    if {[dict exists $row_spans $y]} {
      foreach span [dict get $row_spans $y] {
        if {[lindex $span 0] <= $x0 && [lindex $span 1] >= $x1} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      return "off the rows"
    }
  }
  if {$fixed} {
    foreach other $fixed_boxes {
      if {[boxes_overlap $box $other]} {
        return "on a fixed cell"
      }
    }
  }
  return ""
}

# Offsets of the places that a blocked point may move to, nearest first
# They lie within half a pitch of the point, in rows and in steps of a few
# sites; equal distances keep the order south to north, then west to east.
set move_steps {}
set half_rows [expr {$spare_pitch_rows / 2}]
set half_sites [expr {$spare_pitch_sites / 2}]
for {set dy [expr {-$half_rows}]} {$dy <= $half_rows} {incr dy} {
  for {set dx [expr {-$half_sites / $spare_move_step * $spare_move_step}]} {$dx <= $half_sites} {incr dx $spare_move_step} {
    lappend move_steps [list [expr {abs($dx) * $site_width + abs($dy) * $row_height}] $dx $dy]
  }
}
set move_steps [lsort -integer -index 0 $move_steps]

# Find the place of each grid point's group
# A group on an SRAM, its halo, a blockage, or off the rows or the core moves
# to the nearest place within half a pitch that has none of these, and the
# point is dropped where there is no such place. A group meeting a fixed cell
# then moves along its rows to the nearest free place.
set pitch_x [expr {$spare_pitch_sites * $site_width}]
set pitch_y [expr {$spare_pitch_rows * $row_height}]
# The grid is centred on the core, in whole sites and rows
# Its points a row and a column are the pitches that the core spans, to the
# nearest whole, so that the outer points stand a quarter to three quarters
# of a pitch inside the core's edges on every outline.
set columns [expr {round(double([$core dx]) / $pitch_x)}]
set grid_rows [expr {round(double([$core dy]) / $pitch_y)}]
set origin_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch_x) / 2 / $site_width * $site_width}]
set origin_y [expr {[$core yMin] + ([$core dy] - ($grid_rows - 1) * $pitch_y) / 2 / $row_height * $row_height}]
set shift_sites [expr {int($spare_shift_limit * $dbu / $site_width)}]
set groups {}
set dropped {}
set shifted 0
set moved 0
for {set row 0} {$origin_y + $row * $pitch_y < [$core yMax]} {incr row} {
  for {set column 0} {$origin_x + $column * $pitch_x < [$core xMax]} {incr column} {
    set point_x [expr {$origin_x + $column * $pitch_x}]
    set point_y [expr {$origin_y + $row * $pitch_y}]
    set group [format "spare_c%02d_r%02d" $column $row]
    set bottom [expr {[$core yMin] + round(double($point_y - [$core yMin]) / $row_height - $group_rows / 2.0) * $row_height}]
    set left [expr {[$core xMin] + round(double($point_x - [$core xMin]) / $site_width - $group_width / 2.0 / $site_width) * $site_width}]
    set obstacle [group_obstacle $left $bottom 0]
    if {$obstacle ne ""} {
      foreach step $move_steps {
        lassign $step distance dx dy
        set candidate_left [expr {$left + $dx * $site_width}]
        set candidate_bottom [expr {$bottom + $dy * $row_height}]
        if {[group_obstacle $candidate_left $candidate_bottom 0] eq ""} {
          set left $candidate_left
          set bottom $candidate_bottom
          set obstacle ""
          incr moved
          break
        }
      }
      if {$obstacle ne ""} {
        set obstacle "$obstacle, with no free place within half a pitch"
      }
    }
    if {$obstacle eq ""} {
      set obstacle [group_obstacle $left $bottom]
    }
    if {$obstacle eq "on a fixed cell"} {
      for {set step 1} {$step <= $shift_sites && $obstacle ne ""} {incr step} {
        foreach direction {1 -1} {
          set obstacle [group_obstacle [expr {$left + $direction * $step * $site_width}] $bottom]
          if {$obstacle eq ""} {
            set left [expr {$left + $direction * $step * $site_width}]
            incr shifted
            break
          }
        }
      }
      if {$obstacle ne ""} {
        set obstacle "on fixed cells, with no free place within $spare_shift_limit um"
      }
    }
    if {$obstacle ne ""} {
      lappend dropped [list $group $point_x $point_y $obstacle]
    } else {
      lappend groups [list $group $point_x $point_y $left $bottom]
    }
  }
}

# Place each group's cells, fixed in their rows
foreach entry $groups {
  lassign $entry group point_x point_y left bottom
  foreach cell $group_layout {
    lassign $cell name master x row_index
    set y [expr {$bottom + $row_index * $row_height}]
    set inst [odb::dbInst_create $block $master ${group}_$name]
    $inst setOrient [dict get $row_orients $y]
    $inst setLocation [expr {$left + $x}] $y
    $inst setPlacementStatus FIRM
  }

  # Tie every input through the group's own tie cells
  foreach {level tie_kind suffix} {low tielo lo high tiehi hi} {
    set position 0
    foreach load [dict get $tie_loads $level] {
      set tie_index [expr {$position / $spare_tie_fanout}]
      set net_name ${group}_${suffix}_$tie_index
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        foreach iterm [[$block findInst ${group}_${tie_kind}_$tie_index] getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $net
          }
        }
      }
      lassign $load name pin
      [[$block findInst ${group}_$name] findITerm $pin] connect $net
      incr position
    }
  }
}

# Keep every repair away from the spares and their tie nets
set spare_insts [get_cells spare_c*]
set spare_nets [get_nets spare_c*]
set_dont_touch $spare_insts
set_dont_touch $spare_nets
puts [format "Placed %d spare groups, %d cells and %d tie nets, %d groups moved off blocked points, %d off fixed cells" \
  [llength $groups] [llength $spare_insts] [llength $spare_nets] $moved $shifted]

# Count and name the dropped points
set reasons [dict create]
foreach entry $dropped {
  dict incr reasons [lindex $entry 3]
}
dict for {reason count} $reasons {
  puts "Dropped $count grid points $reason"
}

# Write the list of groups for the record
set spare_list_file $pnr_dir/spares.txt
set handle [open $spare_list_file w]
puts $handle "# Spare cell groups of $top_name, written by flow/spare_cells.tcl"
puts $handle "# Grid pitch $spare_pitch_sites sites by $spare_pitch_rows rows ([um $pitch_x] x [um $pitch_y] um), first point at ([um $origin_x], [um $origin_y]) um"
puts $handle "# group point_x point_y place_x place_y cells, in um, the place being the group's lower-left corner"
foreach entry $groups {
  lassign $entry group point_x point_y left bottom
  puts $handle [format "%s %s %s %s %s %d" $group [um $point_x] [um $point_y] [um $left] [um $bottom] [llength $group_layout]]
}
puts $handle "# [llength $groups] groups placed, [llength $dropped] grid points dropped"
foreach entry $dropped {
  lassign $entry group point_x point_y reason
  puts $handle "# dropped $group [um $point_x] [um $point_y] $reason"
}
close $handle
puts "Wrote $spare_list_file"
