# Design setup

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read both timing corners
define_corners slow fast
foreach corner {slow fast} {
  foreach liberty_file $liberty_files($corner) {
    read_liberty -corner $corner $liberty_file
  }
}

# Read the last stage's layout, or start from the netlist
if {[info exists stage_input]} {
  puts "Reading $stage_input"
  read_db $stage_input
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  puts "Reading $::env(NETLIST)"
  read_verilog $::env(NETLIST)
  link_design $top_name
}

# Read the constraints once the flops are on their scan twins
# The floorplan stage rebuilds every flop, which would drop each exception
# that names one, so it runs without constraints. A constraint that matches
# nothing stops the stage.
if {[info exists stage_input]} {
  set sdc_log $pnr_dir/constraints.log
  sta::redirect_file_begin $sdc_log
  read_sdc $::env(SDC_FILE)
  sta::redirect_file_end
  set sdc_file [open $sdc_log]
  set sdc_messages [read $sdc_file]
  close $sdc_file
  puts -nonewline $sdc_messages
  set unmatched [regexp -all -line {not found|does nothing|is dropped} $sdc_messages]
  if {$unmatched > 0} {
    error "$unmatched constraints match nothing, listed in $sdc_log"
  }
}
set_dont_use $dont_use_cells

# Set wire values of the kit's correlation
source [file join [file dirname [info script]] wire_rc.tcl]

# Stop on a supply pin left open
proc check_supplies {} {
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "Open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open_pins
      }
    }
  }
  if {$open_pins > 0} {
    error "$open_pins supply pins are open"
  }
  puts "Every supply pin is connected"
}

# Find the register behind a port, through buffers only
proc port_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[$bterm getIoType] eq "INPUT"} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        return ""
      }
      set pin [lindex $loads 0]
    } else {
      set pin [$net getFirstOutput]
      if {$pin eq "NULL"} {
        return ""
      }
    }
    set cell [$pin getInst]
    if {[[$cell getMaster] findMTerm SCD] ne "NULL"} {
      return $cell
    }
    if {![string match "*_buf_*" [[$cell getMaster] getName]]} {
      return ""
    }
    set net [[$cell findITerm [expr {[$bterm getIoType] eq "INPUT" ? "X" : "A"}]] getNet]
  }
  return ""
}
