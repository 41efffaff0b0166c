source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
set flow_dir [file dirname [info script]]
source [file join $flow_dir clock_buffer_tree.tcl]
source [file join $flow_dir hold_cells.tcl]
open_stage_corners 6_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set reports $pnr_dir/reports

# TIMING SETUP
# The SDC is read before the tree here, so port delays still count from the
# ideal clock edge.
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7

# SRAM CLOCK PINS
# The tree builder would put the nine SRAMs on a macro tree of their own,
# clocked far from the registers. Their pins come off clk here and tap the
# register tree above their own registers once it is built.
set clock_net [$block findNet clk]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] eq $clock_net} {
      $iterm disconnect
      lappend sram_pins $iterm
    }
  }
}
puts "CTS SRAM clock pins taken off clk: [llength $sram_pins]"

# TREES
set tree_buffer BUFx12_ASAP7_75t_SL
set cts_options {}
stage_hook cts_options
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 {*}$cts_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join $flow_dir clock_sram.tcl]

# SCAN CHAINS AND SCAN ENABLE
# Both are rebuilt on the tree, ahead of any timing repair.
source [file join $flow_dir scan_reorder.tcl]
source [file join $flow_dir scan_enable.tcl]
global_connect

# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so at_mean_arrival gives every
# port budget a reference register near the mean arrival.
read_timing_setup
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE FIGURES BEFORE REPAIR
proc report_tree {label} {
  global reports
  set file [open $reports/cts_tree_$label.rpt w]
  foreach corner {slow fast} {
    puts $file "== $corner"
    foreach command [list "report_clock_skew -scenes $corner" "report_clock_skew -hold -scenes $corner" \
        "report_clock_latency -scenes $corner"] {
      with_output_to_variable text {eval $command -digits 1}
      puts $file $text
    }
  }
  close $file
}
report_tree before_repair

# REPAIR
# Setup at SS and hold at both corners. The hold margin covers the change
# from estimated to extracted wires; hold cells at the SRAM inputs land in the
# channels, which are about half full.
repair_design
repair_timing -setup -setup_margin 20 -skip_pin_swap
set names_before {}
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
set hold_options {}
stage_hook hold_options
repair_timing -hold -hold_margin 10 -skip_pin_swap {*}$hold_options
set hold_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]]} {
    lappend hold_cells $inst
  }
}
detailed_placement
check_placement -verbose
check_supplies CTS
write_stage 7_cts

# TIMING AFTER THE TREE
estimate_parasitics -placement
report_tree after_repair
report_wns -digits 1 > $reports/cts_wns.rpt
report_tns -digits 1 > $reports/cts_tns.rpt
report_worst_slack -max -digits 1 > $reports/cts_worst_slack.rpt
report_worst_slack -min -digits 1 > $reports/cts_worst_hold.rpt
report_tns -min -digits 1 > $reports/cts_hold_tns.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/cts_hold_paths.rpt
report_checks -path_delay min -to [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"]] \
  -scenes fast -group_path_count 10 -digits 1 > $reports/cts_sram_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt
report_cts -out_file $reports/cts.rpt

foreach name {wns tns worst_slack worst_hold hold_tns} {
  puts "CTS $name [string trim [exec cat $reports/cts_$name.rpt]]"
}

puts "CTS cells added by hold repair: [llength $hold_cells] ([format_hold_counts [hold_cell_counts $hold_cells]])"
set file [open $reports/cts_hold_cells.txt w]
foreach inst $hold_cells {
  puts $file [$inst getName]
}
close $file

# SCAN ENABLE
# Levels, widest net, insertion and worst slew of the scan_en tree. The port
# drives the same cell in both modes, so the tree is timed at SS with func's
# setup less the case analysis that holds scan_en, as in shift.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
set level [list [$block findNet scan_en]]
set depth 0
set widest 0
set insertion 0.0
set slew 0.0
while {[llength $level] > 0} {
  set next {}
  foreach net $level {
    set widest [expr {max($widest, [llength [$net getITerms]] - 1 + [llength [$net getBTerms]])}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins [$iterm getName]]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
      if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend next [[[$iterm getInst] findITerm Y] getNet]
      } else {
        set insertion [expr {max($insertion, [get_property $pin arrival_max])}]
      }
    }
  }
  if {[llength $next] > 0} {
    incr depth
  }
  set level $next
}
puts [format "CTS scan_en tree: %d levels, at most %d loads a net, insertion at SS %.1f ps, worst slew %.1f ps" \
  $depth $widest $insertion $slew]
