source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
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
# clocked far from the registers. Their pins come off clk here and hang on
# an early branch of the register tree below.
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

# EARLY BRANCH
# Every net of the ungated clk tree, from the port through the tree buffers.
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV)} $name]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $nets
}

# The nine SRAM clock pins get a small tree of their own, built like the
# register tree and hung from the clk tree through a tap buffer and a chain
# of delay buffers. The tap and the chain aim the SRAMs' mean arrival at SS
# at the registers' mean less the offset. The offset holds most of the
# SRAMs' 50 ps input hold at FF, where a buffered offset shrinks to about
# 0.55 of its SS value. Where no tap is early enough, the earliest one
# stays, and the offset is what the register tree leaves; hold repair makes
# up the rest at the SRAM inputs.
set sram_offset 80.0
set taps {}
foreach net [tree_nets $clock_net] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set arrival [clock_arrival [get_pins [$iterm getName]] clk slow]
    if {$arrival ne ""} {
      set box [$iterm getBBox]
      lappend taps [list $net $arrival [$box xMin] [$box yMin]]
    }
  }
}
set register_slow [register_latency clk slow]
set target [expr {$register_slow - $sram_offset}]
puts [format "CTS clk tree taps %d, register latency at SS %.1f ps, SRAM target %.1f ps" \
  [llength $taps] $register_slow $target]

proc sram_mean {corner} {
  set sum 0.0
  foreach iterm $::sram_pins {
    set sum [expr {$sum + [clock_arrival [get_pins [$iterm getName]] clk $corner]}]
  }
  return [expr {$sum / [llength $::sram_pins]}]
}

# Tap buffer and delay chain from a tree net to the SRAM tree's root net.
set tap_buffer BUFx12_ASAP7_75t_SL
set delay_buffer BUFx4_ASAP7_75t_SL
set sram_root [odb::dbNet_create $block sram_clk]
$sram_root setSigType CLOCK
foreach iterm $sram_pins {
  $iterm connect $sram_root
}
set chain_parts {}
proc build_chain {tap stages} {
  global block db dbu tap_buffer delay_buffer chain_parts sram_root
  lassign $chain_parts insts nets
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  set insts {}
  set nets {}
  lassign $tap net arrival x y
  set driver [odb::dbInst_create $block [$db findMaster $tap_buffer] sram_clk_tap]
  lappend insts $driver
  [$driver findITerm A] connect $net
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  for {set stage 0} {$stage < $stages} {incr stage} {
    set wire [odb::dbNet_create $block sram_clk_delay_net_$stage]
    $wire setSigType CLOCK
    lappend nets $wire
    [$driver findITerm Y] connect $wire
    set driver [odb::dbInst_create $block [$db findMaster $delay_buffer] sram_clk_delay_$stage]
    lappend insts $driver
    [$driver findITerm A] connect $wire
    $driver setLocation $x [expr {$y + ($stage + 1) * round(0.27 * $dbu)}]
    $driver setPlacementStatus PLACED
  }
  [$driver findITerm Y] connect $sram_root
  set chain_parts [list $insts $nets]
}

# The SRAM tree grows from its tap, so each candidate tap gets a tree of
# its own. Candidates are the port net and the two latest trunk taps near
# the middle of the SRAMs that are still well ahead of the target.
proc clear_sram_tree {} {
  global block sram_root sram_pins
  set nets [list $sram_root]
  set insts {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend insts $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
  foreach net [lrange $nets 1 end] {
    odb::dbNet_destroy $net
  }
  foreach iterm $sram_pins {
    if {[$iterm getNet] ne $sram_root} {
      $iterm connect $sram_root
    }
  }
}

set middle_x 0
set middle_y 0
foreach iterm $sram_pins {
  set box [$iterm getBBox]
  incr middle_x [expr {[$box xMin] / [llength $sram_pins]}]
  incr middle_y [expr {[$box yMin] / [llength $sram_pins]}]
}
set near {}
foreach tap $taps {
  lassign $tap net arrival x y
  set distance [expr {(abs($x - $middle_x) + abs($y - $middle_y)) / double($dbu)}]
  if {$distance < 120.0 && $arrival < $target - 60.0} {
    lappend near $tap
  }
}
set near [concat [list [lindex [lsort -real -index 1 $taps] 0]] \
  [lrange [lsort -real -decreasing -index 1 $near] 0 1]]

set best ""
foreach tap $near {
  clear_sram_tree
  build_chain $tap 0
  clock_tree_synthesis -clk_nets sram_clk -root_buf $tree_buffer -buf_list $tree_buffer {*}$cts_options
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set mean [sram_mean slow]
  puts [format "CTS SRAM tree from %s (%.1f ps): mean arrival at SS %.1f ps" \
    [[lindex $tap 0] getName] [lindex $tap 1] $mean]
  if {$best eq "" || ($mean <= $target + 5.0 && $mean > [lindex $best 1])
      || ([lindex $best 1] > $target + 5.0 && $mean < [lindex $best 1])} {
    set best [list $tap $mean]
  }
}

# Delay buffers make up what the best tap leaves early.
lassign $best tap mean
clear_sram_tree
build_chain $tap 0
clock_tree_synthesis -clk_nets sram_clk -root_buf $tree_buffer -buf_list $tree_buffer {*}$cts_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set stages 0
while {[sram_mean slow] < $target - 8.0 && $stages < 8} {
  incr stages
  build_chain $tap $stages
  estimate_parasitics -placement
}
puts [format "CTS SRAM tree on %s with %d delay buffers: mean arrival at SS %.1f ps against %.1f" \
  [[lindex $tap 0] getName] $stages [sram_mean slow] $target]
foreach iterm $sram_pins {
  puts [format "CTS %s arrival at SS %.1f ps" [[$iterm getInst] getName] \
    [clock_arrival [get_pins [$iterm getName]] clk slow]]
}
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
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 10 -skip_pin_swap
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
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

# SRAM OFFSETS
# The SRAM clock pin's arrival against the registers' mean, at each corner.
foreach corner {slow fast} {
  set mean [register_latency clk $corner]
  set offsets {}
  foreach iterm $sram_pins {
    set arrival [clock_arrival [get_pins [$iterm getName]] clk $corner]
    lappend offsets [expr {$mean - $arrival}]
  }
  puts [format "CTS %s register latency %.1f ps, SRAM offset %.1f to %.1f ps" $corner $mean \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

puts "CTS cells added by hold repair: $hold_cells"

# SCAN ENABLE
# The widest fanout and the depth of the scan_en buffer tree.
set level [list [$block findNet scan_en]]
set depth 0
set widest 0
while {[llength $level] > 0} {
  set next {}
  foreach net $level {
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]] - 1}]
    set widest [expr {max($widest, $loads + 1)}]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  if {[llength $next] > 0} {
    incr depth
  }
  set level $next
}
puts "CTS scan_en tree: $depth levels, at most $widest loads a net"
