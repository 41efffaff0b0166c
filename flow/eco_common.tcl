source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

# PLACES IN THE FILL
# A cell added by an ECO takes a run of sites that holds fill alone, as near
# its reference point as one is found, and only the fill in that run comes
# out. Every other cell stays where it stands. The gaps that a removed fill
# cell leaves beside the new one are filled again at the end of the ECO.

proc is_fill {master_name} {
  return [expr {[string match FILLER* $master_name] || [string match DECAP* $master_name]}]
}

# Fill cells of every row, by the row's lower edge.
proc index_rows {} {
  global eco_rows eco_row_fill eco_row_height eco_removed_fill
  set block [ord::get_db_block]
  set eco_rows [dict create]
  set eco_row_fill [dict create]
  set eco_removed_fill {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set eco_rows [$box yMin] [list $row [$box xMin] [$box xMax]]
    dict set eco_row_fill [$box yMin] {}
    set eco_row_height [$box dy]
  }
  foreach inst [$block getInsts] {
    if {[is_fill [[$inst getMaster] getName]] && [$inst isPlaced]} {
      add_fill $inst
    }
  }
}

proc add_fill {inst} {
  global eco_rows eco_row_fill
  set box [$inst getBBox]
  if {[dict exists $eco_rows [$box yMin]]} {
    dict lappend eco_row_fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}

# Runs of abutting fill in a row, as {start end} in database units.
proc fill_runs {y} {
  global eco_row_fill
  set runs {}
  set start {}
  set end {}
  foreach item [lsort -integer -index 0 [dict get $eco_row_fill $y]] {
    lassign $item x0 x1
    if {$start ne {} && $x0 == $end} {
      set end $x1
      continue
    }
    if {$start ne {}} {
      lappend runs [list $start $end]
    }
    set start $x0
    set end $x1
  }
  if {$start ne {}} {
    lappend runs [list $start $end]
  }
  return $runs
}

# The nearest legal place for a cell of the given width to the point (x, y),
# searched over rows up to rows_apart from it.
proc find_fill_place {width x y {rows_apart 60}} {
  global eco_rows eco_row_height
  set best {}
  set best_distance {}
  foreach row_y [dict keys $eco_rows] {
    lassign [dict get $eco_rows $row_y] row row_x0 row_x1
    if {abs($row_y - $y) > $rows_apart * $eco_row_height} {
      continue
    }
    set site [[$row getSite] getWidth]
    foreach run [fill_runs $row_y] {
      lassign $run start end
      set place [expr {min(max($x - $width / 2, $start), $end - $width)}]
      set place [expr {$row_x0 + int(ceil(double($place - $row_x0) / $site)) * $site}]
      if {$place < $start || $place + $width > $end} {
        continue
      }
      set distance [expr {abs($place + $width / 2 - $x) + abs($row_y - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best [list $place $row_y]
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} {
    error "no run of fill wide enough for [expr {$width / 1000.0}] um near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  }
  return $best
}

# Places inst in the fill nearest to (x, y) and removes the fill under it.
proc place_in_fill {inst x y} {
  global eco_rows eco_row_fill eco_removed_fill
  set width [[$inst getMaster] getWidth]
  lassign [find_fill_place $width $x $y] place row_y
  set row [lindex [dict get $eco_rows $row_y] 0]
  set kept {}
  foreach item [dict get $eco_row_fill $row_y] {
    lassign $item x0 x1 fill
    if {$x1 <= $place || $x0 >= $place + $width} {
      lappend kept $item
      continue
    }
    lappend eco_removed_fill [$fill getName]
    odb::dbInst_destroy $fill
  }
  dict set eco_row_fill $row_y $kept
  $inst setOrient [$row getOrient]
  $inst setLocation $place $row_y
  $inst setPlacementStatus PLACED
  return [list $place $row_y]
}

# Centre of a placed instance, in database units.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# TOUCHED NETS
# A stage lists every net whose pins it changed, and the next route takes
# their wires out and routes them again.
set eco_touched [dict create]

proc touch_net {net} {
  dict set ::eco_touched [$net getName] 1
}

# The scan enable tree and the clock nets are kept from the repairs by
# dont_touch, which would also refuse the new loads.
proc connect_pin {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  touch_net $net
}

proc disconnect_pin {iterm} {
  set net [$iterm getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept
  touch_net $net
}

proc write_touched {path} {
  set stream [open $path w]
  puts $stream [join [lsort [dict keys $::eco_touched]] \n]
  close $stream
}

proc read_touched {path} {
  set stream [open $path]
  set names [split [string trim [read $stream]] \n]
  close $stream
  return $names
}

# ROUTE OF THE TOUCHED NETS
# The gaps beside new cells are filled first, since decaps carry first-metal
# shapes that the route must keep clear of. Then the touched nets lose their
# wires, the global route updates their guides, and the detailed route
# continues from the wires left standing.
proc route_touched {names stage {guide ""}} {
  set block [ord::get_db_block]
  filler_placement [fill_cells]
  check_placement -verbose
  check_supplies $stage
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$stage: no net $name to route"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  if {$guide ne ""} {
    write_guides $guide
  }
  detailed_route -output_drc $::reports/${stage}_drc.rpt -verbose 1
  detailed_route -check_only -output_drc $::reports/${stage}_drc_check.rpt
  set markers [count_markers $::reports/${stage}_drc_check.rpt]
  puts "$stage nets routed again: [llength $names], router markers: $markers"
  return $markers
}

# STATE OF THE LAYOUT
# Master and place of every cell, and the pins of every signal net, to find
# what a repair added or touched.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return $states
}

proc net_states {} {
  set states [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set states [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
  }
  return $states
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
