# Scan tracing

# Follow a clock pin back to its port through buffers and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} {
      set inputs {}
      foreach pin [$cell getITerms] {
        if {[$pin isInputSignal]} {
          lappend inputs $pin
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set iterm [lindex $inputs 0]
    }
  }
  return ""
}

# Tell a synchronizer's first stage by what reaches its data and reset
# pins through gates: a register of another clock, or constants alone as
# in a reset synchronizer
proc first_stage {flop clock} {
  set constant_data 1
  foreach pin {D RESET_B} {
    set pending [list [$flop findITerm $pin]]
    set visited [dict create]
    while {[llength $pending] > 0} {
      set pending [lassign $pending iterm]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$net getBTermCount] > 0} {
        if {$pin eq "D"} {
          set constant_data 0
        }
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[dict exists $visited [$source getName]]} continue
      dict set visited [$source getName] 1
      if {[dict size $visited] > 200} {
        set constant_data 0
        break
      }
      if {[[$source getMaster] findMTerm SCD] ne "NULL"} {
        if {[clock_port [$source findITerm CLK]] ne $clock} {
          return 1
        }
        if {$pin eq "D"} {
          set constant_data 0
        }
        continue
      }
      foreach input [$source getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
  return $constant_data
}
