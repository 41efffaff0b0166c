source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

# One corner a session: with several loaded, the fast view would take the
# slow corner's clock-to-output and hide hold misses at the top.
set corner [env_or VIEW_CORNER SS]
set view_dir [env_or VIEW_DIR build/views]
set raw_dir $view_dir/raw
file mkdir $raw_dir

foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $pnr_dir/final.odb

# The model's SDC has no set_driving_cell, which would count the port
# driver into every arc of the model.
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# PARASITICS
# The corner's SPEF is a copy of the final layout's OpenROAD extraction, the one that the
# ECO, the own checks and sign-off read. The router's own extraction reads long clock nets
# up to 10% lighter, so it is not used here.
read_spef $view_dir/lupus_eft_$corner.spef

# Drivers without a load have no wire and no SPEF entry (unused event bits, tie cells and a
# few buffers that the repair left without a load). Any other unannotated driver stops the run.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
  error "partly annotated drivers: $annotation"
}
set unloaded 0
foreach line [lrange [split $annotation \n] 1 end] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  set own 1
  if {[llength $driver] == 0} {
    set driver [get_ports [string map {[ \\[ ] \\]} $name]]
    set own 0
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net]] > $own} {
    error "the SPEF has no parasitics for $name, which drives a load"
  }
  incr unloaded
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated != $unloaded} {
  error "unannotated drivers not all read from the report: $annotation"
}
puts "views: SPEF annotates every loaded net, $unloaded drivers without a load"

# Early and late rise arrival of a clock at a pin, empty where it has none.
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock $early $late]
  }
  return ""
}

# TIMING MODEL
# Without arrivals of both clocks in place, the model can leave out the
# clock tree path of ring_clk, so both are timed first.
with_output_to_variable latency {report_clock_latency -clock [all_clocks]}
write_timing_model -library_name lupus_eft_$corner $raw_dir/lupus_eft_$corner.lib

# CLOCK ARRIVALS
# Every register, SRAM and clock gate clock pin with its early and late
# rise arrival, for the latency table of the integration notes.
set file [open $view_dir/clock_arrival_$corner.csv w]
puts $file "pin,kind,clock,early_ps,late_ps"
foreach pin [all_registers -edge_triggered -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  set kind register
  if {[string match fakeram* $ref]} {
    set kind sram
  } elseif {[string match ICG* $ref]} {
    set kind gate
  }
  set arrival [rise_arrival $pin]
  if {$arrival ne ""} {
    puts $file [join [concat [list [get_full_name $pin] $kind] $arrival] ,]
  }
}
close $file

# RESET BOUND
# The model states rst_n's max delay as a setup arc at clk, less the tree latency that the
# bound ignores. Measure the bound's own figure, the path from the pin to the first
# synchronizer stage with its setup, over the input slews of the model's tables, so the
# post-processing can put it into the arc.
set file [open $raw_dir/reset_$corner.csv w]
puts $file "slew_ps,edge,path_ps"
foreach slew {0 5 10 20 40 80 160 320} {
  set_input_transition $slew [get_ports rst_n]
  foreach edge {rise fall} {
    with_output_to_variable text {report_checks -${edge}_from [get_ports rst_n] -path_delay max -digits 3}
    if {![regexp {\n\s*([-0-9.]+)\s+[-0-9.]+\s+max_delay} $text -> bound]
        || ![regexp {\n\s*([-0-9.]+)\s+slack} $text -> slack]} {
      error "no max delay path from rst_n ($edge) in the report"
    }
    puts $file [format "%s,%s,%.3f" $slew $edge [expr {$bound - $slack}]]
  }
}
set_input_transition 0 [get_ports rst_n]
close $file

# RING CLOCK TREE
# The model gets the clock tree path of clk but none of ring_clk. Measure
# both without derates, the way the model states clk's, over the input
# slews of its table, so the post-processing can add ring_clk's and
# compare its clk figures with the model's own.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set file [open $raw_dir/tree_$corner.csv w]
puts $file "clock,slew_ps,edge,min_ps,max_ps"
foreach clock {clk ring_clk} {
  foreach slew {0 5 10 20 40 80 160 320} {
    set_input_transition $slew [get_ports $clock]
    with_output_to_variable text {report_clock_latency -clock $clock -digits 3}
    foreach {edge pattern} {rise {rise -> rise} fall {fall -> fall}} {
      set start [string first $pattern $text]
      if {$start < 0 || ![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency} [string range $text $start end] -> low high]} {
        error "no $edge latency of $clock in the report"
      }
      puts $file "$clock,$slew,$edge,$low,$high"
    }
  }
  set_input_transition 0 [get_ports $clock]
}
close $file

if {$corner eq "SS"} {
  write_abstract_lef $raw_dir/lupus_eft.lef
}
