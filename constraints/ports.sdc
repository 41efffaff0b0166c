# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {ring_* scan_*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# EVENT PORT
set_input_delay {*}$core -max 400 [get_ports {ev_valid ev_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ev_valid ev_data[*]}]
set_output_delay {*}$core -max 400 [get_ports ev_ready]
set_output_delay {*}$core -min 0 [get_ports ev_ready]

# WARP PORT
set_input_delay {*}$core -max 500 [get_ports {warp_valid warp_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {warp_valid warp_data[*]}]
set_output_delay {*}$core -max 500 [get_ports warp_ready]
set_output_delay {*}$core -min 0 [get_ports warp_ready]

# REPORT PORT
set_input_delay {*}$core -max 450 [get_ports trk_ready]
set_input_delay {*}$core -min 0 [get_ports trk_ready]
set_output_delay {*}$core -max 450 [get_ports {trk_valid trk_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {trk_valid trk_data[*]}]

# RING PORTS
set_input_delay {*}$ring -max 5000 [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# CORE RESET
# rst_n has no clock of its own and goes only to the first stage of lupus_reset_sync, which
# samples it on clk. Bound the wire to one core period without a clock reference.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# The input has no hold relation to any clock edge, and the synchronizer absorbs a late change.
set_false_path -hold -from [get_ports rst_n]
