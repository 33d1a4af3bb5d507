# SCONE-SDM scan shift mode

set core_period 10000.0
set buf_period 10000.0
source [file join [file dirname [info script]] common.sdc]

# Every scan flop takes its scan input, and every clock gate is open, while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# The reset ports bypass the synchronizers and the scan ports are enabled while test_mode is 1.
set_case_analysis 1 [get_ports test_mode]
# Both resets are held released while the chains shift, so the bypassed resets stay quiet.
set_case_analysis 1 [get_ports core_rst_n]
# The stream-side reset is held released like the core reset.
set_case_analysis 1 [get_ports buf_rst_n]

source /opt/signoff/sdc.tcl
set buf_arrival [at_mean_arrival buf_clk]
set core_arrival [at_mean_arrival core_clk]
set port_budget [expr {0.4 * $core_period}]

# Stream-side ports and chain 0
set buf_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast scan_in[0]}]
set buf_outputs [get_ports {s_axis_tready scan_out[0]}]
set_input_delay {*}$buf_arrival -max $port_budget $buf_inputs
set_input_delay {*}$buf_arrival -min 0 $buf_inputs
set_output_delay {*}$buf_arrival -max $port_budget $buf_outputs
set_output_delay {*}$buf_arrival -min 0 $buf_outputs

# Core ports and chains 1 to 7
set core_inputs [get_ports {llr_ready scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {llr_data[*] llr_valid llr_last err_packet
    scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_arrival -max $port_budget $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max $port_budget $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs
