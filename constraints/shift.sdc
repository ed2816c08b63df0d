set core_period 40.0
set register_period 40.0
source constraints/clocks.sdc

# scan shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# scan shift: reset synchronizers pass the reset ports straight through
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc

# scan chains 0 to 6 shift on clk, chain 7 on reg_clk
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -max 18.0 $core_chains
set_input_delay {*}$core_edge -min 0.0 $core_chains
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -max 18.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs
set_input_delay {*}$register_edge -max 18.0 [get_ports {scan_in[7]}]
set_input_delay {*}$register_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_edge -max 18.0 [get_ports {scan_out[7]}]
set_output_delay {*}$register_edge -min 0.0 [get_ports {scan_out[7]}]

source constraints/crossings.sdc
