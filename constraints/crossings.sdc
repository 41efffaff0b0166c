# RING TO CORE
set ring_to_core_sync [get_cells {
  u_config_ring.u_write_flag_sync.stage1*
  u_config_ring.u_ring_reset_sync.stage1*
  u_config_ring.u_load_ack_sync.stage1*
  u_config_ring.u_status_ack_sync.stage1*
}]
set ring_to_core_held [get_cells {
  u_config_ring.cfg_origin_x*
  u_config_ring.cfg_origin_y*
  u_config_ring.cfg_age3*
  u_config_ring.cfg_age2*
  u_config_ring.cfg_age1*
  u_config_ring.cfg_inactive*
  u_config_ring.cfg_enable*
  u_config_ring.cfg_spawn_off*
  u_config_ring.flag_seen*
}]

# The write flag, the ring reset and both acknowledges enter the core through lupus_sync. Bound the
# wire into the first stage to one core period, since the two clocks have no phase relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core_sync
# A hold check between unrelated clocks has no meaning, and the first stage may go metastable anyway.
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core_sync

# The core loads its copy, and the write flag of the same snapshot into flag_seen, only after the
# synchronized acknowledge, and the ring holds the snapshot until the request falls. Bound the
# words like the synchronized bits so they settle in time.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core_held
# The words are stable while the core samples them, so no hold check applies across the clocks.
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core_held

# CORE TO RING
set core_to_ring_sync [get_cells {
  u_config_ring.u_node.u_load_request_sync.stage1*
  u_config_ring.u_node.u_status_request_sync.stage1*
}]
set core_to_ring_held [get_cells {
  u_config_ring.u_node.stat_loaded*
  u_config_ring.u_node.stat_outside*
  u_config_ring.u_node.stat_refused*
  u_config_ring.u_node.stat_held*
}]

# Both requests enter the ring domain through lupus_sync. Bound the wire into the first stage.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring_sync
# A hold check between unrelated clocks has no meaning, and the first stage may go metastable anyway.
set_false_path -hold -from [get_clocks clk] -to $core_to_ring_sync

# The ring copies the status words only after the synchronized request, and the core holds them
# until the acknowledge returns. Bound them like the synchronized bits.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring_held
# The words are stable while the ring samples them, so no hold check applies across the clocks.
set_false_path -hold -from [get_clocks clk] -to $core_to_ring_held
