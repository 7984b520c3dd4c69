# Static drop of both supplies at given instance powers

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set out_dir $::env(DROP_DIR)
set supply_volts 1.2

# Read the final layout alone
# The grid solver takes a cell's current from the timing tool's power whenever
# Liberty is loaded, whatever power was set on the instance. This session
# therefore reads no Liberty, so that the table's powers, with the macros'
# correction, are the ones solved.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DROP_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# Set every instance's power
set scene [sta::cmd_scene]
set handle [open $::env(DROP_POWERS)]
set header [split [gets $handle] \t]
set name_column [lsearch -exact $header instance]
set total_column [lsearch -exact $header total_w]
if {$name_column < 0 || $total_column < 0} {
  error "$::env(DROP_POWERS) has no instance and total_w columns"
}
set instances_set 0
set watts 0.0
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  set name [lindex $fields $name_column]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "$name of $::env(DROP_POWERS) is not in $::env(DROP_DEF)"
  }
  set power [lindex $fields $total_column]
  psm::set_inst_power $inst $scene $power
  set watts [expr {$watts + $power}]
  incr instances_set
}
close $handle
puts "self-test-power: $instances_set instances draw [format %.3f [expr {$watts * 1e3}]] mW"

# Read the feed points of the outline
set feeds [dict create]
set handle [open $::env(FEED_POINTS)]
set net_name ""
while {[gets $handle line] >= 0} {
  if {[regexp {^sources\.(\w+) = \[} $line -> net_name]} continue
  if {$net_name ne "" && [regexp {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $line -> layer x y]} {
    dict lappend feeds $net_name [list $layer $x $y]
  }
  if {[string trim $line] eq "\]"} {
    set net_name ""
  }
}
close $handle

# Feed each supply at its points alone
# The solver feeds a net at every shape of its block pins. The pins' shapes
# are kept as plain wires, and a new pin takes a square of the strap's width
# at each feed point.
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} {
  if {![dict exists $feeds $net_name]} {
    error "no feed points of $net_name in $::env(FEED_POINTS)"
  }
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }

  # Find the strap under each point
  set straps {}
  foreach strap_wire [$net getSWires] {
    foreach box [$strap_wire getWires] {
      if {[$box isVia]} continue
      lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set feed_pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  set placed 0
  foreach feed [dict get $feeds $net_name] {
    lassign $feed layer_name x y
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    foreach strap $straps {
      lassign $strap strap_layer x0 y0 x1 y1
      if {$strap_layer eq $layer_name && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set half [expr {min($x1 - $x0, $y1 - $y0) / 2}]
        odb::dbBox_create $feed_pin [$tech findLayer $layer_name] [expr {max($x0, $x - $half)}] \
          [expr {max($y0, $y - $half)}] [expr {min($x1, $x + $half)}] [expr {min($y1, $y + $half)}]
        incr placed
        break
      }
    }
  }
  $feed_pin setPlacementStatus FIRM
  if {$placed != [llength [dict get $feeds $net_name]]} {
    error "$placed of [llength [dict get $feeds $net_name]] feed points of $net_name lie on its straps"
  }
  puts "self-test-power: $net_name fed at $placed points"

  # Solve the net
  analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv
}
puts "self-test-power: static drop done"
