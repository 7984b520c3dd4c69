# Incremental routing helpers of the ECO

# Record the pins of every signal net with the master and place of their cells
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Drop the wires of the nets whose pins changed, and name them
proc drop_changed_wires {block nets_before} {
  set dropped {}
  dict for {name pins} [net_signatures $block] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
    lappend dropped $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $dropped
}

# Count the violations of a router report, which is empty when clean
proc router_violations {path} {
  if {![file exists $path]} {
    error "the router wrote no report to $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set count [regexp -all -line {^\s*violation type} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "no violation could be read from the non-empty router report $path"
  }
  return $count
}
