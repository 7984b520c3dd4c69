# Floorplan

source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Sum the area that the core and each unit region must hold
# Flops count as their scan twins, which replace them below.
set cell_area 0.0
set sram_area 0.0
set unit_area [dict create]
set unit_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  set name [string map {\\ {}} [$inst getName]]
  dict for {unit pattern} $region_patterns {
    if {![regexp -- $pattern $name match index]} continue
    switch $unit {
      lane {set region_name lane_$index}
      ingress {set region_name lane_[expr {$index / 12}]}
      default {set region_name $unit}
    }
    dict incr unit_area $region_name [expr {round($area)}]
    dict lappend unit_cells $region_name [$inst getName]
    break
  }
}
puts [format "Cells %.0f um2 with scan flops, SRAMs %.0f um2" $cell_area $sram_area]
set expected_regions {phase control spectrum capture}
for {set phase 0} {$phase < $lane_count} {incr phase} {
  lappend expected_regions lane_$phase
}
foreach region_name $expected_regions {
  if {![dict exists $unit_area $region_name]} {
    error "No cell name matches the pattern of region $region_name"
  }
}

# Size the die from the starting utilization
# With margin m and aspect a, (w - 2m)(a w - 2m) = core area is solved for w.
if {[llength $die_size] == 2} {
  lassign $die_size die_width die_height
  puts "Die fixed at $die_width x $die_height um"
} else {
  set core_area [expr {($cell_area + $sram_area) / ($start_utilization / 100.0)}]
  set sum [expr {2.0 * $core_margin * ($die_aspect + 1.0)}]
  set product [expr {4.0 * $core_margin * $core_margin - $core_area}]
  set die_width [expr {($sum + sqrt($sum * $sum - 4.0 * $die_aspect * $product)) / (2.0 * $die_aspect)}]
  set die_height [expr {$die_aspect * $die_width}]
  puts [format "Core %.0f um2 at %.1f%%, die about %.0f x %.0f um" $core_area $start_utilization $die_width $die_height]
}

