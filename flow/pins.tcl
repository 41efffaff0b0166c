source [file join [file dirname [info script]] setup.tcl]
open_stage 2_scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HUB SPAN
# The hub lies between the east edge of bank 3 and the west edge of bank 4.
set hub_x0 [expr {[[[bank_macro 3] getBBox] xMax] / double($dbu)}]
set hub_x1 [expr {[[[bank_macro 4] getBBox] xMin] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# EDGES
set hub_span [format "%.3f-%.3f" [expr {$hub_x0 + 2.0}] [expr {$hub_x1 - 2.0}]]
set_io_pin_constraint -pin_names [ports ev_* warp_*] -region top:$hub_span
set_io_pin_constraint -pin_names [ports trk_*] -region bottom:$hub_span
set_io_pin_constraint -pin_names [ports clk rst_n ring_* scan_*] \
  -region [format "left:%.3f-%.3f" 4.0 [expr {$die_height - 4.0}]]

# Signal pins on M4 and M5 only.
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks

# SUMMARY
puts [format "PINS hub span on the north and south edges %s um" $hub_span]

write_stage 3_pins
