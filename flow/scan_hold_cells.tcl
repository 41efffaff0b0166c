# HOLD CELL CLASSES
# A hold cell is counted by the pins that it reaches through buffers and
# inverters: an SRAM input first, then a scan flop's SI, else a functional
# pin. Most SRAM inputs come from a register through one inverter.
proc hold_cell_class {inst} {
  set nets [list [[$inst findITerm Y] getNet]]
  set class functional
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set master [$sink getMaster]
      if {[$master isBlock]} {
        return sram
      }
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        lappend nets [[$sink findITerm Y] getNet]
      } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        set class scan
      }
    }
  }
  return $class
}

proc hold_cell_counts {insts} {
  set counts {scan 0 sram 0 functional 0}
  foreach inst $insts {
    dict incr counts [hold_cell_class $inst]
  }
  return $counts
}

proc format_hold_counts {counts} {
  return [format "scan %d, SRAM %d, functional %d, total %d" [dict get $counts scan] [dict get $counts sram] \
    [dict get $counts functional] [expr {[dict get $counts scan] + [dict get $counts sram] + [dict get $counts functional]}]]
}
