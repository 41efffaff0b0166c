source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

# NAMES
# Database names escape the brackets of bus bits.
proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} [string map {\\\[ \[ \\\] \]} $name]]
}

proc find_existing_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name in the database"
  }
  return $inst
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# TOUCHED NETS
# Every net whose pins a stage changed loses its wires, and the route of the
# next stage lays them again.
set eco_touched [dict create]

proc touch_net {net} {
  dict set ::eco_touched [$net getName] 1
}

# The scan enable tree and the clock nets carry dont_touch, which would also
# refuse the new pins.
proc connect_pin {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  touch_net $net
}

proc disconnect_pin {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept
  touch_net $net
}

proc write_names {path names} {
  set stream [open $path w]
  puts $stream [join $names \n]
  close $stream
}

proc read_names {path} {
  set stream [open $path]
  set names [split [string trim [read $stream]] \n]
  close $stream
  return $names
}

# STATE OF THE LAYOUT
# Master, place and orientation of every cell, to show that a stage changed none.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return $states
}

proc compare_cell_states {before stage} {
  set after [cell_states]
  if {[dict size $before] != [dict size $after]} {
    error "$stage: [dict size $before] cells before and [dict size $after] after"
  }
  dict for {name state} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $state} {
      error "$stage: cell $name changed or went"
    }
  }
}

# Worst setup and hold slack over both corners in ps, and the count of slew,
# capacitance and fanout violations.
proc timing_figures {} {
  set figures {}
  foreach side {max min} {
    with_output_to_variable text {report_worst_slack -$side -digits 2}
    if {![regexp {([-0-9.]+)\s*$} [string trim $text] -> slack]} {
      error "no worst $side slack in: $text"
    }
    lappend figures $slack
  }
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  lappend figures [regexp -all -line {VIOLATED} $text]
  return $figures
}
