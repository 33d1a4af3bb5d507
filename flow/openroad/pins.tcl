# Pin placement

source [file join [file dirname [info script]] common.tcl]
load_stage 2_macros.odb 0

set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / 1000.0}]
set die_height [expr {[$die dy] / 1000.0}]

# Read-buffer stream and its clock on the west edge
set_io_pin_constraint -region left:* -pin_names {
    s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tready buf_clk buf_rst_n
}

# Core clock, reset and status at the middle of the north edge
set north_from [expr {0.45 * $die_width}]
set north_to [expr {0.55 * $die_width}]
set_io_pin_constraint -region top:$north_from-$north_to -pin_names {core_clk core_rst_n err_packet}

# LLR stream at the middle of the east edge
set east_from [expr {0.30 * $die_height}]
set east_to [expr {0.70 * $die_height}]
set_io_pin_constraint -region right:$east_from-$east_to -pin_names {llr_data[*] llr_valid llr_last llr_ready}

# Test ports on the south edge
set_io_pin_constraint -region bottom:* -pin_names {scan_en test_mode scan_in[*] scan_out[*]}

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks

save_stage 2_pins
