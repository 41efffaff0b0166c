source [file join [file dirname [info script]] eco_common.tcl]

# START DATABASE
# The final database of release 1.3, as make rebuilds it.
set start_db [env_or ECO_START_DB build/pnr/final.odb]
set start_chains [env_or ECO_START_CHAINS build/pnr/scan_chains.csv]
set change_file [env_or ECO_CHANGE eco/spawn_off_cells.txt]
set stage [env_or ECO_STAGE spawn_change]
read_corner_libraries
read_db $start_db
set block [ord::get_db_block]
set reports $pnr_dir/reports
set cells_before [cell_states]

proc spare_tie_net {inst} {
  if {![regexp {^(spare_[a-z]+[0-9]*_[0-9]+)_} [$inst getName] -> cluster]} {
    error "ECO change: [$inst getName] is no spare cell"
  }
  set net [[ord::get_db_block] findNet ${cluster}_tie]
  if {$net eq "NULL"} {
    error "ECO change: no tie net ${cluster}_tie"
  }
  return $net
}

# CHANGE FILE
set uses {}
set rewires {}
set clocks {}
set stream [open $change_file]
foreach line [split [read $stream] \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
    continue
  }
  switch -- [lindex $words 0] {
    rewire {
      if {[llength $words] != 3} {
        error "ECO change: bad rewire line: $line"
      }
      lappend rewires [lrange $words 1 2]
    }
    clock {
      if {[llength $words] != 3} {
        error "ECO change: bad clock line: $line"
      }
      lappend clocks [lrange $words 1 2]
    }
    default {
      if {[llength $words] < 2} {
        error "ECO change: bad cell line: $line"
      }
      set pins {}
      foreach pair [lrange $words 1 end] {
        if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $pair -> pin net]} {
          error "ECO change: bad connection $pair in: $line"
        }
        lappend pins $pin $net
      }
      lappend uses [list [lindex $words 0] $pins]
    }
  }
}
close $stream
puts "ECO change: [llength $uses] spare cells, [llength $rewires] rewired pins and [llength $clocks] clock moves in $change_file"

# EXISTING NETS
# A net written as CELL/PIN is the net on that pin before the first edit.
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
foreach use $uses {
  foreach {pin net} [lindex $use 1] {
    if {[string first / $net] >= 0} {
      dict set existing $net [resolve $net]
    }
  }
}
foreach rewire $rewires {
  lassign $rewire reference net
  dict set existing $reference [resolve $reference]
  if {[string first / $net] >= 0} {
    dict set existing $net [resolve $net]
  }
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

# SPARE CELLS
# Every input of a used gate is listed, and each leaves its cluster's tie net.
# An output must be open before. A flop lists only D: its clock, scan enable
# and scan pins stay, or move by a clock line.
set used {}
foreach use $uses {
  lassign $use name pins
  set inst [find_existing_inst $name]
  set master [$inst getMaster]
  set tie [spare_tie_net $inst]
  set flop [expr {[$master isSequential]}]
  set listed [dict keys $pins]
  # Spare gates carry dont_touch against repair, which also refuses these edits.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND} || $flop} {
      continue
    }
    if {[$iterm isInputSignal] && $pin ni $listed} {
      error "ECO change: input $pin of $name is not listed"
    }
  }
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO change: [$master getName] has no pin $pin"
    }
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        error "ECO change: output $name/$pin already drives [[$iterm getNet] getName]"
      }
    } elseif {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [$tie getName]} {
      error "ECO change: input $name/$pin is not on the tie net [$tie getName]"
    } else {
      disconnect_pin $iterm
    }
    connect_pin $iterm [net_of $net_name]
  }
  $inst setDoNotTouch $kept
  lappend used $name
  lassign [inst_centre $inst] x y
  puts [format "ECO spare %s %s at %.3f %.3f: %s" $name [$master getName] [expr {$x / 1000.0}] \
    [expr {$y / 1000.0}] $pins]
}

foreach rewire $rewires {
  lassign $rewire reference net_name
  regexp {^(.+)/([A-Za-z0-9_]+)$} $reference -> inst_name pin
  set iterm [[find_existing_inst $inst_name] findITerm $pin]
  disconnect_pin $iterm
  connect_pin $iterm [net_of $net_name]
  puts "ECO rewired $reference from [[dict get $existing $reference] getName] to $net_name"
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

# SCAN CHAINS OF THE START
set chain_rows {}
set stream [open $start_chains]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line ,] chain position clock name
  lappend chain_rows [list $chain $position $clock $name]
}
close $stream

