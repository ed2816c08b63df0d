set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [get_ports {res_valid res_data*}]
set_load 0.010 [get_ports {reg_ack reg_rdata* scan_out*}]

source /opt/signoff/sdc.tcl

# events from the time-to-digital converters
set core_edge [at_mean_arrival clk]
set events [get_ports {ev_valid* ev_therm* ev_coarse* ev_shot}]
set_input_delay {*}$core_edge -max 3.5 $events
set_input_delay {*}$core_edge -min 0.0 $events

# result stream
set_output_delay {*}$core_edge -max 4.3 [get_ports {res_valid res_data*}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {res_valid res_data*}]
set_input_delay {*}$core_edge -max 4.3 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports res_ready]

# register port
set register_edge [at_mean_arrival reg_clk]
set requests [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set replies [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_edge -max 18.0 $requests
set_input_delay {*}$register_edge -min 0.0 $requests
set_output_delay {*}$register_edge -max 18.0 $replies
set_output_delay {*}$register_edge -min 0.0 $replies

# rst_n is asserted asynchronously and released through synchronizers in both domains, so
# it is bounded by the core period instead of a budget, and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n is asserted asynchronously and released through the register-port synchronizer,
# so it is bounded by the register-port period instead of a budget, and has no hold check.
set_max_delay -ignore_clock_latency $register_period -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
