# SRAM CLOCK BRANCH
# The SRAM clock pins get a branch of their own from the clk port: a chain
# of delay buffers at the port, a run of repeaters to the middle of the bank
# row, and a tree built level by level over the eight banks, symmetric
# about the middle, with one buffer at each pair of pins. The template SRAM
# hangs on the tree's root through a run of buffers matched to the banks.
# Two chains at the port, one ahead of the branch and one ahead of the
# register tree's root, set the SRAMs' lead over the registers' mean
# arrival.
set sram_buffer BUFx16f_ASAP7_75t_SL
set trunk_buffer BUFx24_ASAP7_75t_SL
set sram_reach [expr {110 * $dbu}]
set bank_pins {}
set other_pins {}
set bank_insts [lmap index {0 1 2 3 4 5 6 7} {bank_macro $index}]
foreach iterm $sram_pins {
  if {[$iterm getInst] in $bank_insts} {
    lappend bank_pins $iterm
  } else {
    lappend other_pins $iterm
  }
}
set sram_tops [buffer_tree $bank_pins {2 2 2} [list $sram_buffer $sram_buffer $trunk_buffer] sram_clk_tree CLOCK \
  $sram_reach]
if {[llength $sram_tops] != 1} {
  error "SRAM clock tree ended with [llength $sram_tops] roots"
}
lassign [lindex $sram_tops 0] root_input root_x root_y

