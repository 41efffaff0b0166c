source [file join [file dirname [info script]] setup.tcl]

# Parasitics of a routed stage for the repair and the checks that follow it.
# The router's own extraction read clock nets up to 10% off the sign-off
# extraction and left hold at the SRAM inputs 14 ps better than sign-off
# saw, so this one runs in OpenROAD with the same rules and cut resistance.
set stage [env_or EXTRACT_STAGE final]
read_physical_libraries
read_def $pnr_dir/$stage.def
set_cut_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/${stage}_extracted.spef
