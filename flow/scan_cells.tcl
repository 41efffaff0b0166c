# SCAN TWINS
# Synchronizer stages stay off the chains. Every instance of lupus_sync and
# lupus_reset_sync has a name ending in "sync", which the flattened register
# names keep (u_config_ring.u_write_flag_sync.stage1).
set sync_pattern {(^|[./])\w*sync[./]}

proc is_synchronizer {inst} {
  return [regexp $::sync_pattern [$inst getName]]
}

# SDFH has QN only, so only the QN flops have a twin.
proc scan_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $name -> drive vt]} {
    return ""
  }
  if {[is_synchronizer $inst]} {
    return ""
  }
  return SDFHx${drive}_ASAP7_75t_$vt
}
