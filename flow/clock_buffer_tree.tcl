# BUFFER TREES BY BISECTION
# Items are {iterm x y}. A group is cut along its wider side until each part
# holds at most size items. The cut lies within a quarter of the middle,
# needs no more groups than an even cut, and takes the widest gap there.
proc bisect_groups {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set parts [expr {($count + $size - 1) / $size}]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$wide >= $high ? 1 : 2}]
  set items [lsort -real -index $axis $items]
  set cut [expr {$size * ($parts / 2)}]
  set widest -1
  for {set index 1} {$index < $count} {incr index} {
    if {abs($index - $count / 2.0) > $count / 4.0
        || ($index + $size - 1) / $size + ($count - $index + $size - 1) / $size != $parts} {
      continue
    }
    set gap [expr {[lindex $items $index $axis] - [lindex $items [expr {$index - 1}] $axis]}]
    if {$gap > $widest || ($gap == $widest && abs($index - $count / 2.0) < abs($cut - $count / 2.0))} {
      set widest $gap
      set cut $index
    }
  }
  return [concat [bisect_groups [lrange $items 0 [expr {$cut - 1}]] $size] \
    [bisect_groups [lrange $items $cut end] $size]]
}

proc new_buffer {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name of $master"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name type} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  $net setSigType $type
  return $net
}

# One level of buffers: each group hangs on a new buffer at its centroid,
# with repeaters on an edge longer than reach (zero for none). Returns the
# new buffers' inputs as the next level's items.
proc buffer_level {items size master prefix type reach} {
  set next {}
  set index 0
  foreach group [bisect_groups $items $size] {
    set x 0.0
    set y 0.0
    foreach item $group {
      set x [expr {$x + [lindex $item 1]}]
      set y [expr {$y + [lindex $item 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set buffer [new_buffer $master ${prefix}_$index $x $y]
    set net [new_net ${prefix}_net_$index $type]
    [$buffer findITerm Y] connect $net
    set member 0
    foreach item $group {
      lassign $item iterm item_x item_y
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      set length [expr {abs($item_x - $x) + abs($item_y - $y)}]
      set count [expr {$reach > 0 ? int(ceil($length / $reach)) - 1 : 0}]
      if {$count > 0} {
        lassign [repeater_run $x $y $item_x $item_y $count $master ${prefix}_${index}_$member $type] \
          first last
        $first connect $net
        $iterm connect $last
      } else {
        $iterm connect $net
      }
      incr member
    }
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $next
}

# Levels of the given sizes and masters, leaves first. Every load sits at
# the same depth. The top level's inputs are returned unconnected.
proc buffer_tree {loads sizes masters prefix type {reach 0}} {
  set items {}
  foreach iterm $loads {
    set box [$iterm getBBox]
    lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set level 0
  foreach size $sizes master $masters {
    set items [buffer_level $items $size $master ${prefix}_$level $type $reach]
    incr level
    if {[llength $items] == 1} {
      break
    }
  }
  return $items
}

# A run of repeaters set evenly between two points, the first beyond the
# start. Returns the first one's input and the last one's output net.
proc repeater_run {x0 y0 x1 y1 count master prefix type} {
  set first ""
  set net ""
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * ($index + 1.0) / ($count + 1)}]
    set y [expr {$y0 + ($y1 - $y0) * ($index + 1.0) / ($count + 1)}]
    set buffer [new_buffer $master ${prefix}_$index $x $y]
    if {$first eq ""} {
      set first [$buffer findITerm A]
    } else {
      [$buffer findITerm A] connect $net
    }
    set net [new_net ${prefix}_net_$index $type]
    [$buffer findITerm Y] connect $net
  }
  return [list $first $net]
}

proc run_count {x0 y0 x1 y1 step} {
  return [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($step))))}]
}
