source [file join [file dirname [info script]] eco_common.tcl]
open_stage_corners held_route

set block [ord::get_db_block]
set reports $pnr_dir/reports
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# TIMING AFTER THE CHANGE
# On the OpenROAD extraction of the routed change. As in the ECO of the
# release flow, the constraints are read again on the parasitics, so that
# every port budget counts from the reference register that sign-off takes.
read_timing_setup
set_propagated_clock [all_clocks]
read_spef $pnr_dir/held_route_extracted.spef
read_timing_setup
set_propagated_clock [all_clocks]
read_spef $pnr_dir/held_route_extracted.spef

# The paths through the cells of the change, worst first.
proc report_change_paths {name} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match eco_* [$inst getName]] || [string match {*stat_held*} [$inst getName]]
        || [string match {*ready_seen*} [$inst getName]] || [string match {*status_data?33?*} [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
          break
        }
      }
    }
  }
  report_checks -path_delay max -through [concat {*}$pins] -group_path_count 3 -endpoint_path_count 1 \
    -digits 1 > $::reports/${name}_change_setup.rpt
  report_checks -path_delay min -through [concat {*}$pins] -group_path_count 3 -endpoint_path_count 1 \
    -digits 1 > $::reports/${name}_change_hold.rpt
}

lassign [timing_figures] setup_before hold_before limits_before
puts "ECO repair before: worst setup $setup_before ps, worst hold $hold_before ps, limit violations $limits_before"
report_change_paths held_route
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > $reports/held_route_hold_paths.rpt

# CELLS OF THE CHANGE
# The cells of the change stage and every cell that this repair adds, for the
# power split and the record.
set stream [open $reports/held_change.txt]
set change_cells {}
foreach line [split [string trim [read $stream]] \n] {
  if {![string match "fill removed:*" $line]} {
    lappend change_cells [lindex [regexp -all -inline {\S+} $line] 0]
  }
}
close $stream
proc write_change_cells {names} {
  set stream [open $::pnr_dir/change_cells.txt w]
  puts $stream [join $names \n]
  close $stream
}

# Hold is repaired below a floor of 3 ps, as in the release flow.
set hold_floor 3.0
if {$setup_before >= 0 && $hold_before >= $hold_floor && $limits_before == 0} {
  puts "ECO repair: nothing to repair"
  write_change_cells $change_cells
  write_stage 9_eco
  exit
}

# SNAPSHOT
set cells_before [cell_states]
set nets_before [net_states]

# REPAIR WITH ADDED CELLS
# Hold cells only: no cell of the start database is sized, moved or removed.
set repair_options {}
stage_hook eco_repair_options
index_rows
repair_timing -hold -hold_margin 4 -skip_pin_swap -skip_gate_cloning -skip_size_down {*}$repair_options

set repair_cells {}
set cells_after [cell_states]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend repair_cells [$block findInst $name]
  } elseif {[dict get $cells_before $name] ne $state} {
    error "ECO repair changed the cell $name"
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    error "ECO repair removed the cell $name"
  }
}
foreach inst $repair_cells {
  lassign [inst_centre $inst] x y
  $inst setPlacementStatus NONE
  lassign [place_in_fill $inst $x $y] place_x place_y
  puts [format "ECO repair cell %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$place_x / 1000.0}] [expr {$place_y / 1000.0}]]
}
dict for {name pins} [net_states] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    touch_net [$block findNet $name]
  }
}
puts "ECO repair: [llength $repair_cells] cells added, [llength $eco_removed_fill] fill cells removed to make room"

foreach inst $repair_cells {
  lappend change_cells [$inst getName]
}
write_change_cells $change_cells

route_touched [dict keys $eco_touched] ECO_REPAIR
write_stage 9_eco
