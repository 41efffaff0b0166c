# SCAN REORDER ALONG THE CLOCK TREE
# The stitch ran before the tree, so neighbours on a chain hang from
# different leaf buffers and every such QN to SI path needs hold cells.
# Each chain keeps its flops and both its ends, and its interior is
# reordered depth first through the tree, so that neighbours share a leaf
# buffer or a parent. Siblings are visited in the order of their flops'
# mean place along the chain's loop (east on the upper half of its band,
# back west on the lower half), which keeps the wires short.

# CHAINS AS STITCHED
# Each chain is traced from its scan_in port through the SI pins, past any
# buffers that placement put on the way.
proc scan_successor {net} {
  set nets [list $net]
  set found {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan path from [$net getName] reaches [llength $found] SI pins"
  }
  return [lindex $found 0]
}

set chain_orders {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set order {}
  set inst [scan_successor [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {$inst ne ""} {
    lappend order $inst
    if {[llength $order] > 100000} {
      error "scan chain $chain does not end"
    }
    set inst [scan_successor [[$inst findITerm QN] getNet]]
  }
  if {[llength $order] < 3} {
    error "scan chain $chain has [llength $order] flops"
  }
  dict set chain_orders $chain $order
}

# CLOCK PATHS
# The drivers from the port down to a flop's clock pin, root first, and the
# clock port at the top.
set clock_paths {}
proc clock_path {net} {
  if {[dict exists $::clock_paths $net]} {
    return [dict get $::clock_paths $net]
  }
  set path {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} {
        set input [$driver findITerm A]
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set path [clock_path [$input getNet]]
      }
      lappend path $driver
      break
    }
  }
  dict set ::clock_paths $net $path
  return $path
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  set root [lindex [clock_path $net] 0]
  if {$root ne ""} {
    set input [$root findITerm CLK]
    if {$input eq "NULL"} {
      set input [$root findITerm A]
    }
    set net [$input getNet]
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} {
    error "no clock port found for [$inst getName]"
  }
  return [[lindex $bterms 0] getName]
}

proc leaf_driver {inst} {
  return [lindex [clock_path [[$inst findITerm CLK] getNet]] end]
}

proc leaf_parent {inst} {
  return [lindex [clock_path [[$inst findITerm CLK] getNet]] end-1]
}

# Neighbours on one leaf buffer, and on leaves of one parent.
proc neighbours {order} {
  set leaf 0
  set parent 0
  foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
    if {[leaf_driver $previous] eq [leaf_driver $next]} {
      incr leaf
    } elseif {[leaf_parent $previous] eq [leaf_parent $next]} {
      incr parent
    }
  }
  return [list $leaf $parent]
}

proc path_compare {a b} {
  foreach x $a y $b {
    if {$x eq ""} {
      return -1
    }
    if {$y eq ""} {
      return 1
    }
    lassign $x key_x name_x
    lassign $y key_y name_y
    if {$name_x eq $name_y} {
      continue
    }
    if {$key_x != $key_y} {
      return [expr {$key_x < $key_y ? -1 : 1}]
    }
    return [string compare $name_x $name_y]
  }
  return 0
}

proc tree_order {flops} {
  set east 0
  set ys {}
  foreach inst $flops {
    set box [$inst getBBox]
    set east [expr {max($east, [$box xMax])}]
    lappend ys [$box yMin]
  }
  set ys [lsort -integer $ys]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]

  set keys {}
  set sums {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [$box xMin]
    set key [expr {[$box yMin] >= $middle ? $x : 2 * $east - $x}]
    dict set keys $inst $key
    foreach driver [clock_path [[$inst findITerm CLK] getNet]] {
      lassign [expr {[dict exists $sums $driver] ? [dict get $sums $driver] : {0.0 0}}] sum count
      dict set sums $driver [list [expr {$sum + $key}] [expr {$count + 1}]]
    }
  }
  set keyed {}
  foreach inst $flops {
    set path {}
    foreach driver [clock_path [[$inst findITerm CLK] getNet]] {
      lassign [dict get $sums $driver] sum count
      lappend path [list [expr {$sum / $count}] [$driver getName]]
    }
    lappend path [list [dict get $keys $inst] [$inst getName]]
    lappend keyed [list $path $inst]
  }
  return [lmap item [lsort -command path_compare -index 0 $keyed] {lindex $item 1}]
}

