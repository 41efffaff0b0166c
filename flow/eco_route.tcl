source [file join [file dirname [info script]] eco_common.tcl]
open_stage_corners held_change

set block [ord::get_db_block]
set reports $pnr_dir/reports

read_timing_setup
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# ROUTE OF THE CHANGE
# The guides give the congestion map of the ECO.
route_touched [read_touched $reports/held_change_nets.txt] ECO $pnr_dir/held_route.guide
write_stage held_route
