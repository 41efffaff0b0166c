source [file join [file dirname [info script]] eco_common.tcl]
set stage [env_or ECO_STAGE spawn_change]
open_stage_corners $stage

set block [ord::get_db_block]
set reports $pnr_dir/reports
set cells_before [cell_states]

read_timing_setup
set_propagated_clock [all_clocks]

# LAYERS
# As in the release flow's route. M8 and M9 carry only the supply mesh, which
# the change must leave as it is.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3-M7 0.10

# ROUTE OF THE CHANGE
# The touched nets lose their wires, the global route lays guides for them
# alone, and the detailed route continues from the wires left standing. No
# fill or cell is placed: the base layers stay those of the start.
set names [read_names $reports/${stage}_nets.txt]
global_route -start_incremental
foreach name $names {
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "ECO route: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
write_guides $pnr_dir/9_eco.guide
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
detailed_route -check_only -output_drc $reports/eco_route_drc_check.rpt
set markers [count_markers $reports/eco_route_drc_check.rpt]
puts "ECO route: [llength $names] nets routed again, router markers $markers"
compare_cell_states $cells_before "ECO route"
check_supplies ECO
write_stage 9_eco

# TIMING ON THE ROUTER'S EXTRACTION
set_cut_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/9_eco.spef
read_spef $pnr_dir/9_eco.spef
lassign [timing_figures] setup hold limits
puts "ECO timing after the route: worst setup $setup ps, worst hold $hold ps, limit violations $limits"
set change_pins {}
foreach name [read_names $pnr_dir/change_cells.txt] {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    lappend change_pins $pin
  }
}
report_checks -path_delay max -through $change_pins -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/eco_change_setup.rpt
report_checks -path_delay min -through $change_pins -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/eco_change_hold.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/eco_hold_paths.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/eco_setup_paths.rpt
if {$markers > 0} {
  error "ECO route left $markers router markers"
}
