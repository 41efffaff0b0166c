# Arrival, slew, setup and hold of scan_en at every load of its tree, at one corner.
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

# LIBRARIES AND LAYOUT
foreach name {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
              asap7sc7p5t_28_R_1x_220121a fakeram7_256x256 fakeram7_64x256} {
  read_lef [file join $platform_dir lef $name.lef]
}
set liberty_dir [file join $platform_dir lib NLDM]
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {LVT SLVT RVT} {
  dict for {group date} $library_dates {
    set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
    read_liberty $liberty_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.$suffix
  }
}
foreach macro {fakeram7_256x256 fakeram7_64x256} {
  read_liberty $liberty_dir/$macro.lib
}
read_def $::env(CHECK_DEF)

# CONSTRAINTS
# The functional constraints hold scan_en at 0. The case analysis comes off, so that the
# tree is timed as it is while the pin changes between shift and capture.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# PARASITICS
# Without a SPEF the wires are placement estimates, with clock wires priced on M5.
set parasitics placement
if {$spef eq ""} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $spef
  set parasitics spef
}
set out [open $::env(CHECK_OUT).new w]
puts $out "CORNER $corner $parasitics"

# TREE
# Walk from the port through buffers and inverters. Every other input pin on the way is a load.
set block [ord::get_db_block]
set nets [list [list [$block findNet scan_en] 0 0]]
set loads {}
set tree_pins {}
for {set index 0} {$index < [llength $nets]} {incr index} {
  lassign [lindex $nets $index] net level inverted
  puts $out "NET [$net getName] $level [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin_name [$iterm getName]
    if {[$iterm isOutputSignal]} {
      lappend tree_pins [list DRIVER $pin_name $master $level]
      continue
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^(BUF|INV)} $master]} {
      lappend tree_pins [list BUFFER $pin_name $master $level]
      set next [[$inst findITerm Y] getNet]
      if {$next eq "NULL"} {
        puts $out "OPEN $pin_name"
        continue
      }
      lappend nets [list $next [expr {$level + 1}] [expr {[string match INV* $master] ? !$inverted : $inverted}]]
    } elseif {[regexp {^(SDFH|ICG)} $master] && [[$iterm getMTerm] getName] eq "SE"} {
      lappend loads [list $iterm $level $inverted]
    } else {
      puts $out "OTHER $pin_name $master"
    }
  }
}

# SCAN ENABLE PINS OFF THE TREE
# Every scan flop and clock gate must hang on the tree.
set on_tree {}
foreach item $loads {
  dict set on_tree [[lindex $item 0] getName] 1
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFH|ICG)} $master]} {
    continue
  }
  set iterm [$inst findITerm SE]
  if {![dict exists $on_tree [$iterm getName]]} {
    set net [$iterm getNet]
    puts $out "OFF [$iterm getName] [expr {$net eq "NULL" ? "unconnected" : [$net getName]}]"
  }
}

# CLOCK OF EACH LOAD
# Clock gates are not registers to the timer, so each load takes the clock at its own CLK pin.
set clock_of {}
foreach item $loads {
  set inst [[lindex $item 0] getInst]
  set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
  if {[llength $clocks] == 1} {
    dict set clock_of [$inst getName] [get_name [lindex $clocks 0]]
  }
}

# LOADS
# scan_en is timed against each clock in turn, from its ideal edge at the pin through the
# driver of the constraints. A load is reported against the clock of its own cell only, so
# the crossing constraints between the two clocks never bound it.
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $out "CLOCK $name [get_property $clock period]"
  set_input_delay 0 -clock $name [get_ports scan_en]
  foreach item $tree_pins {
    lassign $item kind pin_name master level
    set pin [get_pins $pin_name]
    puts $out "$kind $name $pin_name $master $level [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] [get_property $pin slew_max]"
  }
  set count 0
  foreach item $loads {
    lassign $item iterm level inverted
    set inst [$iterm getInst]
    if {![dict exists $clock_of [$inst getName]] || [dict get $clock_of [$inst getName]] ne $name} {
      continue
    }
    set pin [get_pins [$iterm getName]]
    set clock_pin [get_pins "[$inst getName]/CLK"]
    puts $out [format "LOAD %s %s %s %s %d %d %s %s %s %s %s %s %s" $name [[$inst getMaster] getName] \
      [$iterm getName] [[$iterm getMTerm] getName] $level $inverted \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] \
      [get_property $pin slew_max] [get_property $pin slack_max] [get_property $pin slack_min]]
    puts $out "CLOCKPIN [$iterm getName] [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise]"
    incr count
  }
  unset_input_delay -clock $name [get_ports scan_en]
  puts $out "TIMED $name $count"
}

# LOADS WITHOUT ONE CLOCK
foreach item $loads {
  set inst [[lindex $item 0] getInst]
  if {![dict exists $clock_of [$inst getName]]} {
    puts $out "UNCLOCKED [[lindex $item 0] getName] [[$inst getMaster] getName]"
  }
}

# REGISTER CLOCK ARRIVALS
# The port budgets count from the mean arrival at the registers, midway between early and late.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $name -clock_pins] {
    if {![regexp {^(SDFH|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    incr count
  }
  puts $out "MEAN $name $count [expr {$count > 0 ? $sum / $count : "nan"}]"
}
puts $out "END"
close $out
file rename -force $::env(CHECK_OUT).new $::env(CHECK_OUT)
