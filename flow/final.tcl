source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_stage_corners 9_eco

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $pnr_dir/reports

# FILL
# The route placed the fill; this takes whatever gap the ECO left.
filler_placement [fill_cells]
check_placement -verbose
check_supplies FINAL

# FINAL DATABASE
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $pnr_dir/final.v

# FIGURES
set counts {cells 0 taps 0 fill 0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
    set cell_area [expr {$cell_area + $area}]
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr counts fill
  } else {
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "FINAL cells %d, taps %d, fillers %d, cell area %.1f um2, utilization %.1f %%" \
  [dict get $counts cells] [dict get $counts taps] [dict get $counts fill] $cell_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

detailed_route -check_only -output_drc $reports/final_drc.rpt
puts "FINAL router markers: [count_markers $reports/final_drc.rpt]"

# TIMING
read_timing_setup
set_propagated_clock [all_clocks]
set_cut_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/final_router.spef
read_spef $pnr_dir/final_router.spef
foreach {name command} {
  wns {report_wns -digits 1}
  tns {report_tns -digits 1}
  worst_slack {report_worst_slack -max -digits 1}
  worst_hold {report_worst_slack -min -digits 1}
  hold_tns {report_tns -min -digits 1}
} {
  with_output_to_variable text {eval $command}
  puts "FINAL $name [string trim $text]"
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/final_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/final_hold_paths.rpt
