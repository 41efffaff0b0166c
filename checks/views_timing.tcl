# Worst setup and hold path of every port at one corner, for the routed block or for its model in a wrapper.
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set run $::env(VIEWS_RUN)

# LIBRARIES AND NETLIST
foreach vt {LVT SLVT RVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
if {$run eq "flat"} {
  read_liberty $platform_dir/lib/NLDM/fakeram7_256x256.lib
  read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
  read_verilog $::env(VIEWS_NETLIST)
  link_design lupus_eft
  read_spef $::env(VIEWS_SPEF)
} else {
  read_liberty $::env(VIEWS_LIBERTY)
  read_verilog $::env(VIEWS_NETLIST)
  link_design lupus_eft_wrapper
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# PORTS
# One line a port and side: the worst slack through it and its latest or earliest arrival.
set out [open $::env(CHECK_OUT).new w]
puts $out "CORNER $corner $run"
foreach clock [all_clocks] {
  puts $out "CLOCK [get_name $clock] [get_property $clock period]"
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk ring_clk}} {
    continue
  }
  set direction [get_property $port direction]
  # An input without a load has no figure, though the timer gives it a slack.
  set net [get_nets -quiet $name]
  if {$direction eq "input" && ([llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] == 0)} {
    continue
  }
  set pin [sta::get_port_pin $port]
  foreach {side pick} {max max min min} {
    set slack [get_property $pin slack_$side]
    set arrivals {}
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_${side}_$edge]
      if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
        lappend arrivals $arrival
      }
    }
    if {[string is double -strict $slack] && abs($slack) < 1e20 && [llength $arrivals] > 0} {
      puts $out [format "PORT %s %s %s %.3f %.3f" $name $direction $side $slack \
        [tcl::mathfunc::$pick {*}$arrivals]]
    }
  }
}
puts $out "END"
close $out
file rename -force $::env(CHECK_OUT).new $::env(CHECK_OUT)
