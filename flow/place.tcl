source [file join [file dirname [info script]] setup.tcl]
open_stage 5_slices

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING SETUP
# func mode at SS with ideal clocks; the constraints carry the derates. Clock
# wires are priced on M5, where the tree will run.
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
write_stage 6_1_global

# SPARE CELLS
source [file join [file dirname [info script]] spare_cells.tcl]

# SCAN STITCH
source [file join [file dirname [info script]] scan_stitch.tcl]
write_stage 6_2_stitched

# REPAIR
# The worst paths at the first placement ended in x1 drivers on long wires.
# Setup is repaired to 50 ps ahead of the clock tree, which will take about
# that much in skew. Cells are sized and buffered, but no logic is rebuilt,
# so the equivalence check of the placed netlist stays quick.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 50 -skip_pin_swap

# The slices abut, so the legalizer gets no padding.
detailed_placement
check_placement -verbose
check_supplies PLACE
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $pnr_dir/reports/place_power_grid_$net.rpt
}
write_stage 6_place

# PLACED TIMING
estimate_parasitics -placement
set reports $pnr_dir/reports
report_wns -digits 1 > $reports/place_wns.rpt
report_tns -digits 1 > $reports/place_tns.rpt
report_worst_slack -max -digits 1 > $reports/place_worst_slack.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/place_paths.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"]] \
  -group_path_count 5 -digits 1 > $reports/place_sram_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
puts "PLACE [exec cat $reports/place_wns.rpt]"
puts "PLACE [exec cat $reports/place_tns.rpt]"
puts "PLACE [exec cat $reports/place_worst_slack.rpt]"

# CELLS AND VT
set counts {lvt 0 slvt 0 tap 0}
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  set kind [expr {[string match TAPCELL* $name] ? "tap" : [regexp {_SL$} $name] ? "slvt" : "lvt"}]
  dict incr counts $kind
  set std_area [expr {$std_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set logic [expr {[dict get $counts lvt] + [dict get $counts slvt]}]
puts [format "PLACE cells %d (SLVT %.1f %%), taps %d, standard cell area %.1f um2, utilization %.1f %%" \
  $logic [expr {100.0 * [dict get $counts slvt] / $logic}] [dict get $counts tap] $std_area \
  [expr {100.0 * ($std_area + $macro_area) / $core_area}]]

# CHANNEL DENSITY AND CONGESTION
# Density is cell area over row area in each box. Congestion comes from a
# global route: the share of routing tracks that the route guides take in the
# box, by direction, and the overflowing cells of the route grid in it.
global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $reports/place_congestion.rpt
write_guides $pnr_dir/6_place.guide

proc box_density {x0 y0 x1 y1} {
  set cells 0.0
  set rows 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set w [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set h [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$w > 0 && $h > 0} {
      set rows [expr {$rows + double($w) * $h}]
    }
  }
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set w [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set h [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$w > 0 && $h > 0} {
      set cells [expr {$cells + double($w) * $h}]
    }
  }
  return [expr {$rows > 0 ? $cells / $rows : 0.0}]
}

set tech [[ord::get_db] getTech]
proc box_tracks {x0 y0 x1 y1} {
  set usage {V 0.0 H 0.0}
  set capacity {V 0.0 H 0.0}
  foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$::tech findLayer $name]
    set pitch [$layer getPitch]
    if {[$layer getDirection] eq "VERTICAL"} {
      dict set capacity V [expr {[dict get $capacity V] + double($x1 - $x0) / $pitch * ($y1 - $y0)}]
    } else {
      dict set capacity H [expr {[dict get $capacity H] + double($y1 - $y0) / $pitch * ($x1 - $x0)}]
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set w [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
      set h [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
      if {$w <= 0 || $h <= 0} {
        continue
      }
      if {[[$guide getLayer] getDirection] eq "VERTICAL"} {
        if {[$box dy] > [$box dx]} {
          dict set usage V [expr {[dict get $usage V] + $h}]
        }
      } elseif {[$box dx] > [$box dy]} {
        dict set usage H [expr {[dict get $usage H] + $w}]
      }
    }
  }
  return [list [expr {[dict get $usage V] / [dict get $capacity V]}] \
    [expr {[dict get $usage H] / [dict get $capacity H]}]]
}

set markers {}
if {[file exists $reports/place_congestion.rpt]} {
  set stream [open $reports/place_congestion.rpt]
  foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} [read $stream]] {
    lappend markers [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
  close $stream
}

set regions {}
foreach region [floorplan_regions] {
  lassign $region tag label box
  dict set regions $label $box
}

set file [open $reports/place_regions.rpt w]
puts $file [format "%-14s %8s %8s %8s %8s" region density vertical horizontal overflow]
dict for {name box} $regions {
  lassign $box x0 y0 x1 y1
  lassign [box_tracks $x0 $y0 $x1 $y1] vertical horizontal
  set overflow 0
  foreach marker $markers {
    lassign $marker mx my
    if {$mx * $dbu >= $x0 && $mx * $dbu <= $x1 && $my * $dbu >= $y0 && $my * $dbu <= $y1} {
      incr overflow
    }
  }
  set line [format "%-14s %7.1f%% %7.1f%% %9.1f%% %8d" $name [expr {100.0 * [box_density $x0 $y0 $x1 $y1]}] \
    [expr {100.0 * $vertical}] [expr {100.0 * $horizontal}] $overflow]
  puts $file $line
  puts "PLACE $line"
}
close $file
