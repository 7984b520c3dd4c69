# Scan flip-flop swap

# Check that every flop master has a scan twin in the library
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm SCE] ne "NULL"} continue
  if {[$master findMTerm Q] eq "NULL"} continue
  if {![dict exists $scan_twins [$master getName]]} {
    error "[$inst getName] is a [$master getName], which has no scan twin"
  }
  lappend flops $inst
}

foreach twin [lsort -unique [dict values $scan_twins]] {
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    error "The library has no $twin"
  }
  foreach pin {D Q CLK RESET_B SCD SCE} {
    if {[$master findMTerm $pin] eq "NULL"} {
      error "$twin has no pin $pin"
    }
  }
}

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

# Rebuild each flop on its twin under the same name
# The twin has two more pins, so the flop is made anew rather than
# swapped in place.
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_en_net
}

# Report the scan flops by master
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} {
    dict incr counts [$master getName]
  }
}
puts "Swapped [llength $flops] flops: $counts"
