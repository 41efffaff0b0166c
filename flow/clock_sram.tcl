# SRAM CLOCK BRANCHES
# Each SRAM hangs on the register tree one level above the registers that
# it talks to. A branch buffer takes the place of their leaf buffer and
# drives their clock gates, and the ungated ones through a chain matched to
# the gates, while the SRAM's clock pin stays on the net above. So the SRAM
# leads its own registers by the branch buffer, the gate and the tree below
# it, at every corner and in every route, and the clock path down to the
# tap is common to both ends of every SRAM path, where pessimism removal
# takes the derates off.
set sram_tap_buffer BUFx12_ASAP7_75t_SL
set sram_branch_buffer BUFx12_ASAP7_75t_SL
set sram_match_buffer BUFx12_ASAP7_75t_SL

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# TREE NETS
# Nets reached from the clk port through buffers and inverters, without a
# clock gate on the way.
proc tree_nets {root} {
  set nets [dict create [$root getName] $root]
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock] && [is_repeater $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL" && ![dict exists $nets [$next getName]]} {
          dict set nets [$next getName] $next
          lappend pending $next
        }
      }
    }
  }
  return $nets
}

# OWN REGISTERS
# Registers within a few cells of the SRAM's data pins: those that drive
# its inputs and those that take its read data. Direct is 1 for a register
# reached through buffers and inverters alone.
proc own_registers {sram levels} {
  set found {}
  set pending {}
  foreach iterm [$sram getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name eq "clk" || [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pending [list [$iterm getNet] [$iterm isOutputSignal] 0 1]
  }
  set seen {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net forward depth direct
    set pending [lrange $pending 1 end]
    set key "[$net getName] $forward"
    if {[dict exists $seen $key] && [dict get $seen $key] <= $direct} {
      continue
    }
    dict set seen $key $direct
    if {$forward} {
      set iterms [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    } else {
      set driver [driver_of $net]
      set iterms [expr {$driver eq "" ? {} : [list $driver]}]
    }
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_register $inst]} {
        if {!$forward || [[$iterm getMTerm] getName] eq "D"} {
          set old [expr {[dict exists $found $inst] ? [dict get $found $inst] : 0}]
          dict set found $inst [expr {max($old, $direct)}]
        }
        continue
      }
      if {$depth >= $levels} {
        continue
      }
      set through [expr {$direct && [is_repeater $inst]}]
      if {$forward} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending [list $next 1 [expr {$depth + 1}] $through]
        }
      } else {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
            lappend pending [list [$input getNet] 0 [expr {$depth + 1}] $through]
          }
        }
      }
    }
  }
  return $found
}

# The pin where a register's clock leaves the tree: its clock gate's clock
# pin, or its own clock pin where no gate stands between.
proc tree_sink {register tree} {
  set net [[$register findITerm CLK] getNet]
  while {![dict exists $tree [$net getName]]} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return [$inst findITerm CLK]
    }
    if {![is_repeater $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return [$register findITerm CLK]
}

proc mean_fast_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set arrival [clock_arrival [get_pins [$iterm getName]] clk fast]
    if {$arrival eq ""} {
      error "no clock arrival at [$iterm getName]"
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Every tenth clock pin of the registers behind the sinks, for their mean
# arrival.
proc sample_clock_pins {registers} {
  set pins {}
  set index 0
  foreach register $registers {
    if {$index % 10 == 0} {
      lappend pins [$register findITerm CLK]
    }
    incr index
  }
  return $pins
}

proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# A tree buffer whose output drives nothing is removed, and so on upward.
proc remove_idle_buffers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![is_repeater $inst]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# A register whose SI or QN reaches a scan port, through buffers at most,
# starts or ends a chain. It stays on the tree near the mean, because its
# scan port's budget counts from there.
proc scan_port_register {register} {
  foreach pin {SI QN} {
    set net [[$register findITerm $pin] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]] > 0} {
        return 1
      }
      set next NULL
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $register && [is_repeater $inst]
            && ($pin eq "SI" ? [$iterm isOutputSignal] : [$iterm isInputSignal])} {
          set next [[$inst findITerm [expr {$pin eq "SI" ? "A" : "Y"}]] getNet]
        }
      }
      set net $next
    }
  }
  return 0
}