# TRUNK
# The trunk runs along the north band, right above the macros' clock pins,
# so that legalization moves no repeater off its line.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set port_x [expr {max([$port_box xMax], [$core xMin])}]
set port_y [$port_box yMin]
set register_roots [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set port_buffer [new_buffer $trunk_buffer sram_clk_port $port_x $port_y]
[$port_buffer findITerm A] connect $clock_net
set port_net [new_net sram_clk_port_net CLOCK]
[$port_buffer findITerm Y] connect $port_net
set north_y [expr {[[[bank_macro 0] getBBox] yMax] + round(0.54 * $dbu)}]
set trunk_length [expr {abs($north_y - $port_y) + abs($root_x - $port_x)}]
lassign [repeater_run $port_x $north_y $root_x $north_y [expr {max(1, int(ceil($trunk_length / $sram_reach)) - 1)}] \
  $trunk_buffer sram_clk_trunk CLOCK] trunk_input root_net
$trunk_input connect $port_net
$root_input connect $root_net

# Mean clock arrival at the SRAM pins, and their lead over the registers.
proc sram_mean {corner} {
  foreach iterm $::sram_pins {
    if {[clock_arrival [get_pins [$iterm getName]] clk $corner] eq ""} {
      error "no clock arrival at [$iterm getName]"
    }
  }
  return [mean_arrival $::sram_pins $corner]
}

# The chain's stages are stacked a row apart beside the port, between the
# port net and the port buffer.
set sram_chain {}
proc sram_delay_chain {masters} {
  global block dbu sram_chain clock_net port_buffer port_x port_y
  foreach inst $sram_chain {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set sram_chain {}
  set input [$port_buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  set net $clock_net
  set stage 0
  foreach master $masters {
    set buffer [new_buffer $master sram_clk_delay_$stage $port_x [expr {$port_y + ($stage + 1) * round(0.27 * $dbu)}]]
    [$buffer findITerm A] connect $net
    set net [new_net sram_clk_delay_net_$stage CLOCK]
    [$buffer findITerm Y] connect $net
    lappend sram_chain $buffer
    incr stage
  }
  $input connect $net
  estimate_parasitics -placement
  return [expr {$::register_fast - [sram_mean fast]}]
}

# A chain ahead of the register tree's root, stacked below the port, makes
# the lead larger where the branch alone leaves it short.
set register_chain {}
proc register_delay_chain {stages} {
  global block dbu register_chain register_roots clock_net port_x port_y register_buffer
  foreach inst $register_chain {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set register_chain {}
  set net $clock_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [new_buffer $register_buffer clk_register_delay_$stage $port_x [expr {$port_y - ($stage + 1) * round(0.27 * $dbu)}]]
    [$buffer findITerm A] connect $net
    set net [new_net clk_register_delay_net_$stage CLOCK]
    [$buffer findITerm Y] connect $net
    lappend register_chain $buffer
  }
  foreach iterm $register_roots {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  estimate_parasitics -placement
  set ::register_fast [register_latency clk fast]
  return [expr {$::register_fast - [sram_mean fast]}]
}

# TEMPLATE SRAM
# Its run starts as long as a bank's path below the root and then gets the
# stages that bring it to the banks' mean arrival.
proc template_run {count} {
  global block root_net root_x root_y other_pins sram_buffer
  foreach inst [$block getInsts] {
    if {[string match sram_clk_template_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  foreach iterm $other_pins {
    set box [$iterm getBBox]
    lassign [repeater_run $root_x $root_y [$box xMin] [$box yMin] $count $sram_buffer sram_clk_template CLOCK] \
      first last
    $first connect $root_net
    $iterm connect $last
  }
  estimate_parasitics -placement
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach iterm $pins {
    set sum [expr {$sum + [clock_arrival [get_pins [$iterm getName]] clk $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set bank_depth 0
set net [[lindex $bank_pins 0] getNet]
while {$net ne $root_net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [[[$iterm getInst] findITerm A] getNet]
    }
  }
  incr bank_depth
}
if {[llength $other_pins] > 0} {
  template_run $bank_depth
  set root_arrival [clock_arrival [get_pins [$root_input getName]] clk fast]
  set template_arrival [mean_arrival $other_pins fast]
  set stage_delay [expr {($template_arrival - $root_arrival) / $bank_depth}]
  set extra [expr {max(0, round(([mean_arrival $bank_pins fast] - $template_arrival) / $stage_delay))}]
  template_run [expr {$bank_depth + $extra}]
  puts [format "CTS SRAM branch: banks %d buffers below the root, template %d" $bank_depth [expr {$bank_depth + $extra}]]
}

# CALIBRATION
# The lead is set at FF, where the SRAM inputs need 50 ps of hold. The
# derates (5 % early and late) and a common path of the port alone take
# about 20 ps of it off at the hold check: a lead of 52 ps at this estimate
# left 2,000 SRAM inputs within 15 ps of the hold margin, and one of 66 ps
# cleared them, at the cost of some misses on the SRAMs' read data. A
# larger lead moves more of those. Register stages (SLVT buffers
# of about 13 ps) come first while the lead is short. The SRAM chain then
# takes up to three stages from a ladder of buffers whose delays, measured
# one by one, differ by a few ps, and the chain that comes closest above
# the target is kept. The SRAMs' read data bounds the lead from above: their
# clock-to-output is one typical figure at every corner while the lead grows
# by 1.6 from FF to SS, and a target of 80 ps put hold cells on every
# read-data register at SS. At 64 ps the routed lead came to 43.1 ps on
# sign-off's extraction, under the 45 ps that the plan asks for, so the
# target is 70 ps.
set sram_lead 70.0
set register_buffer BUFx4_ASAP7_75t_SL
set ladder {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set register_fast [register_latency clk fast]
set lead_bare [sram_delay_chain {}]
set register_stages 0
set lead_base $lead_bare
while {$lead_base < $sram_lead && $register_stages < 8} {
  incr register_stages
  set lead_base [register_delay_chain $register_stages]
}
set step {}
foreach master $ladder {
  dict set step $master [expr {$lead_base - [sram_delay_chain [list $master]]}]
}

# Chains of up to three stages, by the lead that the steps predict.
set chains [list [list {} $lead_base]]
foreach first $ladder {
  lappend chains [list [list $first] [expr {$lead_base - [dict get $step $first]}]]
  foreach second [lrange $ladder [lsearch $ladder $first] end] {
    set two [expr {$lead_base - [dict get $step $first] - [dict get $step $second]}]
    lappend chains [list [list $first $second] $two]
    foreach third [lrange $ladder [lsearch $ladder $second] end] {
      lappend chains [list [list $first $second $third] [expr {$two - [dict get $step $third]}]]
    }
  }
}
set chain {}
foreach candidate [lsort -real -index 1 $chains] {
  lassign $candidate masters predicted
  if {$predicted < $sram_lead} {
    continue
  }
  if {[sram_delay_chain $masters] >= $sram_lead} {
    set chain $masters
    break
  }
}
set lead [sram_delay_chain $chain]
puts [format "CTS SRAM branch: lead at FF %.1f ps bare, %d stages ahead of the registers, SRAM chain {%s}, lead %.1f ps against %.1f" \
  $lead_bare $register_stages $chain $lead $sram_lead]
foreach iterm $sram_pins {
  puts [format "CTS %s arrival at FF %.1f ps, at SS %.1f ps" [[$iterm getInst] getName] \
    [clock_arrival [get_pins [$iterm getName]] clk fast] [clock_arrival [get_pins [$iterm getName]] clk slow]]
}