proc chain_order {chain} {
  set rows [lsearch -all -inline -index 0 -exact $::chain_rows $chain]
  return [lmap row [lsort -integer -index 1 $rows] {lindex $row 3}]
}

proc write_chain {chain clock names} {
  set kept [lsearch -all -inline -not -index 0 -exact $::chain_rows $chain]
  set position 0
  foreach name $names {
    lappend kept [list $chain $position $clock $name]
    incr position
  }
  set ::chain_rows $kept
}

# CLOCK MOVES
# A spare flop that takes a register of another clock moves its clock pin to
# the nearest leaf net of that clock, leaves its chain, whose neighbours are
# joined, and goes into that clock's chain just ahead of the nearest flop.
# So no chain mixes clocks.
foreach move $clocks {
  lassign $move name clock
  set inst [find_existing_inst $name]
  set row [lsearch -inline -index 3 -exact $chain_rows $name]
  if {$row eq ""} {
    error "ECO change: $name is on no scan chain"
  }
  lassign $row old_chain old_position old_clock
  if {$old_clock eq $clock} {
    error "ECO change: $name is already on $clock"
  }
  lassign [inst_centre $inst] x y

  # Leaf nets: the clock nets of the registers that the chains list on that clock.
  set nearest {}
  set leaf_distance {}
  set leaf_nets {}
  foreach other [lsearch -all -inline -index 2 -exact $chain_rows $clock] {
    set net [[[find_existing_inst [lindex $other 3]] findITerm CLK] getNet]
    dict set leaf_nets [$net getName] $net
  }
  dict for {net_name net} $leaf_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [inst_centre [$iterm getInst]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$nearest eq {} || $distance < $leaf_distance} {
          set nearest $net
          set leaf_distance $distance
        }
      }
    }
  }
  if {$nearest eq {}} {
    error "ECO change: no leaf net of $clock"
  }
  set clock_pin [$inst findITerm CLK]
  set old_clock_net [[$clock_pin getNet] getName]
  disconnect_pin $clock_pin
  connect_pin $clock_pin $nearest

  # Out of the old chain: the next flop takes this one's scan input net.
  set scan_in [$inst findITerm SI]
  set scan_out_net [[$inst findITerm QN] getNet]
  set before_net [$scan_in getNet]
  set names [chain_order $old_chain]
  set index [lsearch -exact $names $name]
  if {$index < [llength $names] - 1} {
    set next_in [[find_existing_inst [lindex $names $index+1]] findITerm SI]
    if {[$next_in getNet] ne $scan_out_net} {
      error "ECO change: chain $old_chain does not run from $name to [lindex $names $index+1]"
    }
    disconnect_pin $next_in
    connect_pin $next_in $before_net
  } else {
    # The last flop of a chain drives the scan output through its own net.
    error "ECO change: $name ends chain $old_chain"
  }
  disconnect_pin $scan_in
  write_chain $old_chain $old_clock [lreplace $names $index $index]

  # Into the new chain, ahead of its nearest flop.
  set nearest_flop {}
  set nearest_distance {}
  set new_chain {}
  foreach other [lsearch -all -inline -index 2 -exact $chain_rows $clock] {
    lassign [inst_centre [find_existing_inst [lindex $other 3]]] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest_flop eq {} || $distance < $nearest_distance} {
      set nearest_flop [lindex $other 3]
      set nearest_distance $distance
      set new_chain [lindex $other 0]
    }
  }
  set next_in [[find_existing_inst $nearest_flop] findITerm SI]
  set chain_net [$next_in getNet]
  disconnect_pin $next_in
  connect_pin $scan_in $chain_net
  connect_pin $next_in $scan_out_net
  set names [chain_order $new_chain]
  set index [lsearch -exact $names $nearest_flop]
  write_chain $new_chain $clock [linsert $names $index $name]
  puts [format "ECO clock %s from %s to %s (driver %.1f um away), out of chain %d at %d, into chain %d ahead of %s" \
    $name $old_clock_net [$nearest getName] [expr {$leaf_distance / 1000.0}] $old_chain $old_position \
    $new_chain $nearest_flop]
}

set stream [open $pnr_dir/scan_chains.csv w]
puts $stream "chain,position,clock,instance"
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $chain_rows]] {
  puts $stream [join $row ,]
}
close $stream

# RESULT
compare_cell_states $cells_before "ECO change"
check_supplies ECO
puts "ECO change: [llength $used] spare cells used, [dict size $new_nets] new nets, [dict size $eco_touched] nets touched, no cell added, removed, moved or resized"
write_names $pnr_dir/change_cells.txt $used
write_names $reports/${stage}_nets.txt [lsort [dict keys $eco_touched]]
write_stage $stage
