# Pin order

proc on_grid {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Each pin is given at the die's edge and drawn inside it, which the placer
# reports for every pin.
suppress_message PPL 70

set placed_pins {}
proc put_pin {name layer x y} {
  upvar placed_pins placed_pins
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  lappend placed_pins $name
}

# Samples in phase order along the lane band, phase 0 south
set sample_pitch [expr {($lane_y1 - $lane_y0) / 192.0}]
for {set bit 0} {$bit < 192} {incr bit} {
  set y [on_grid [expr {$lane_y0 + ($bit + 0.5) * $sample_pitch}] $track_pitch_y]
  put_pin "sample_in\[$bit\]" $side_pin_layer 0 $y
  put_pin "sample_out\[$bit\]" $side_pin_layer $die_width $y
}

# Core clock and reset after sample_in[48] and sample_in[49] on the west edge
# Release 2.0 put them there, at the middle of its edge, and every outline keeps
# that order; on a shorter edge they stand above the middle.
set clock_after_bit 48
foreach name {clk rst_n} slot [list [expr {$clock_after_bit + 1}] [expr {$clock_after_bit + 2}]] {
  put_pin $name $side_pin_layer 0 [on_grid [expr {$lane_y0 + $slot * $sample_pitch}] $track_pitch_y]
}

# Skew port at the north end of the east edge
set skew_pins {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend skew_pins "skew_value\[$bit\]"
}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend skew_pins "skew_phase\[$bit\]"
}
lappend skew_pins skew_valid
set y [expr {$lane_y1 + 0.5 * $skew_pin_pitch}]
foreach name $skew_pins {
  put_pin $name $side_pin_layer $die_width [on_grid $y $track_pitch_y]
  set y [expr {$y + $skew_pin_pitch}]
}

# Scan ports at the west end of the north edge
set scan_pins {test_mode scan_en}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set x [expr {$core_x0 + $north_pin_pitch}]
foreach name $scan_pins {
  put_pin $name $north_pin_layer [on_grid $x $track_pitch_x] $die_height
  set x [expr {$x + $north_pin_pitch}]
}

# Packet streams in the middle of the north edge, the alarm beside them
set packet_pins {cfg_clk cfg_rst_n cfg_in_first cfg_in_valid cfg_in_ready}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend packet_pins "cfg_in_data\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend packet_pins "cfg_out_data\[$bit\]"
}
lappend packet_pins cfg_out_first cfg_out_valid cfg_out_ready
set x [expr {($die_width - [llength $packet_pins] * $north_pin_pitch) / 2.0}]
foreach name $packet_pins {
  put_pin $name $north_pin_layer [on_grid $x $track_pitch_x] $die_height
  set x [expr {$x + $north_pin_pitch}]
}
put_pin alarm $north_pin_layer [on_grid [expr {$x + 4 * $north_pin_pitch}] $track_pitch_x] $die_height

# Check that every signal port has its place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed_pins} {
    error "Port [$bterm getName] has no place in the pin order"
  }
}
puts "Placed [llength $placed_pins] pins"
