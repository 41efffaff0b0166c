# Netlist of a layout database, without the cells that have no function.
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a
             fakeram7_256x256 fakeram7_64x256} {
  read_lef $platform_dir/lef/$lef.lef
}
read_def $::env(CHECK_DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