# A buffer left without loads goes, and so does its net.
proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::scan_buffers_removed
    set net $input
  }
}

# CHAIN ENDS
# A chain's first and last flops are the port registers of its scan ports,
# whose budgets count from the registers' mean. A flop on an SRAM branch is
# clocked about a level after the mean, so an end there is swapped for the
# nearest flop of the chain that is not.
set branch_registers {}
if {[info exists branches]} {
  dict for {name branch} $branches {
    foreach register [lindex $branch 3] {
      dict set branch_registers [$register getName] 1
    }
  }
}

proc nearest_free {end candidates} {
  lassign [$end getLocation] x y
  set best ""
  set best_distance 0
  foreach inst $candidates {
    if {[dict exists $::branch_registers [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no flop off the SRAM branches for the end of the chain of [$end getName]"
  }
  return $best
}

# The pins on a flop's QN net that lead to a scan output port through
# buffers, or the port itself.
proc scan_out_loads {inst} {
  set net [[$inst findITerm QN] getNet]
  set found [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set next [[[$iterm getInst] findITerm Y] getNet]
    for {set depth 0} {$depth < 8 && $next ne "NULL"} {incr depth} {
      if {[llength [$next getBTerms]] > 0} {
        lappend found $iterm
        break
      }
      set forward NULL
      foreach load [$next getITerms] {
        if {[$load isInputSignal] && [regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} {
          set forward [[[$load getInst] findITerm Y] getNet]
        }
      }
      set next $forward
    }
  }
  return $found
}

foreach chain [lsort -integer [dict keys $chain_orders]] {
  set order [dict get $chain_orders $chain]
  set first [lindex $order 0]
  set last [lindex $order end]
  set interior [lrange $order 1 end-1]
  if {[dict exists $branch_registers [$first getName]]} {
    set swap [nearest_free $first $interior]
    set si [$swap findITerm SI]
    $si disconnect
    $si connect [[$first findITerm SI] getNet]
    set interior [lreplace $interior [lsearch -exact $interior $swap] [lsearch -exact $interior $swap] $first]
    puts "CTS scan chain $chain starts at [$swap getName] in place of [$first getName]"
    set first $swap
  }
  if {[dict exists $branch_registers [$last getName]]} {
    set swap [nearest_free $last $interior]
    set loads [scan_out_loads $last]
    if {[llength $loads] == 0} {
      error "no scan output found behind [$last getName]"
    }
    set net [[$swap findITerm QN] getNet]
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    set interior [lreplace $interior [lsearch -exact $interior $swap] [lsearch -exact $interior $swap] $last]
    puts "CTS scan chain $chain ends at [$swap getName] in place of [$last getName]"
    set last $swap
  }
  dict set chain_orders $chain [concat [list $first] $interior [list $last]]
}

# RESTITCH
set scan_buffers_removed 0
set file [open $pnr_dir/scan_chains.csv w]
puts $file "chain,position,clock,instance"
foreach chain [lsort -integer [dict keys $chain_orders]] {
  set old [dict get $chain_orders $chain]
  set order [concat [list [lindex $old 0]] [tree_order [lrange $old 1 end-1]] [list [lindex $old end]]]
  lassign [neighbours $old] leaf_before parent_before
  lassign [neighbours $order] leaf_after parent_after

  set previous [lindex $order 0]
  foreach inst [lrange $order 1 end] {
    set si [$inst findITerm SI]
    set qn_net [[$previous findITerm QN] getNet]
    set old_net [$si getNet]
    if {$old_net ne $qn_net} {
      $si disconnect
      $si connect $qn_net
      drop_unloaded $old_net
    }
    set previous $inst
  }

  set clock [clock_port [lindex $order 0]]
  set position 0
  foreach inst $order {
    puts $file "$chain,$position,$clock,[string map {\\ {}} [$inst getName]]"
    incr position
  }
  puts [format "CTS scan chain %d: %d flops, neighbours on one leaf %d before and %d after, on sibling leaves %d and %d" \
    $chain [llength $order] $leaf_before $leaf_after $parent_before $parent_after]
}
close $file
puts "CTS scan reorder removed $scan_buffers_removed buffers left without loads"
