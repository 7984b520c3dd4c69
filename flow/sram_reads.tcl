# SRAM read registers

# Follow each A_DOUT pin of a macro to the registers that it drives
# Timing repair may put buffers or a pair of inverters on a long read net,
# so the trace passes through them. Any other cell there would be logic
# between A_DOUT and its register, which the read timing has no room for.
proc read_registers {macro} {
  set registers {}
  foreach pin [$macro getITerms] {
    if {![regexp {^A_DOUT\[(\d+)\]$} [[$pin getMTerm] getName] match bit]} continue
    set nets [list [$pin getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        set master [$cell getMaster]
        if {[$master findMTerm CLK] ne "NULL"} {
          lappend registers [list $bit $pin $cell $load]
        } elseif {[regexp {_(buf|inv)_\d+$} [$master getName]]} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal]} {
              lappend nets [$output getNet]
            }
          }
        } else {
          error "[$macro getName]/A_DOUT\[$bit\] drives [$cell getName] ([$master getName]), which is no register"
        }
      }
    }
  }
  return [lsort -integer -index 0 $registers]
}

# Tell the macro edge that holds a pin
# The placed pin shape gives the edge, and the master's pin edge, turned
# by the macro's orientation, must give the same one: a mirrored bank has
# A_DOUT on its top edge, an unmirrored one on its bottom edge.
proc pin_edge {macro pin} {
  set box [$macro getBBox]
  set shape [$pin getBBox]
  set pin_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set edge [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? "bottom" : "top"}]

  set master_shape [[$pin getMTerm] getBBox]
  set master_edge [expr {2 * [$master_shape yMin] < [[$macro getMaster] getHeight] ? "bottom" : "top"}]
  if {[$macro getOrient] in {MX R180}} {
    set master_edge [expr {$master_edge eq "top" ? "bottom" : "top"}]
  }
  if {$edge ne $master_edge} {
    error "[$macro getName]/[[$pin getMTerm] getName] lies on the $edge edge, its orientation [$macro getOrient] puts it on the $master_edge edge"
  }
  return $edge
}

# Give the centre of a pin in DBU
proc pin_center {iterm} {
  set shape [$iterm getBBox]
  return [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
}
