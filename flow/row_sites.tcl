# Sites for cells that a stage places by hand, FIRM, on the rows: the register
# slices before global placement and the spare cells after it. Sourced with the
# design open; the caller sets block, dbu and row_height.

# ROWS AND OCCUPIED SITES
# Row pieces and the sites already taken, both by row bottom. With fixed_only,
# cells that the placer may still move (PLACED) take no site: taps, slices and
# macros' rows stay out, and the legalizer moves the rest round what is placed
# here.
proc load_row_sites {{fixed_only 0}} {
  set ::rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    dict lappend ::rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
  }
  set ::taken {}
  foreach inst [$::block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {$fixed_only && [$inst getPlacementStatus] eq "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# The nearest free x from x for a cell of width w in the row at y, inside one
# row piece and on its site grid; x is the cell's west edge. The search runs
# along dir (+1 east, -1 west), or both ways for dir 0 with a tie going east,
# and stops beyond reach when one is given. Returns x and the row's orient,
# or an empty list when nothing fits.
proc free_x {y x w dir {reach ""}} {
  if {$dir == 0} {
    set east [free_x $y $x $w 1 $reach]
    set west [free_x $y $x $w -1 $reach]
    if {$west eq "" || ($east ne "" && [lindex $east 0] - $x <= $x - [lindex $west 0])} {
      return $east
    }
    return $west
  }
  if {![dict exists $::rows $y]} {
    return {}
  }
  set start $x
  for {set tries 0} {$tries < 1000} {incr tries} {
    set piece {}
    foreach candidate [dict get $::rows $y] {
      lassign $candidate x0 x1 orient site
      if {$x >= $x0 && $x + $w <= $x1} {
        set piece $candidate
        break
      }
    }
    if {$piece eq ""} {
      # Step over the gap to the next piece.
      set best ""
      foreach candidate [dict get $::rows $y] {
        lassign $candidate x0 x1
        if {$dir > 0 && $x0 > $x && ($best eq "" || $x0 < $best)} {
          set best $x0
        }
        if {$dir < 0 && $x1 < $x + $w && ($best eq "" || $x1 > $best)} {
          set best [expr {$x1 - $w}]
        }
      }
      if {$best eq ""} {
        return {}
      }
      set x $best
      continue
    }
    lassign $piece x0 x1 orient site
    set x [expr {$x0 + ($dir > 0 ? int(ceil(($x - $x0) / double($site))) : int(floor(($x - $x0) / double($site)))) * $site}]
    if {$reach ne "" && abs($x - $start) > $reach} {
      return {}
    }
    set blocked ""
    if {[dict exists $::taken $y]} {
      foreach span [dict get $::taken $y] {
        lassign $span s0 s1
        if {$x < $s1 && $x + $w > $s0} {
          set blocked $span
          break
        }
      }
    }
    if {$blocked eq ""} {
      return [list $x $orient]
    }
    lassign $blocked s0 s1
    set x [expr {$dir > 0 ? $s1 : $s0 - $w}]
  }
  return {}
}

set sites {}
proc place_fixed {group inst x y dir} {
  set w [[$inst getMaster] getWidth]
  set found [free_x $y $x $w $dir]
  if {$found eq ""} {
    error "no free site for [$inst getName] in the row at y [expr {$y / double($::dbu)}]"
  }
  lassign $found x orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend ::taken $y [list $x [expr {$x + $w}]]
  lappend ::sites [format "%s,%s,%.3f,%.3f,%s" $group [$inst getName] \
    [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $orient]
  return [expr {$dir > 0 ? $x + $w : $x}]
}

# Row bottom nearest to y, on the core's row grid.
proc row_at {y} {
  set core_y [[$::block getCoreArea] yMin]
  return [expr {$core_y + round(($y - $core_y) / double($::row_height)) * $::row_height}]
}
