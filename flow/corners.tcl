# TIMING LIBRARIES BY CORNER
# Each corner has the LVT and SLVT cells, the RVT port driver and clock gate,
# and the SRAMs' only (typical) views.
proc corner_libraries {corner} {
  set lib_dir $::platform_dir/lib/NLDM
  set files {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend files \
    $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib \
    $lib_dir/fakeram7_256x256.lib \
    $lib_dir/fakeram7_64x256.lib
  return $files
}

# Setup is repaired at SS and hold at both SS and FF, so stages from the
# clock tree on time both corners in one session.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib [corner_libraries SS] {
    read_liberty -corner slow $lib
  }
  foreach lib [corner_libraries FF] {
    read_liberty -corner fast $lib
  }
}

proc open_stage_corners {name} {
  read_corner_libraries
  read_db $::pnr_dir/$name.odb
}

# Func constraints after the tree, with wire values set by layer.
proc read_timing_setup {} {
  set ::clock_tree_built 1
  read_sdc $::func_sdc
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# HOOKS
# A file of the same name in PNR_HOOK_DIR, if there is one, is sourced at
# global level at this point of the stage.
proc stage_hook {name} {
  if {![info exists ::env(PNR_HOOK_DIR)] || $::env(PNR_HOOK_DIR) eq ""} {
    return
  }
  set file [file join $::env(PNR_HOOK_DIR) $name.tcl]
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

# CLOCK ARRIVALS
# Rise arrival of a clock at a pin, early and late averaged, at one corner;
# empty if the clock does not reach the pin.
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Mean rise arrival at the clock pins of a clock's registers, macros and
# clock gates left out.
proc register_latency {clock corner} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[string match fakeram* $ref] || [string match ICG* $ref]} {
      continue
    }
    set arrival [clock_arrival $pin $clock $corner]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}
