# Clock arrivals at every register and SRAM, the port registers, and hold at the SRAM inputs, at one corner.
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

# LIBRARIES AND LAYOUT
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a
             fakeram7_256x256 fakeram7_64x256} {
  read_lef $platform_dir/lef/$lef.lef
}
foreach vt {LVT SLVT RVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The SRAMs have a typical view alone; the constraints derate it.
read_liberty $platform_dir/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_def $::env(CHECK_DEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set out [open $::env(CHECK_OUT).new w]
puts $out "CORNER $corner [expr {$spef ne "" ? "spef" : "placement"}]"
foreach clock [all_clocks] {
  puts $out "CLOCK [get_name $clock] [get_property $clock period]"
}

# CLOCK SINKS
# Late and early arrival of the rising edge at each register and SRAM clock pin.
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $name -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master]} {
      set kind SRAM
    } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
      set kind REG
    } else {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts $out "SINK $name $kind [get_full_name $pin] $early $late"
  }
}

# REGISTERS NEAR A NET
# Flops reached from the given nets through buffers, inverters and any other
# logic within eight cells, forward to their inputs or back to their outputs.
# SRAMs end the search.
proc is_flop {master} {
  return [regexp {^(SDFH|DFF)} $master]
}

proc registers_near {nets forward} {
  set pending [lmap net $nets {list $net 0}]
  set seen {}
  set found {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_flop $master]} {
        dict set found [$inst getName] 1
        continue
      }
      if {[string match fakeram* $master] || $depth >= 8} {
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next ne "NULL" && [$other getSigType] ni {POWER GROUND}
            && ($forward ? [$other isOutputSignal] : [$other isInputSignal])} {
          lappend pending [list $next [expr {$depth + 1}]]
        }
      }
    }
  }
  return [dict keys $found]
}

# PORT REGISTERS
# The first flops behind every input and the last flops ahead of every output. The clocks,
# scan_en (which reaches every flop) and rst_n (timed without clock latency) are left out.
set skipped {clk ring_clk scan_en rst_n}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set start [$bterm getNet]
  if {$port in $skipped || $start eq "NULL"} {
    continue
  }
  foreach name [registers_near [list $start] [expr {[$bterm getIoType] eq "INPUT"}]] {
    puts $out "PORT $port $name"
  }
}

# HOLD AT THE SRAM INPUTS
# Slack of the early path into each SRAM input.
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    puts $out "HOLD $pin_name [get_property [get_pins $pin_name] slack_min]"
  }
}

# OWN REGISTERS OF EACH SRAM
# Those whose outputs reach its inputs, and those that its read data reaches.
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  foreach {side forward} {launch 0 capture 1} {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"
          && [$iterm getSigType] ni {POWER GROUND} && [$iterm isOutputSignal] == $forward} {
        lappend nets [$iterm getNet]
      }
    }
    foreach name [registers_near $nets $forward] {
      puts $out "OWN [$inst getName] $side $name/CLK"
    }
  }
}

# HOLD CELLS
# Every hold cell of the layout with its class, as the flow counts them.
source [file join [file dirname [info script]] .. flow hold_cells.tcl]
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    puts $out "HOLDCELL [$inst getName] [hold_cell_class $inst]"
  }
}
puts $out "END"
close $out
file rename -force $::env(CHECK_OUT).new $::env(CHECK_OUT)
