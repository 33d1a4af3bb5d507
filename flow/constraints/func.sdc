# SCONE-SDM functional mode

set core_period 1000.0
set buf_period 1666.7
source [file join [file dirname [info script]] common.sdc]

# Scan is idle in functional mode, and the test ports are tied off at the block's boundary.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use and the scan ports are gated off while test_mode is 0.
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set buf_arrival [at_mean_arrival buf_clk]
set core_arrival [at_mean_arrival core_clk]

# Read-buffer stream
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$buf_arrival -max 667 $stream_inputs
set_input_delay {*}$buf_arrival -min 0 $stream_inputs
set_output_delay {*}$buf_arrival -max 667 [get_ports s_axis_tready]
set_output_delay {*}$buf_arrival -min 0 [get_ports s_axis_tready]

# LLR stream
set llr_outputs [get_ports {llr_data[*] llr_valid llr_last}]
set_input_delay {*}$core_arrival -max 350 [get_ports llr_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports llr_ready]
set_output_delay {*}$core_arrival -max 300 $llr_outputs
set_output_delay {*}$core_arrival -min 0 $llr_outputs

# Status
set_output_delay {*}$core_arrival -max [expr {0.5 * $core_period}] [get_ports err_packet]
set_output_delay {*}$core_arrival -min 0 [get_ports err_packet]

# Scan ports
set buf_scan_in [get_ports {scan_in[0]}]
set buf_scan_out [get_ports {scan_out[0]}]
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$buf_arrival -max [expr {0.5 * $buf_period}] $buf_scan_in
set_input_delay {*}$buf_arrival -min 0 $buf_scan_in
set_output_delay {*}$buf_arrival -max [expr {0.5 * $buf_period}] $buf_scan_out
set_output_delay {*}$buf_arrival -min 0 $buf_scan_out
set_input_delay {*}$core_arrival -max [expr {0.5 * $core_period}] $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max [expr {0.5 * $core_period}] $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
