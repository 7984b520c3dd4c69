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

# Drop the regions, which serve only as a seed
# Cells outside a region may not stand in one, so the repair and clock
# buffers of its nets would pile up in the channels. With the regions in
# place, timing-driven placement grew the cells of one region by 41% and
# legalization failed.
foreach region [$block getRegions] {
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

# Legalize, then free the port registers for later stages
detailed_placement
improve_placement
check_placement -verbose
foreach flop $port_registers {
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