# Snap the core to whole sites and rows
# The core's corner lies on whole sites and rows from the die's origin, so
# the tracks, made from the origin, fall on the cells' pins.
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set core_width [expr {round(($die_width - 2.0 * $core_x0) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2.0 * $core_y0) / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_x0}]
set die_height [expr {$core_y1 + $core_y0}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um, %.1f%% used" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

proc row_above {y} {
  upvar #0 core_y0 core_y0 row_height row_height
  return [expr {$core_y0 + ceil(($y - $core_y0) / $row_height - 1e-6) * $row_height}]
}

proc nearest_row {y} {
  upvar #0 core_y0 core_y0 row_height row_height
  return [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
}

# Make tracks on the cells' pin grid
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Find the SRAMs by role
set srams {capture {} spectrum {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach role {capture spectrum} {
    if {[string match "*u_${role}_bank*" [$inst getName]]} {
      dict lappend srams $role [$inst getName]
    }
  }
}
foreach role {capture spectrum} {
  set names [lsort -dictionary [dict get $srams $role]]
  if {[llength $names] != 4} {
    error "Found [llength $names] $role banks, expected 4"
  }
  dict set srams $role $names
}

# Stack the SRAM rows with their pin edges facing across each channel
set sram [$db findMaster $sram_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set row_y(1) $core_y0
set row_y(2) [row_above [expr {$row_y(1) + $sram_height + $sram_channel}]]
set row_y(3) [row_above [expr {$row_y(2) + $sram_height + $sram_back_gap}]]
set row_y(4) [row_above [expr {$row_y(3) + $sram_height + $sram_channel}]]
set sram_top [expr {$row_y(4) + $sram_height}]
set column_x(0) $core_x0
set column_x(1) [expr {$core_x1 - $sram_width}]

# Place bank b in column b mod 2, banks 0 and 1 in the lower row of the pair
set bank_rows {spectrum {1 2} capture {3 4}}
foreach role {spectrum capture} {
  foreach name [dict get $srams $role] bank {0 1 2 3} {
    set row [lindex [dict get $bank_rows $role] [expr {$bank / 2}]]
    set orientation [expr {$row % 2 ? "MX" : "R0"}]
    place_macro -macro_name $name -location [list $column_x([expr {$bank % 2}]) $row_y($row)] \
      -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts "Placed $name in row $row, $orientation"
  }
}

# Check that the SRAMs lie in the core and apart
set core_box [$block getCoreArea]
set placed_srams [concat {*}[dict values $srams]]
foreach name $placed_srams {
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "$name lies outside the core"
  }
  foreach other $placed_srams {
    if {$other eq $name} continue
    set other_box [[$block findInst $other] getBBox]
    if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] &&
        [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      error "$name overlaps $other"
    }
  }
}

# Cut the rows under and beside the SRAMs
cut_rows -halo_width_x $sram_column_gap -halo_width_y $sram_row_halo

# Keep cells out of the channel mouths and the gap behind rows 2 and 3
proc hard_blockage {x0 y0 x1 y1} {
  odb::dbBlockage_create [ord::get_db_block] [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
}
set west_mouth [expr {$column_x(0) + $sram_width}]
set east_mouth $column_x(1)

# Find the free row levels of a channel at a point, from the rows left after the cut
proc channel_levels {x channel_y0 channel_y1} {
  set levels {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set y0 [microns [$box yMin]]
    set y1 [microns [$box yMax]]
    if {$y0 < $channel_y0 || $y1 > $channel_y1} continue
    if {[microns [$box xMin]] > $x || [microns [$box xMax]] < $x} continue
    lappend levels [list $y0 $y1]
  }
  return [lsort -real -index 0 -unique $levels]
}

foreach {lower upper} {1 2 3 4} {
  set channel_y0 [expr {$row_y($lower) + $sram_height}]
  set channel_y1 $row_y($upper)
  set keepout_y0 $channel_y0
  set keepout_y1 $channel_y1
  # Leave the read-register rows along both banks free of the keep-out
  if {$keepout_clears_read_rows} {
    set levels [channel_levels [expr {$west_mouth - 1.0}] $channel_y0 $channel_y1]
    if {[llength $levels] < 2 * $read_register_rows + 1} {
      error "The channel above SRAM row $lower has [llength $levels] free rows, too few to leave $read_register_rows along each bank"
    }
    set keepout_y0 [lindex $levels [expr {$read_register_rows - 1}] 1]
    set keepout_y1 [lindex $levels end-[expr {$read_register_rows - 1}] 0]
    puts [format "Channel above SRAM row %d: keep-out from y %.2f to %.2f um, %d read-register rows free along each bank" \
      $lower $keepout_y0 $keepout_y1 $read_register_rows]
  }
  if {$keepout_clears_read_rows} {
    # Keep the gaps beside the macro columns whole, as beside the macros
    hard_blockage [expr {$west_mouth - $channel_mouth_keepout}] $keepout_y0 $west_mouth $keepout_y1
    hard_blockage $west_mouth $channel_y0 [expr {$west_mouth + $sram_column_gap}] $channel_y1
    hard_blockage [expr {$east_mouth - $sram_column_gap}] $channel_y0 $east_mouth $channel_y1
    hard_blockage $east_mouth $keepout_y0 [expr {$east_mouth + $channel_mouth_keepout}] $keepout_y1
  } else {
    hard_blockage [expr {$west_mouth - $channel_mouth_keepout}] $keepout_y0 \
      [expr {$west_mouth + $sram_column_gap}] $keepout_y1
    hard_blockage [expr {$east_mouth - $sram_column_gap}] $keepout_y0 \
      [expr {$east_mouth + $channel_mouth_keepout}] $keepout_y1
  }
}
foreach column {0 1} {
  hard_blockage $column_x($column) [expr {$row_y(2) + $sram_height}] \
    [expr {$column_x($column) + $sram_width}] $row_y(3)
}

# Outline the unit regions
# The north strip keeps the height of release 1.0, which the sample pins'
# pitch follows. The center column is split between the spectrum engine
# and the capture switch by their areas.
set north_height $north_strip_height
set lane_y0 [row_above [expr {$sram_top + $lane_band_gap}]]
set lane_y1 [nearest_row [expr {$core_y1 - $north_height}]]
set phase_x0 [expr {$core_x1 - $phase_unit_width}]
set center_x0 [expr {$west_mouth + $sram_column_gap}]
set center_x1 [expr {$east_mouth - $sram_column_gap}]
set spectrum_share [expr {double([dict get $unit_area spectrum]) /
  ([dict get $unit_area spectrum] + [dict get $unit_area capture])}]
set center_split [nearest_row [expr {$core_y0 + $spectrum_share * ($lane_y0 - $core_y0)}]]
set region_boxes [dict create \
  phase [list $phase_x0 $lane_y0 $core_x1 $lane_y1] \
  control [list $core_x0 $lane_y1 $core_x1 $core_y1] \
  spectrum [list $center_x0 $core_y0 $center_x1 $center_split] \
  capture [list $center_x0 $center_split $center_x1 $lane_y0]]
set lane_height [expr {($lane_y1 - $lane_y0) / $lane_count}]
for {set phase 0} {$phase < $lane_count} {incr phase} {
  dict set region_boxes lane_$phase [list $core_x0 [nearest_row [expr {$lane_y0 + $phase * $lane_height}]] \
    $phase_x0 [nearest_row [expr {$lane_y0 + ($phase + 1) * $lane_height}]]]
}

source $flow_dir/pins.tcl
source $flow_dir/scan_swap.tcl

# Bind each unit's cells to its region
dict for {region_name box} $region_boxes {
  lassign $box x0 y0 x1 y1
  set fill [expr {[dict get $unit_area $region_name] / (($x1 - $x0) * ($y1 - $y0))}]
  puts [format "Region %-9s %5d cells, %4.1f%% of its box" $region_name \
    [llength [dict get $unit_cells $region_name]] [expr {100.0 * $fill}]]
  if {$fill > $region_fill_limit} {
    error "Region $region_name is too small for its cells"
  }
  set region [odb::dbRegion_create $block $region_name]
  odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  foreach name [dict get $unit_cells $region_name] {
    $region addInst [$block findInst $name]
  }
}

# Fence each bank's read registers into the free rows along its pin edge
# At 6.25 ns the SRAM's access leaves 0.62 ns for clock difference, wire
# and setup, and in release 1.5's layout a read bit crossed a few hundred
# um and two inverters to its register. A row level that a blockage covers
# is passed over, and a keep-out is cut out of a row, so the region takes
# the nearest free rows. No cell outside the group may stand in a region.
source $flow_dir/sram_reads.tcl
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard_blockages [$blockage getBBox]
  }
}
set site_width_dbu [$site getWidth]
foreach name $placed_srams {
  set macro [$block findInst $name]
  set box [$macro getBBox]
  set registers [read_registers $macro]
  if {[llength $registers] != 32 || [llength [lsort -unique -index 0 $registers]] != 32} {
    error "$name drives [llength $registers] read registers, expected one on each of its 32 A_DOUT pins"
  }
  set edges [lsort -unique [lmap entry $registers {pin_edge $macro [lindex $entry 1]}]]
  if {[llength $edges] != 1} {
    error "$name has A_DOUT pins on its [join $edges { and }] edges"
  }
  set edge [lindex $edges 0]

  # Span the pins, with half a register beyond the outer ones
  set cells [lmap entry $registers {lindex $entry 2}]
  set pin_xs [lmap entry $registers {lindex [pin_center [lindex $entry 1]] 0}]
  set half_width [expr {[[[lindex $cells 0] getMaster] getWidth] / 2}]
  set span_x0 [expr {[tcl::mathfunc::min {*}$pin_xs] - $half_width}]
  set span_x1 [expr {[tcl::mathfunc::max {*}$pin_xs] + $half_width}]

  # Gather the row levels beyond the pin edge, nearest first
  set levels [dict create]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$edge eq "top" ? [$row_box yMin] < [$box yMax] : [$row_box yMax] > [$box yMin]} continue
    dict lappend levels [$row_box yMin] [list [$row_box xMin] [$row_box xMax] [$row_box yMax]]
  }
  set order [lsort -integer [expr {$edge eq "top" ? "-increasing" : "-decreasing"}] [dict keys $levels]]

  # Take the free part of the span on the nearest levels, in whole sites
  set boxes {}
  set taken 0
  foreach y0 $order {
    set free {}
    foreach segment [dict get $levels $y0] {
      lassign $segment row_x0 row_x1 y1
      lappend free [list $row_x0 [expr {max($span_x0, $row_x0)}] [expr {min($span_x1, $row_x1)}]]
    }
    foreach blocked $hard_blockages {
      if {[$blocked yMin] >= $y1 || [$blocked yMax] <= $y0} continue
      set remaining {}
      foreach interval $free {
        lassign $interval row_x0 x0 x1
        if {[$blocked xMin] > $x0} {
          lappend remaining [list $row_x0 $x0 [expr {min($x1, [$blocked xMin])}]]
        }
        if {[$blocked xMax] < $x1} {
          lappend remaining [list $row_x0 [expr {max($x0, [$blocked xMax])}] $x1]
        }
      }
      set free $remaining
    }
    set level_boxes {}
    foreach interval $free {
      lassign $interval row_x0 x0 x1
      set x0 [expr {$row_x0 + int(ceil(double($x0 - $row_x0) / $site_width_dbu)) * $site_width_dbu}]
      set x1 [expr {$row_x0 + int(floor(double($x1 - $row_x0) / $site_width_dbu)) * $site_width_dbu}]
      if {$x0 < $x1} {
        lappend level_boxes [list $x0 $y0 $x1 $y1]
      }
    }
    if {[llength $level_boxes] == 0} continue
    lappend boxes {*}$level_boxes
    if {[incr taken] == $read_register_rows} break
  }

  # Bind the registers to a region of those boxes
  regexp {gen_bank\\?\[(\d+)\\?\]\.u_(capture|spectrum)_bank} $name match bank role
  set region_name read_${role}_$bank
  set free_width 0
  foreach region_box $boxes {
    incr free_width [expr {[lindex $region_box 2] - [lindex $region_box 0]}]
  }
  set register_width 0
  foreach cell $cells {
    incr register_width [[$cell getMaster] getWidth]
  }
  set fill [expr {double($register_width) / $free_width}]
  puts [format "Region %-16s %s edge, %d rows from y %.2f um, %.1f%% filled" $region_name $edge $taken \
    [microns [lindex $boxes 0 1]] [expr {100.0 * $fill}]]
  if {$taken < $read_register_rows || $fill > $region_fill_limit} {
    error "Region $region_name is too small for the read registers of $name"
  }
  set region [odb::dbRegion_create $block $region_name]
  foreach region_box $boxes {
    odb::dbBox_create $region {*}$region_box
  }
  set group [odb::dbGroup_create $region $region_name]
  foreach cell $cells {
    $group addInst $cell
  }

  # Keep repairs off the read nets
  # The timing-driven placement had put a pair of inverters on a read net
  # while its register stood away from the pin, and they stayed after the
  # register was moved to the pin.
  foreach entry $registers {
    [[lindex $entry 1] getNet] setDoNotTouch 1
  }
}

source $flow_dir/pdn.tcl

# Write the stage
write_db $pnr_dir/1_floorplan.odb
write_def $pnr_dir/1_floorplan.def
