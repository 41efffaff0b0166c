lassign $argv out_dir vt_list sdc_file
set rtl_files [lrange $argv 3 end]
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set platform_dir $::env(PLATFORM_DIR)
}
set lib_dir $platform_dir/lib/NLDM
set_thread_count 4

# LIBRARIES
# Sequential first, so the units are ps and fF. The first flavour named gives the flops.
foreach vt $vt_list {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# RVT stays out of the logic. Its buffer is the port driver of the constraints, and the
# clock gate wrapper may instantiate its ICG.
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# LEF
# The layout estimate takes wire loads and pin density from the real cells and tracks.
read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  set lef_tag [dict get {LVT L SLVT SL} $vt]
  read_lef -library $platform_dir/lef/asap7sc7p5t_28_${lef_tag}_1x_220121a.lef
}
read_lef -library $platform_dir/lef/fakeram7_256x256.lef
read_lef -library $platform_dir/lef/fakeram7_64x256.lef

# CELLS
# Only DFFHQN has a scan twin (SDFH), so every other flop is barred. Scan flops and clock
# gates come from the layout and the RTL, and the small cells are barred as in the platform.
set_dont_use {*_ASAP7_75t_R}
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# SLVT only where LVT misses: a leaky twin counts as twice its area, not 4% more.
set_layout_estimate -figures {leak_price 1.0}

# RULES
# Registers keep their names and polarity for the equivalence check and the sign-off RTL check.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top lupus_eft {*}$rtl_files
link_design lupus_eft
read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc_file] $sdc_file

# SYNTHESIS
synthesize -stages $out_dir/stages

write_netlist $out_dir/lupus_eft.v
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
