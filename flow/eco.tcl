source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_stage_corners 8_route

set block [ord::get_db_block]
set reports $pnr_dir/reports
set rules $platform_dir/rcx_patterns.rules

read_timing_setup
set_propagated_clock [all_clocks]
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7

proc extract_routed {name} {
  set_cut_resistance
  extract_parasitics -ext_model_file $::rules
  write_spef $::pnr_dir/$name.spef
  read_spef $::pnr_dir/$name.spef
}

# Worst setup or hold slack over both corners, in ps.
proc worst_slack {side} {
  with_output_to_variable text {report_worst_slack -$side -digits 2}
  if {![regexp {([-0-9.]+)\s*$} [string trim $text] -> slack]} {
    error "no worst slack in: $text"
  }
  return $slack
}

proc limit_violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  return [regexp -all -line {\(VIOLATED\)|VIOLATED$} $text]
}

# HOLD CELLS BY STAGE
# The tree stage lists its own hold cells, and the rest of those named hold
# in the routed layout came from the repair on global routes.
source [file join [file dirname [info script]] hold_cells.tcl]
set stream [open $reports/cts_hold_cells.txt]
set tree_hold {}
foreach name [split [string trim [read $stream]] \n] {
  dict set tree_hold $name 1
}
close $stream
set route_hold {}
set routed_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set routed_names $name 1
  if {[string match hold* $name] && ![dict exists $tree_hold $name]} {
    lappend route_hold $inst
  }
}
set tree_left 0
foreach name [dict keys $tree_hold] {
  incr tree_left [dict exists $routed_names $name]
}
puts "ECO hold cells from the tree stage still in the routed layout: $tree_left of [dict size $tree_hold]"
puts "ECO hold cells added on global routes: [format_hold_counts [hold_cell_counts $route_hold]]"

# WHAT IS LEFT AFTER ROUTING
# On the parasitics that the make rule extracted in OpenROAD before this stage.
# The constraints are read again on them, as sign-off reads them, so that each
# port budget counts from the same reference register. Read on the routed
# database alone, they took another register, and the ECO found +7 ps of hold
# at a scan input where sign-off found -12 ps.
read_spef $pnr_dir/8_route_extracted.spef
read_timing_setup
set_propagated_clock [all_clocks]
read_spef $pnr_dir/8_route_extracted.spef
set setup_before [worst_slack max]
set hold_before [worst_slack min]
set limits_before [limit_violations]
puts "ECO before: worst setup $setup_before ps, worst hold $hold_before ps, limit violations $limits_before"

# Hold is repaired below a floor of 3 ps, which leaves room for the
# difference between this timer and sign-off's.
set hold_floor 3.0
if {$setup_before >= 0 && $hold_before >= $hold_floor && $limits_before == 0} {
  puts "ECO nothing to repair"
  write_stage 9_eco
  exit
}

# SNAPSHOT
# Each instance's master and place, and each net's pins, to find what the
# repair touches.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
  }
  return [lsort $pins]
}
set instances_before {}
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# REPAIR
# Limits first, then setup at SS and hold at both corners, on the extracted
# wires. Unchanged cells are locked so that only new and resized cells move
# in legalization.
# The fill of the route stage leaves no free site, so it comes out for the
# repair and goes back once the new cells stand.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -skip_pin_swap
set hold_options {}
stage_hook hold_options
repair_timing -hold -hold_margin 4 -skip_pin_swap {*}$hold_options
set eco_hold {}
foreach inst [$block getInsts] {
  if {![dict exists $instances_before [$inst getName]] && [string match hold* [$inst getName]]} {
    lappend eco_hold $inst
  }
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $instances_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $instances_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement [fill_cells]
check_placement -verbose

# TOUCHED NETS
# A net whose pins changed, or that reaches a new, resized or moved cell,
# loses its wire and is routed again.
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $instances_before $inst_name]
          || [dict get $instances_before $inst_name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend touched $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "ECO nets routed again: [llength $touched]"
puts "ECO cells added by hold repair: [format_hold_counts [hold_cell_counts $eco_hold]]"
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
global_connect
check_supplies ECO
write_stage 9_eco

# RESULT
extract_routed 9_eco
set setup_after [worst_slack max]
set hold_after [worst_slack min]
set limits_after [limit_violations]
puts "ECO after, on the router's extraction: worst setup $setup_after ps, worst hold $hold_after ps, limit violations $limits_after"
