--- a/constraints/crossings.sdc
+++ b/constraints/crossings.sdc
@@ -13,6 +13,7 @@
   u_config_ring.cfg_age1*
   u_config_ring.cfg_inactive*
   u_config_ring.cfg_enable*
+  spare_hub_07_sdfh_0
 }]
 
 # The write flag, the ring reset and both acknowledges enter the core through lupus_sync. Bound the
@@ -21,6 +22,8 @@
 # A hold check between unrelated clocks has no meaning, and the first stage may go metastable anyway.
 set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core_sync
 
+# From release 1.4 the spare flop spare_hub_07_sdfh_0 holds the core's copy of CONTROL.SPAWN_OFF,
+# loaded with the other words.
 # The core loads its copy only after the synchronized acknowledge, and the ring holds the words
 # until the request falls. Bound the words like the synchronized bits so they settle in time.
 set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core_held
