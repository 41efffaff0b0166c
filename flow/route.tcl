source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_stage_corners 7_cts

set block [ord::get_db_block]
set reports $pnr_dir/reports

read_timing_setup
set_propagated_clock [all_clocks]
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# LAYERS
# Signals stay on M2 to M7, the supply mesh has M8 and M9. The placement's
# global route had no overflow without adjustment, and its fullest cells lie
# at the SRAM pin edges. A small reserve on every layer keeps room for pin
# access there, and M2, which also carries the rails, keeps a little more.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3-M7 0.10

# GLOBAL ROUTE
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $reports/route_congestion.rpt

proc report_timing_figures {stage} {
  global reports
  report_wns -digits 1 > $reports/${stage}_wns.rpt
  report_tns -digits 1 > $reports/${stage}_tns.rpt
  report_worst_slack -max -digits 1 > $reports/${stage}_worst_slack.rpt
  report_worst_slack -min -digits 1 > $reports/${stage}_worst_hold.rpt
  report_tns -min -digits 1 > $reports/${stage}_hold_tns.rpt
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
  foreach name {wns tns worst_slack worst_hold hold_tns} {
    puts "ROUTE $stage $name [string trim [exec cat $reports/${stage}_$name.rpt]]"
  }
}

estimate_parasitics -global_routing
report_timing_figures global

# REPAIR ON GLOBAL ROUTES
# Routed wires run longer than the placement's estimate, so setup and hold
# are repaired once more before the detailed route. Hold is repaired only where
# it fails: with a margin of 2 to 8 ps the repair spread 2,600 to 3,800 cells
# over the SRAM inputs, whose estimate here lies within a few ps of the
# margin. The ECO repairs what the routed parasitics still leave short.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -skip_pin_swap
repair_timing -hold -hold_margin -1 -skip_pin_swap

# PORT BUFFERS
# Every data input reaches a buffer before any logic. Hold cells had given
# ring_rst_n one in some routes and left it on a register in others.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$bterm getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer \
      -net_name port_net
    puts "ROUTE buffer added after input [$bterm getName]"
  }
}
detailed_placement
global_route -end_incremental
write_guides $pnr_dir/8_route.guide
check_placement -verbose
check_supplies ROUTE

estimate_parasitics -global_routing
report_timing_figures global_repaired

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing on
# ASAP7; it stays for a kit that has them.
set antenna_nets [check_antennas]
puts "ROUTE antenna violations on global routes: $antenna_nets"
if {$antenna_nets > 0} {
  repair_antennas -ratio_margin 30
  check_placement
}

# FILL
# Decaps have first-metal shapes of their own, so they go in before the
# detailed route, which then keeps its wires clear of them.
filler_placement [fill_cells]
check_placement
check_supplies ROUTE

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
detailed_route -check_only -output_drc $reports/route_drc_check.rpt
puts "ROUTE detailed route markers: [count_markers $reports/route_drc_check.rpt]"
check_supplies ROUTE
write_stage 8_route

# ROUTED TIMING
set_cut_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/8_route.spef
read_spef $pnr_dir/8_route.spef
report_timing_figures routed
