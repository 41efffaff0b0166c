# SCAN ENABLE TREE
# scan_en reaches every scan flop, and repair strings buffers on it level by
# level. Here the placement's buffers come out and a tree goes in: a trunk
# of repeaters runs east along the south band from the port on the west
# edge, and each repeater feeds a tree of two equal levels over the loads
# of its own slice of the die. The tree is marked dont_touch, so that repair
# leaves it as built; a routed net over the slew limit would then stay.
set scan_en_net [$block findNet scan_en]
set scan_en_loads {}
set old_buffers {}
set nets [list [list $scan_en_net 0]]
for {set index 0} {$index < [llength $nets]} {incr index} {
  lassign [lindex $nets $index] net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      lappend old_buffers $inst
      lappend nets [list [[$inst findITerm Y] getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]]
    } elseif {$inverted} {
      error "scan_en reaches [$iterm getName] inverted"
    } else {
      lappend scan_en_loads $iterm
    }
  }
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach item [lrange $nets 1 end] {
  odb::dbNet_destroy [lindex $item 0]
}

# TRUNK
set trunk_buffer BUFx24_ASAP7_75t_L
set scan_en_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set core [$block getCoreArea]
set port_x [expr {max([$scan_en_box xMax], [$core xMin])}]
set port_y [$scan_en_box yMin]
set trunk_y [expr {([$core yMin] + [[[bank_macro 0] getBBox] yMin]) / 2}]
set port_buffer [new_buffer $trunk_buffer scan_en_trunk_port $port_x $port_y]
[$port_buffer findITerm A] connect $scan_en_net
set port_net [new_net scan_en_trunk_port_net SIGNAL]
[$port_buffer findITerm Y] connect $port_net

# The repeaters stand in the middle of equal slices of the core's width. At
# slices of 180 um the routed trunk reached 380 ps of slew at a repeater's
# input, over the 320 ps limit, so a slice is at most 120 um wide.
set width [expr {[$core xMax] - $port_x}]
set count [expr {int(ceil($width / (120.0 * $dbu)))}]
set slice_width [expr {$width / double($count)}]
lassign [repeater_run [expr {$port_x - $slice_width / 2}] $trunk_y [expr {[$core xMax] + $slice_width / 2}] $trunk_y \
  $count $trunk_buffer scan_en_trunk SIGNAL] trunk_input
$trunk_input connect $port_net

# SLICES
# Each trunk buffer feeds the loads nearest to it in x, through two levels
# of bisection. A top buffer farther than 60 um from its trunk buffer is
# reached through repeaters: tops hung up to 100 um away on a trunk net gave
# two of them 329 and 341 ps of slew at their inputs.
set trunk_nets {}
foreach inst [$block getInsts] {
  if {[string match scan_en_trunk_* [$inst getName]]} {
    lappend trunk_nets [list [$inst getLocation] [[$inst findITerm Y] getNet]]
  }
}
set slices [lrepeat [llength $trunk_nets] {}]
foreach iterm $scan_en_loads {
  set x [[$iterm getBBox] xMin]
  set nearest 0
  foreach item $trunk_nets {
    if {abs([lindex $item 0 0] - $x) < abs([lindex $trunk_nets $nearest 0 0] - $x)} {
      set nearest [lsearch -exact $trunk_nets $item]
    }
  }
  lset slices $nearest [concat [lindex $slices $nearest] [list $iterm]]
}

set scan_en_masters {BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set reach [expr {60 * $dbu}]
set slice 0
foreach item $trunk_nets loads $slices {
  lassign $item location net
  lassign $location from_x from_y
  if {[llength $loads] > 0} {
    set top_index 0
    foreach top [buffer_tree $loads {32 16} $scan_en_masters scan_en_tree_$slice SIGNAL] {
      lassign $top input x y
      set repeaters [expr {int(ceil((abs($x - $from_x) + abs($y - $from_y)) / $reach)) - 1}]
      if {$repeaters > 0} {
        lassign [repeater_run $from_x $from_y $x $y $repeaters [lindex $scan_en_masters end] \
          scan_en_reach_${slice}_$top_index SIGNAL] first last
        $first connect $net
        $input connect $last
      } else {
        $input connect $net
      }
      incr top_index
    }
  }
  incr slice
}

# The tree's nets and buffers, from the port down, are left alone by repair.
set nets [list $scan_en_net]
for {set index 0} {$index < [llength $nets]} {incr index} {
  set net [lindex $nets $index]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
puts [format "CTS scan_en: %d loads, %d buffers removed, %d trunk buffers, %d nets" \
  [llength $scan_en_loads] [llength $old_buffers] [llength $trunk_nets] [llength $nets]]
