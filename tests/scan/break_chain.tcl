# Broken scan chain

# Read netlist, chain list, chain index and output file
lassign $argv netlist_file chain_file chain_index out_file

# Find the middle pair of the chain
set members {}
set in_chain 0
set file [open $chain_file r]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} continue
  if {[lindex $line 0] eq "chain"} {
    set in_chain [expr {[lindex $line 1] == $chain_index}]
    continue
  }
  if {$in_chain} {
    lappend members $line
  }
}
close $file
if {[llength $members] < 4} {
  puts stderr "break_chain: chain $chain_index has [llength $members] flops"
  exit 1
}
set position [expr {[llength $members] / 2}]
set pair [lrange $members $position [expr {$position + 1}]]

set file [open $netlist_file r]
set text [read $file]
close $file

# Locate each flop's scan input connection
set connections {}
foreach flop $pair {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $flop]} {
    set token " $flop "
  } else {
    set token " \\$flop "
  }
  set start [string first $token $text]
  if {$start < 0} {
    puts stderr "break_chain: $flop is not in $netlist_file"
    exit 1
  }
  set end [string first ");" $text $start]
  set pin [string first ".SCD(" $text $start]
  if {$pin < 0 || $pin > $end} {
    puts stderr "break_chain: $flop has no SCD pin"
    exit 1
  }
  set first [expr {$pin + 5}]
  set last [expr {[string first ")" $text $first] - 1}]
  lappend connections [list $first $last [string range $text $first $last]]
}

# Swap them, the later one first so that the earlier offsets still hold.
# The second flop then shifts its own output, and the chain is one flop
# shorter than its list says.
lassign $connections early late
if {[lindex $early 0] > [lindex $late 0]} {
  lassign [list $late $early] early late
}
set text [string replace $text [lindex $late 0] [lindex $late 1] [lindex $early 2]]
set text [string replace $text [lindex $early 0] [lindex $early 1] [lindex $late 2]]

set file [open $out_file w]
puts -nonewline $file $text
close $file
puts "break_chain: chain $chain_index, flops $position and [expr {$position + 1}] of [llength $members]"
puts "break_chain: swapped SCD of [lindex $pair 0] and [lindex $pair 1]"
puts "break_chain: wrote $out_file"
