# Incremental ECO procedures

set extract_script [file join [file dirname [file normalize [info script]]] extract.tcl]

# Record master and place of every instance
proc placement_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Sort the cells into added, resized, moved and removed, fill included
proc cell_changes {cells_before cells_after} {
  set changes [dict create added {} resized {} moved {} removed {}]
  dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
      dict lappend changes added $name
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
      dict lappend changes resized $name
    } elseif {[dict get $cells_before $name] ne $cell} {
      dict lappend changes moved $name
    }
  }
  foreach name [dict keys $cells_before] {
    if {![dict exists $cells_after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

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

# Extract the routed wires and hand them to the timer
# The open extractor of sign-off reads a DEF of the database as it stands.
# The kit's rules are nominal only. As sign-off does, the capacitance is
# spread by 12% to the maximum RC corner for the slow scenes and to the
# minimum RC corner for the fast ones through the SPEF's unit line.
proc extract_routed {spef_file} {
  set def_file [file rootname $spef_file].def
  write_def $def_file
  exec env EXTRACT_DEF=$def_file EXTRACT_SPEF=$spef_file PNR_DIR=$::pnr_dir \
    openroad -threads $::thread_count -no_splash -exit $::extract_script \
    > [file rootname $spef_file]_extract.log 2>@1
  file delete $def_file
  set handle [open $spef_file]
  set nominal [read $handle]
  close $handle
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set corner_file [file rootname $spef_file]_$corner.spef
    set handle [open $corner_file w]
    puts -nonewline $handle [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF"]
    close $handle
    foreach scene [list $corner shift_$corner] {
      read_spef -corner $scene $corner_file
    }
  }
}

# Route the nets whose pins changed, in metal alone
# The caller opens the incremental global route before its edits. The fill
# stays where it is, and antennas are mended with layer jumpers only, so that
# no cell is added, moved or resized. METAL_ROUTE_OPTIONS, set by the build,
# holds the detailed router's options that keep its own antenna cure to metal.
proc route_in_metal {block nets_before drc_file congestion_file} {
  return [finish_metal_route [drop_changed_wires $block $nets_before] $drc_file $congestion_file]
}

# Route the named nets again in metal alone, after the same opening
proc route_nets_in_metal {block names drc_file congestion_file} {
  set rerouted {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name, which differs from the start, is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
  return [finish_metal_route $rerouted $drc_file $congestion_file]
}

# Length and entry count of every signal net's wire, which a jumper changes
proc wire_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    dict set signatures [$net getName] "[$wire getLength] [$wire count]"
  }
  return $signatures
}

proc finish_metal_route {rerouted drc_file congestion_file} {
  set route_options {}
  if {[info exists ::env(METAL_ROUTE_OPTIONS)]} {
    set route_options $::env(METAL_ROUTE_OPTIONS)
  }
  puts "Rerouting [llength $rerouted] nets in metal"
  global_route -end_incremental -congestion_report_file $congestion_file
  detailed_route -output_drc $drc_file -droute_end_iter $::route_iterations -verbose 1 {*}$route_options
  set drc_count [router_violations $drc_file]
  set antenna_nets [check_antennas]
  set jumpered 0
  if {$drc_count == 0 && $antenna_nets > 0} {
    # Jumpers go on the violating nets alone, with no margin, since a margin
    # would rewire nets that meet the rule. Every net whose wire the repair and
    # its route changed counts as rerouted.
    puts "Mending antennas on $antenna_nets nets with layer jumpers"
    set jumpered $antenna_nets
    set wires_before [wire_signatures [ord::get_db_block]]
    repair_antennas -jumper_only -ratio_margin 0
    detailed_route -output_drc $drc_file -droute_end_iter $::route_iterations -verbose 1 {*}$route_options
    set drc_count [router_violations $drc_file]
    set antenna_nets [check_antennas]
    set wires_after [wire_signatures [ord::get_db_block]]
    dict for {name signature} $wires_after {
      if {(![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature) && $name ni $rerouted} {
        lappend rerouted $name
      }
    }
  }
  return [dict create rerouted $rerouted jumpered $jumpered router_violations $drc_count antenna_nets $antenna_nets]
}

# Compare the database with the taped-out start's DEF
# Stops when a cell was added, moved, resized or removed, fill included, and
# returns the nets whose connections differ from the start's.
set compare_script [file join [file dirname [file dirname [file normalize [info script]]]] scripts compare_layouts.py]
proc compare_with_start {start_def stem} {
  write_def $stem.def
  set status [catch {exec python3 $::compare_script $start_def $stem.def --nets $stem.nets} output]
  file delete $stem.def
  puts $output
  if {$status} {
    error "the layout differs from $start_def: [lindex [split $output \n] end]"
  }
  set handle [open $stem.nets]
  set names [split [string trim [read $handle]] \n]
  close $handle
  file delete $stem.nets
  return [lsearch -all -inline -not -exact $names {}]
}
