source [file join [file dirname [info script]] eco_common.tcl]

# START DATABASE
# The final database of release 1.1, as make rebuilds it.
set start_db [env_or ECO_START_DB build/pnr/final.odb]
set start_chains [env_or ECO_START_CHAINS build/pnr/scan_chains.csv]
set change_file [env_or ECO_CHANGE eco/held_cells.txt]
read_corner_libraries
read_db $start_db
set block [ord::get_db_block]
set db [ord::get_db]
set reports $pnr_dir/reports

# Database names escape the brackets of bus bits.
proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} [string map {\\\[ \[ \\\] \]} $name]]
}

proc find_existing_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "ECO change: no cell $name in the start database"
  }
  return $inst
}

# CHANGE FILE
set cells {}
set rewires {}
set stream [open $change_file]
foreach line [split [read $stream] \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
    continue
  }
  if {[lindex $words 0] eq "rewire"} {
    if {[llength $words] != 3} {
      error "ECO change: bad rewire line: $line"
    }
    lappend rewires [lrange $words 1 2]
    continue
  }
  if {[llength $words] < 4} {
    error "ECO change: bad cell line: $line"
  }
  set pins {}
  foreach pair [lrange $words 3 end] {
    if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $pair -> pin net]} {
      error "ECO change: bad connection $pair in: $line"
    }
    lappend pins $pin $net
  }
  lappend cells [list [lindex $words 0] [lindex $words 1] [lindex $words 2] $pins]
}
close $stream
puts "ECO change: [llength $cells] cells and [llength $rewires] rewired pins in $change_file"

# EXISTING NETS
# Every CELL/PIN is read before the first edit.
set existing {}
proc resolve {reference} {
  if {![regexp {^(.+)/([A-Za-z0-9_]+)$} $reference -> inst_name pin]} {
    error "ECO change: bad pin reference $reference"
  }
  set iterm [[find_existing_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO change: cell $inst_name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "ECO change: pin $reference has no net"
  }
  return $net
}
foreach cell $cells {
  foreach {pin net} [lindex $cell 3] {
    if {[string first / $net] >= 0} {
      dict set existing $net [resolve $net]
    }
  }
}
foreach rewire $rewires {
  lassign $rewire reference net
  dict set existing $reference [resolve $reference]
}

# NEW NETS
set new_nets {}
proc net_of {name} {
  global existing new_nets
  if {[dict exists $existing $name]} {
    return [dict get $existing $name]
  }
  if {![dict exists $new_nets $name]} {
    # A netlist holds cells and nets in one name space.
    if {[[ord::get_db_block] findNet $name] ne "NULL" || [[ord::get_db_block] findInst $name] ne "NULL"} {
      error "ECO change: new net $name takes the name of a net or cell"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    touch_net $net
    dict set new_nets $name $net
  }
  return [dict get $new_nets $name]
}

# CELLS
# Each is placed in the fill nearest to the cell that it stands beside.
index_rows
set added {}
foreach cell $cells {
  lassign $cell name master_name beside pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO change: no master $master_name"
  }
  if {[$block findInst [db_name $name]] ne "NULL" || [$block findNet [db_name $name]] ne "NULL"} {
    error "ECO change: cell $name takes the name of a cell or net"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  lassign [inst_centre [find_existing_inst $beside]] x y
  lassign [place_in_fill $inst $x $y] place_x place_y
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO change: $master_name has no pin $pin"
    }
    connect_pin $iterm [net_of $net_name]
  }
  dict set added $name $inst
  puts [format "ECO cell %s %s at %.3f %.3f beside %s" $name $master_name \
    [expr {$place_x / 1000.0}] [expr {$place_y / 1000.0}] $beside]
}
foreach rewire $rewires {
  lassign $rewire reference net_name
  regexp {^(.+)/([A-Za-z0-9_]+)$} $reference -> inst_name pin
  set iterm [[find_existing_inst $inst_name] findITerm $pin]
  disconnect_pin $iterm
  connect_pin $iterm [net_of $net_name]
  puts "ECO rewired $reference to $net_name"
}

# Each new net has one driver and at least one load.
dict for {name net} $new_nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads < 1} {
    error "ECO change: net $name has $drivers drivers and $loads loads"
  }
}

# SCAN
# A new flip-flop goes into the chain of the nearest scan flop on its clock,
# just ahead of it: it takes that flop's scan input net, and drives it from
# its own output.
set chain_rows {}
set stream [open $start_chains]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line ,] chain position clock name
  lappend chain_rows [list $chain $position $clock $name]
}
close $stream
set clock_of {}
foreach row $chain_rows {
  dict set clock_of [lindex $row 3] [lindex $row 2]
}

proc clock_of_flop {cell} {
  global clock_of
  foreach {pin net} [lindex $cell 3] {
    if {$pin eq "CLK" && [regexp {^(.+)/CLK$} $net -> source]} {
      if {[dict exists $clock_of $source]} {
        return [dict get $clock_of $source]
      }
    }
  }
  error "ECO change: the clock of [lindex $cell 0] is not the clock of a chain flop"
}

foreach cell $cells {
  lassign $cell name master_name
  if {![string match SDF* $master_name]} {
    continue
  }
  set clock [clock_of_flop $cell]
  set inst [dict get $added $name]
  lassign [inst_centre $inst] x y
  set nearest {}
  set nearest_distance {}
  foreach row $chain_rows {
    lassign $row chain position row_clock other
    if {$row_clock ne $clock || [dict exists $added $other]} {
      continue
    }
    lassign [inst_centre [find_existing_inst $other]] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq {} || $distance < $nearest_distance} {
      set nearest $row
      set nearest_distance $distance
    }
  }
  lassign $nearest chain position row_clock next_name
  set next_in [[find_existing_inst $next_name] findITerm SI]
  set scan_net [$next_in getNet]
  disconnect_pin $next_in
  connect_pin [$inst findITerm SI] $scan_net
  connect_pin $next_in [[$inst findITerm QN] getNet]
  set rows {}
  foreach row $chain_rows {
    lassign $row row_chain row_position
    if {$row_chain == $chain && $row_position >= $position} {
      lset row 1 [expr {$row_position + 1}]
    }
    lappend rows $row
  }
  set chain_rows [linsert $rows 0 [list $chain $position $clock $name]]
  puts "ECO scan $name in chain $chain at $position, ahead of $next_name"
}
set stream [open $pnr_dir/scan_chains.csv w]
puts $stream "chain,position,clock,instance"
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $chain_rows]] {
  puts $stream [join $row ,]
}
close $stream

# RESULT
check_supplies ECO
check_placement -verbose
puts "ECO change: [dict size $added] cells added, [llength $eco_removed_fill] fill cells removed to make room"
set stream [open $reports/held_change.txt w]
foreach name [dict keys $added] {
  set inst [dict get $added $name]
  lassign [$inst getLocation] x y
  puts $stream [format "%s %s %.3f %.3f" $name [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts $stream "fill removed: [join $eco_removed_fill { }]"
close $stream
write_touched $reports/held_change_nets.txt
write_stage held_change
