# HOLD CELL CLASSES
# Each hold cell is counted once, by the end that it was inserted for. Its
# output is followed through buffers and inverters to the pins it reaches,
# and its input back to the driver it repeats: an SRAM input comes first,
# then a scan flop's SI, then the start of the path (an SRAM's read data or
# an input port), and every other cell serves a register to register path.
proc hold_cell_reach {inst} {
  set nets [list [[$inst findITerm Y] getNet]]
  set reach {}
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
        dict set reach sram 1
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        lappend nets [[$sink findITerm Y] getNet]
      } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        dict set reach scan 1
      } else {
        dict set reach data 1
      }
    }
  }
  return $reach
}

proc hold_cell_start {inst} {
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return register
    }
    if {[[$driver getMaster] isBlock]} {
      return sram
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return register
    }
    set net [[$driver findITerm A] getNet]
  }
  return register
}

proc hold_cell_class {inst} {
  set reach [hold_cell_reach $inst]
  if {[dict exists $reach sram]} {
    return sram_input
  }
  if {[dict exists $reach scan] && ![dict exists $reach data]} {
    return scan
  }
  switch [hold_cell_start $inst] {
    sram {
      return read_data
    }
    port {
      return input_port
    }
  }
  return register
}

set hold_classes {scan sram_input read_data input_port register}

proc hold_cell_counts {insts} {
  set counts {}
  foreach class $::hold_classes {
    dict set counts $class 0
  }
  foreach inst $insts {
    dict incr counts [hold_cell_class $inst]
  }
  return $counts
}

proc format_hold_counts {counts} {
  set total 0
  set parts {}
  foreach class $::hold_classes {
    lappend parts "[string map {_ { }} $class] [dict get $counts $class]"
    incr total [dict get $counts $class]
  }
  return "[join $parts {, }], total $total"
}
