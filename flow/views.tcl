source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

# One corner a session: with several loaded, the fast view would take the
# slow corner's clock-to-output and hide hold misses at the top.
set corner [env_or VIEW_CORNER SS]
set mode [env_or VIEW_MODE func]
set view_dir [env_or VIEW_DIR build/views]
set view_sdc $view_dir/sdc/$mode.sdc

foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $pnr_dir/final.odb

# The view's SDC has no set_driving_cell, which would count the port
# driver into every arc of the model.
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# The shift mode's session writes its constraints alone.
if {$mode ne "func"} {
  write_sdc $view_dir/lupus_eft_$mode.sdc
  exit
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/lupus_eft_$corner.spef
read_spef $view_dir/lupus_eft_$corner.spef

write_timing_model -library_name lupus_eft_$corner $view_dir/lupus_eft_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef $view_dir/lupus_eft.lef
  write_sdc $view_dir/lupus_eft_func.sdc
}
