# Placement

set stage_input $::env(PNR_DIR)/1_floorplan.odb
source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers

# Seed the placement inside the unit regions
puts "Placing within the unit regions"
global_placement -routability_driven -density $place_density

# Drop the unit regions, which serve only as a seed
# Cells outside a region may not stand in one, so the repair and clock
# buffers of its nets would pile up in the channels. With the regions in
# place, timing-driven placement grew the cells of one region by 41% and
# legalization failed. The SRAM read regions stay for every later stage.
foreach region [$block getRegions] {
  if {[string match read_* [$region getName]]} continue
  odb::dbRegion_destroy $region
}

# Buffer the ports
buffer_ports

# Put the registers of the sample, skew and alarm ports at their pins
# Placement draws these registers toward their fan-out, up to 0.9 mm from
# the edge, while the port budgets assume them at the pins.
# Snap each register to the row at its pin, one site column further in
# where a neighbour holds that row, and hold it there until legalization.
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set inset [expr {round($port_register_inset * $dbu / $site_width) * $site_width}]
set taken [dict create]
set port_registers {}
foreach bterm [$block getBTerms] {
  set port_name [$bterm getName]
  set wanted 0
  foreach pattern $port_register_ports {
    if {[string match $pattern $port_name]} {
      set wanted 1
    }
  }
  if {!$wanted} continue
  set flop [port_register $bterm]
  if {$flop eq ""} continue

  set pin [$bterm getBBox]
  set width [expr {int(ceil(double([[$flop getMaster] getWidth]) / $site_width)) * $site_width}]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set y [expr {[$core yMin] + round(double($pin_y - [$core yMin]) / $row_height - 0.5) * $row_height}]
  set x [expr {[$core xMin] + round(double($pin_x - [$core xMin] - $width / 2) / $site_width) * $site_width}]
  set step 0
  if {[$pin xMin] == [$die xMin]} {
    set x [expr {[$core xMin] + $inset}]
    set step $width
  } elseif {[$pin xMax] == [$die xMax]} {
    set x [expr {[$core xMax] - $inset - $width}]
    set step [expr {-$width}]
  } else {
    set y [expr {[$core yMax] - $row_height - $inset / $row_height * $row_height}]
  }
  while {[dict exists $taken "$x $y"]} {
    set x [expr {$x + $step}]
  }
  dict set taken "$x $y" 1

  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
      $flop setOrient [$row getOrient]
      break
    }
  }
  $flop setLocation $x $y
  $flop setPlacementStatus FIRM
  lappend port_registers $flop
}
puts "Moved [llength $port_registers] port registers to their pins"

# Place again from the seed, for timing
puts "Placing from the seed without regions"
global_placement -incremental -timing_driven -routability_driven -density $place_density

# Put each SRAM read register at its A_DOUT pin
# Inside its region the placer had left read registers up to 150 um from
# their pins. Starting at the end of the region that a keep-out cuts, each
# register takes the free place, in either orientation, whose D pin lies
# nearest its A_DOUT pin, with a site spare for an upsize, and is held
# there until legalization. This follows the timing-driven placement,
# which stops on a region whose cells are all fixed.
source $flow_dir/sram_reads.tcl
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set read_flops {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set registers [read_registers $macro]
  set region [[[lindex $registers 0 2] getGroup] getRegion]
  set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  set taken_spans [lmap box $boxes {list}]
  set pin_xs [lmap entry $registers {lindex [pin_center [lindex $entry 1]] 0}]
  set box_xs [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]
  set high_end_cut [expr {[tcl::mathfunc::max {*}$pin_xs] > [tcl::mathfunc::max {*}$box_xs]}]
  set order [lsort -integer -indices [expr {$high_end_cut ? "-decreasing" : "-increasing"}] $pin_xs]

  foreach position $order {
    lassign [lindex $registers $position] bit pin flop data_pin
    lassign [pin_center $pin] pin_x pin_y
    set width [[$flop getMaster] getWidth]
    set height [[$flop getMaster] getHeight]
    set span [expr {$width + $site_width}]
    set data_shape [[$data_pin getMTerm] getBBox]
    set data_x [expr {([$data_shape xMin] + [$data_shape xMax]) / 2}]
    set data_y [expr {([$data_shape yMin] + [$data_shape yMax]) / 2}]

    # Try every gap of every row of the region in both orientations
    set best ""
    for {set index 0} {$index < [llength $boxes]} {incr index} {
      lassign [lindex $boxes $index] x0 y0 x1 y1
      set gaps {}
      set gap_start $x0
      foreach taken [lsort -integer -index 0 [lindex $taken_spans $index]] {
        lappend gaps [list $gap_start [lindex $taken 0]]
        set gap_start [lindex $taken 1]
      }
      lappend gaps [list $gap_start $x1]
      set orients [expr {[dict get $row_orients $y0] eq "R0" ? {R0 MY} : {MX R180}}]
      foreach gap $gaps {
        lassign $gap gap_start gap_end
        foreach orient $orients {
          set offset_x [expr {$orient in {R0 MX} ? $data_x : $width - $data_x}]
          set offset_y [expr {$orient in {R0 MY} ? $data_y : $height - $data_y}]
          set x [expr {min(max($pin_x - $offset_x, $gap_start), $gap_end - $span)}]
          set x [expr {$x0 + round(double($x - $x0) / $site_width) * $site_width}]
          if {$x < $gap_start || $x + $span > $gap_end} continue
          set distance [expr {hypot($x + $offset_x - $pin_x, $y0 + $offset_y - $pin_y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $index $x $y0 $orient]
          }
        }
      }
    }
    if {$best eq ""} {
      error "No room for [$flop getName] in region [$region getName]"
    }
    lassign $best distance index x y orient
    lset taken_spans $index [linsert [lindex $taken_spans $index] end [list $x [expr {$x + $span}]]]
    $flop setOrient $orient
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    lappend read_flops $flop
  }
}
puts "Moved [llength $read_flops] SRAM read registers to their A_DOUT pins"

source $flow_dir/scan_stitch.tcl

# Place the spare groups once the chains are stitched, so that no spare joins one
source $flow_dir/spare_cells.tcl

# Stop on an endpoint that no constraint reaches
set report $pnr_dir/2_place_unconstrained.rpt
check_setup -unconstrained_endpoints -verbose > $report
set report_file [open $report]
set report_text [read $report_file]
close $report_file
if {[regexp {There are (\d+) unconstrained endpoints} $report_text match count]} {
  error "$count endpoints are unconstrained, listed in $report"
}

# Repair slew, capacitance and fanout, scan_en's tree among them
estimate_parasitics -placement
repair_design

# Legalize, then free the port and read registers for later stages
detailed_placement
improve_placement
check_placement -verbose
foreach flop [concat $port_registers $read_flops] {
  $flop setPlacementStatus PLACED
}
global_connect
check_supplies

# Write the stage
write_db $pnr_dir/2_place.odb
write_def $pnr_dir/2_place.def

# Report area and timing
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $pnr_dir/2_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $pnr_dir/2_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $pnr_dir/2_place_limits.rpt
puts "Paths in $pnr_dir/2_place_setup.rpt and 2_place_hold.rpt"

# Estimate congestion by a global route that is not kept
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $pnr_dir/2_place_congestion.rpt
