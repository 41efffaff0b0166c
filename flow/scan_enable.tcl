# SCAN ENABLE TREE
# scan_en reaches every scan flop, and repair strings buffers on it level by
# level. Here the placement's buffers come out and a tree goes in: a trunk
# of repeaters runs east along the south band from the port on the west
# edge, and each repeater feeds a tree of three equal levels over the loads
# of its own slice of the die. The tree is marked dont_touch, so that repair
# leaves it as built.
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
set trunk_buffer BUFx16f_ASAP7_75t_L
set scan_en_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set core [$block getCoreArea]
set port_x [expr {max([$scan_en_box xMax], [$core xMin])}]
set port_y [$scan_en_box yMin]
set trunk_y [expr {([$core yMin] + [[[bank_macro 0] getBBox] yMin]) / 2}]
set east [expr {[$core xMax] - 60 * $dbu}]
set port_buffer [new_buffer $trunk_buffer scan_en_trunk_port $port_x $port_y]
[$port_buffer findITerm A] connect $scan_en_net
set port_net [new_net scan_en_trunk_port_net SIGNAL]
[$port_buffer findITerm Y] connect $port_net
lassign [repeater_run $port_x $trunk_y $east $trunk_y [run_count $port_x $trunk_y $east $trunk_y [expr {110 * $dbu}]] \
  $trunk_buffer scan_en_trunk SIGNAL] trunk_input
$trunk_input connect $port_net

# SLICES
# Each trunk repeater's output net feeds the loads between it and the next.
set trunk_nets {}
foreach inst [$block getInsts] {
  if {[string match scan_en_trunk_* [$inst getName]]} {
    lappend trunk_nets [list [$inst getLocation] [[$inst findITerm Y] getNet]]
  }
}
set trunk_nets [lsort -integer -index {0 0} $trunk_nets]
set slices [lrepeat [llength $trunk_nets] {}]
foreach iterm $scan_en_loads {
  set x [[$iterm getBBox] xMin]
  set slice 0
  foreach item $trunk_nets {
    if {[lindex $item 0 0] <= $x} {
      set slice [lsearch -exact $trunk_nets $item]
    }
  }
  lset slices $slice [concat [lindex $slices $slice] [list $iterm]]
}

set scan_en_masters {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set slice 0
foreach item $trunk_nets loads $slices {
  set net [lindex $item 1]
  if {[llength $loads] > 0} {
    foreach top [buffer_tree $loads {32 8 8} $scan_en_masters scan_en_tree_$slice SIGNAL] {
      [lindex $top 0] connect $net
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