# FIND THE BRANCHES
set tree [tree_nets $clock_net]
set branches {}
set claimed {}
foreach iterm $sram_pins {
  set sram [$iterm getInst]
  set sinks {}
  set registers {}
  dict for {register direct} [own_registers $sram 4] {
    set sink [tree_sink $register $tree]
    if {$sink eq "" || [dict exists $claimed [$sink getName]]} {
      continue
    }
    set gated [is_clock_gate [$sink getInst]]
    if {!$gated && (!$direct || [scan_port_register $register])} {
      continue
    }
    lappend registers $register
    if {[lsearch -exact $sinks $sink] < 0} {
      lappend sinks $sink
    }
  }
  foreach sink $sinks {
    dict set claimed [$sink getName] [$sram getName]
  }
  if {[llength $sinks] == 0} {
    error "no registers of [$sram getName] found on the clock tree"
  }
  set gates [lmap sink $sinks {expr {[is_clock_gate [$sink getInst]] ? $sink : [continue]}}]
  set flops [lmap sink $sinks {expr {[is_clock_gate [$sink getInst]] ? [continue] : $sink}}]
  dict set branches [$sram getName] [list $iterm $gates $flops $registers]
  puts [format "CTS SRAM branch of %s: %d clock gates, %d ungated registers, %d registers in all" \
    [$sram getName] [llength $gates] [llength $flops] [llength $registers]]
}

# BUILD THE BRANCHES
# A tap buffer takes the place of the leaf buffer that drove most of the
# SRAM's clock gates, on the same net above it, and drives the SRAM and the
# branch buffer. The branch buffer stands at the centre of the gates, the
# tap between it and the SRAM's clock pin, and the chain for the ungated
# registers at their centre.
proc tap_of {sinks} {
  set counts {}
  foreach sink $sinks {
    dict incr counts [[$sink getNet] getName]
  }
  set home [[lindex $sinks 0] getNet]
  foreach sink $sinks {
    if {[dict get $counts [[$sink getNet] getName]] > [dict get $counts [$home getName]]} {
      set home [$sink getNet]
    }
  }
  set driver [driver_of $home]
  if {$driver eq "" || ![is_repeater [$driver getInst]]} {
    return [list $home $home]
  }
  return [list $home [[[$driver getInst] findITerm A] getNet]]
}

# The placer may put one of a branch's ungated registers far from the others
# (bank 1's enable register stood 150 um from its address registers), and a
# single chain at their centre then drove it through a wire whose slew broke
# the clock limit at TT. Registers more than 40 um from every other one of
# the group get a chain of their own, with the same stages, at their centre.
proc location_groups {iterms limit} {
  set groups {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set merged [list $iterm]
    set rest {}
    foreach group $groups {
      set near 0
      foreach other $group {
        lassign [[$other getInst] getLocation] other_x other_y
        if {abs($x - $other_x) + abs($y - $other_y) <= $limit} {
          set near 1
          break
        }
      }
      if {$near} {
        set merged [concat $merged $group]
      } else {
        lappend rest $group
      }
    }
    set groups [concat $rest [list $merged]]
  }
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
}

proc build_chain {name stages} {
  global branches sram_match_buffer block
  lassign [dict get $branches $name] sram_pin gates flops registers branch_net
  set prefix [string map {sram_branch_net sram_match} [$branch_net getName]]
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  set groups [location_groups $flops [expr {round(40 * $::dbu)}]]
  set index 0
  foreach group $groups {
    set chain [expr {$index == 0 ? $prefix : "${prefix}_group$index"}]
    lassign [centre_of $group] x y
    set net $branch_net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [new_buffer $sram_match_buffer ${chain}_$stage $x [expr {$y + $stage * round(0.27 * $::dbu)}]]
      [$buffer findITerm A] connect $net
      set net [new_net ${chain}_net_$stage CLOCK]
      [$buffer findITerm Y] connect $net
    }
    foreach sink $group {
      if {[$sink getNet] ne "NULL"} {
        $sink disconnect
      }
      $sink connect $net
    }
    incr index
  }
  if {[llength $groups] > 1} {
    puts [format "CTS SRAM branch %s: %d ungated registers in %d chains" $name [llength $flops] [llength $groups]]
  }
}

