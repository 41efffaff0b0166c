source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

# The standalone SDC of one mode at one corner. This session runs in the
# sign-off timer, whose choice of the register nearest a clock's mean
# arrival sets the port budgets that sign-off checks.
set corner [env_or VIEW_CORNER SS]
set mode [env_or VIEW_MODE func]
set view_dir [env_or VIEW_DIR build/views]
set raw_dir $view_dir/raw
file mkdir $raw_dir

foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_verilog $pnr_dir/final.v
link_design lupus_eft
read_spef $view_dir/lupus_eft_$corner.spef

set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# REFERENCE PINS
# Their early and late arrivals turn the written budgets into numbers.
write_sdc -digits 4 $raw_dir/${mode}_$corner.sdc
set file [open $raw_dir/${mode}_$corner.sdc]
set text [read $file]
close $file

set references {}
foreach {line clock pin} [regexp -all -inline -line -- \
    {-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
  dict set references $pin $clock
}

set file [open $raw_dir/reference_${mode}_$corner.csv w]
puts $file "pin,clock,early_ps,late_ps"
dict for {name clock} $references {
  # Bus brackets in a flattened register name would read as a pattern.
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    close $file
    error "no clock arrival at the reference pin $name"
  }
  puts $file [format "%s,%s,%.3f,%.3f" $name $clock $early $late]
}
close $file
