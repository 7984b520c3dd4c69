# Clock tree and timing repair

set stage_input $::env(PNR_DIR)/2_place.odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# Give each column of port registers a branch of its own
# Leaves shared with the logic inside put the west column on branches of
# 13 and 14 levels, 0.137 ns apart. A buffer at the middle of each column,
# fed from the clock port, now drives the column alone and the tree builder
# balances the branch behind it. The buffer is dont_touch, because the
# builder otherwise copies it onto the leaves of the main tree.
set clock_net [[$block findBTerm clk] getNet]
set dbu [$block getDbUnitsPerMicron]
foreach {column pattern} $port_columns {
  set registers {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set flop [port_register $bterm]
      if {$flop eq ""} {
        error "No register stands behind port [$bterm getName]"
      }
      lappend registers $flop
    }
  }
  set ys [lsort -integer [lmap flop $registers {lindex [$flop getLocation] 1}]]
  set x [lindex [[lindex $registers 0] getLocation] 0]
  set inset [expr {round($port_column_inset * $dbu) * ($column eq "west" ? 1 : -1)}]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_column_buffer] clkbuf_port_$column]
  set net [odb::dbNet_create $block clknet_port_$column]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm X] connect $net
  foreach flop $registers {
    set clock_pin [$flop findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
  }
  $buffer setLocation [expr {$x + $inset}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells clkbuf_port_$column]
  puts "Port column $column: [llength $registers] registers on net clknet_port_$column"
}

# Move each clock gate to the middle of its registers
# The placer puts a gate by its enable logic, so the branch behind it
# started up to a few hundred microns away from its registers and took
# its own repeaters. At the middle, the gated branch is as short as its
# registers' spread, and legalization finds the nearest free site.
# Spare gates drive nothing and stay in their groups.
set moved_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  if {[regexp $spare_name_pattern [$inst getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    error "Clock gate [$inst getName] drives no register"
  }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  incr moved_gates
}
puts "Moved $moved_gates clock gates to the middle of their registers"
detailed_placement

# Build both trees within the fanout limit of 8
# The kit's Liberty limits fanout to 8 on clock nets as well, so sinks are
# clustered by eight. Clusters may span 120 um, so that leaves are full.
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -sink_clustering_buffer $cts_leaf_buffer \
  -distance_between_buffers $cts_buffer_distance \
  -max_skew $cts_max_skew

# Registers behind a clock gate, through the tree's buffers
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] getName] in $::cts_buffers} {
          lappend next [[$load findITerm X] getNet]
        } else {
          lappend registers [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
    set nets $next
  }
  return $registers
}

proc gated_spread {gate} {
  set arrivals [lsort -real [lmap pin [gated_registers $gate] {get_property $pin arrival_max_rise}]]
  return [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
}

# Build a named gated branch again, alone, where the whole tree left it too wide
# The builder balances the whole tree of clk within its own bound, so a large
# gated branch can keep sub-branches of unequal loads and wire. A second build
# on the gate's output net takes only that branch's registers and leaves the
# rest of the tree as it stands. A branch within the rebuild spread keeps the
# builder's first tree.
estimate_parasitics -placement
foreach gate_name $cts_rebuilt_gates {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "No clock gate $gate_name"
  }
  set spread [gated_spread $gate]
  if {$spread <= $cts_branch_rebuild_spread} {
    puts [format "Branch of %s spreads %.4f ns, kept" $gate_name $spread]
    continue
  }
  puts [format "Branch of %s spreads %.4f ns, built again within %.3f ns" $gate_name $spread $cts_branch_max_skew]
  clock_tree_synthesis \
    -clk_nets [[[$gate findITerm GCLK] getNet] getName] \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -sink_clustering_buffer $cts_leaf_buffer \
    -distance_between_buffers $cts_buffer_distance \
    -max_skew $cts_branch_max_skew
  estimate_parasitics -placement
  puts [format "Branch of %s now spreads %.4f ns" $gate_name [gated_spread $gate]]
}

# Advance each SRAM's clock: feed its leaf from the net the given levels up
# The walk stops below a clock gate or the root, so that an SRAM never leaves
# its gated branch, and below a net that drives the fanout limit of 8 already;
# a buffer left without a load is removed with its net.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set tree_cells [lsort -unique [concat $cts_buffers $cts_root_buffer $cts_leaf_buffer]]
set advanced_srams 0
set srams {}
foreach inst [$block getInsts] {
  if {[string match $sram_master_pattern [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}
# Put each SRAM's test clock pin on the net of its functional clock pin
# The macro takes its clock from A_BIST_CLK while a self-test runs, so both
# pins must see the same arrival and move together with the advance. A tree
# branch left without a load is removed up to the first buffer that keeps one.
foreach inst $srams {
  set clock_net [[$inst findITerm A_CLK] getNet]
  set test_pin [$inst findITerm A_BIST_CLK]
  set test_net [$test_pin getNet]
  if {$test_net eq "NULL"} {
    error "The test clock pin of [$inst getName] is not connected"
  }
  if {$test_net eq $clock_net} {
    puts "SRAM test clock [$inst getName]: on [$clock_net getName] with A_CLK already"
    continue
  }
  $test_pin disconnect
  $test_pin connect $clock_net
  set removed 0
  while {[llength [$test_net getITerms]] == 1} {
    set driver [clock_driver $test_net]
    if {$driver eq "" || [[$driver getMaster] getName] ni $tree_cells} break
    set upper_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $test_net
    incr removed
    set test_net $upper_net
  }
  puts "SRAM test clock [$inst getName]: on [$clock_net getName], $removed tree buffers removed"
}

foreach inst $srams {
  set leaf [clock_driver [[$inst findITerm A_CLK] getNet]]
  if {$leaf eq "" || [[$leaf getMaster] getName] ni $tree_cells} {
    error "The clock pin of [$inst getName] has no leaf buffer of the tree"
  }
  set leaf_input [$leaf findITerm A]
  set levels 0
  while {$levels < $sram_clock_advance_levels} {
    set net [$leaf_input getNet]
    set parent [clock_driver $net]
    if {$parent eq "" || [[$parent getMaster] getName] ni $tree_cells} break
    set upper_net [[$parent findITerm A] getNet]
    if {[llength [$upper_net getITerms]] > $cts_cluster_size} {
      puts "SRAM clock [$inst getName]: [$upper_net getName] drives $cts_cluster_size loads already"
      break
    }
    $leaf_input disconnect
    $leaf_input connect $upper_net
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $parent
      odb::dbNet_destroy $net
    }
    incr levels
  }
  if {$levels == 0} {
    error "The clock of [$inst getName] could not move up a level"
  }
  puts "SRAM clock [$inst getName]: leaf [$leaf getName] now on [[$leaf_input getNet] getName], $levels levels up"
  incr advanced_srams
}
puts "Advanced the clocks of $advanced_srams SRAMs"

# Read the constraints again, so that port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew
foreach inst [$block getInsts] {
  if {[string match $sram_master_pattern [[$inst getMaster] getName]]} {
    puts "SRAM clock arrival [$inst getName]: [format %.3f [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]] ns"
  }
}

# Legalize the tree's cells
detailed_placement

# Repair slew and capacitance, then setup, then hold with its margin
# Hold into the SRAM inputs needs 0.1 ns of margin to survive extraction.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

# Report the stage
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area

# Write the stage
write_db $pnr_dir/3_cts.odb
write_def $pnr_dir/3_cts.def