# The template SRAM's own registers are its patch registers, whose data
# comes straight from the banks' weight columns. A branch buffer ahead of
# their gate cost 1,252 hold cells there at the tree stage, so that SRAM's
# tap hangs on the net above the leaf buffer of its gate, which stays as it
# is, and the SRAM leads its registers by the gate and the tree below it.
# The tap stands at the gate, as a branch's does at its gates, and not at
# the leaf buffer: a leaf shared with gates across the hub stood 52 um west
# of the patch gate, and its tap's long wire to the SRAM cut the lead from
# 63 to 12 ps at FF (2,047 hold cells at the tree stage against 1,171).
set branch_index 0
set old_nets {}
set stages {}
dict for {name branch} $branches {
  lassign $branch sram_pin gates flops registers
  set sinks [expr {[llength $gates] > 0 ? $gates : $flops}]
  lassign [tap_of $sinks] home parent
  set branched [expr {[[[$sram_pin getInst] getMaster] getName] eq "fakeram7_256x256"}]
  lassign [centre_of $sinks] x y
  set pin_box [$sram_pin getBBox]
  set tap_buffer [new_buffer $sram_tap_buffer sram_tap_$branch_index $x [expr {($y + [$pin_box yMin]) / 2}]]
  [$tap_buffer findITerm A] connect $parent
  set tap [new_net sram_tap_net_$branch_index CLOCK]
  [$tap_buffer findITerm Y] connect $tap
  $sram_pin connect $tap
  if {!$branched} {
    dict set branches $name [list $sram_pin $gates $flops $registers $home $tap]
    incr branch_index
    continue
  }
  foreach sink [concat $gates $flops] {
    lappend old_nets [$sink getNet]
  }
  set branch_buffer [new_buffer $sram_branch_buffer sram_branch_$branch_index $x $y]
  [$branch_buffer findITerm A] connect $tap
  set branch_net [new_net sram_branch_net_$branch_index CLOCK]
  [$branch_buffer findITerm Y] connect $branch_net
  foreach sink $gates {
    $sink disconnect
    $sink connect $branch_net
  }
  dict set branches $name [list $sram_pin $gates $flops $registers $branch_net $tap]
  if {[llength $flops] > 0} {
    dict set stages $name 2
    build_chain $name 2
  }
  incr branch_index
}
foreach net [lsort -unique $old_nets] {
  remove_idle_buffers $net
}

# MATCH
# Each chain takes the stages that bring its ungated registers nearest the
# gated ones at FF on the placement estimate.
for {set round 0} {$round < 4 && [dict size $stages] > 0} {incr round} {
  estimate_parasitics -placement
  set changed 0
  dict for {name count} $stages {
    lassign [dict get $branches $name] sram_pin gates flops registers
    set ungated_pins $flops
    set gated {}
    foreach register $registers {
      if {[lsearch -exact $ungated_pins [$register findITerm CLK]] < 0} {
        lappend gated $register
      }
    }
    set step [expr {[mean_fast_arrival [sample_clock_pins $gated]] - [mean_fast_arrival $ungated_pins]}]
    puts [format "CTS SRAM branch %s: chain of %d leaves the ungated registers %.1f ps ahead" $name $count $step]
    if {$step > 8.0 && $count < 6} {
      dict incr stages $name
    } elseif {$step < -8.0 && $count > 1} {
      dict incr stages $name -1
    } else {
      continue
    }
    build_chain $name [dict get $stages $name]
    incr changed
  }
  if {$changed == 0} {
    break
  }
}
estimate_parasitics -placement

# OFFSETS
# Each SRAM's lead over the mean of its own registers, at both corners,
# once the tree stands.
proc report_sram_offsets {} {
  dict for {name branch} $::branches {
    lassign $branch sram_pin gates flops registers branch_net tap
    set pins [sample_clock_pins $registers]
    set figures {}
    foreach corner {fast slow} {
      set sum 0.0
      foreach pin $pins {
        set sum [expr {$sum + [clock_arrival [get_pins [$pin getName]] clk $corner]}]
      }
      lappend figures [expr {$sum / [llength $pins] - [clock_arrival [get_pins [$sram_pin getName]] clk $corner]}]
    }
    puts [format "CTS SRAM %s on %s leads its registers by %.1f ps at FF and %.1f ps at SS" $name \
      [$tap getName] {*}$figures]
  }
}
report_sram_offsets
