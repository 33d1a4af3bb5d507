# Timing repair after placement

source [file join [file dirname [info script]] common.tcl]
load_stage 3_place.odb
check_macros
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $signal_min_layer-$signal_max_layer
estimate_parasitics -placement

# Buffer every switching port
# Sign-off wants a buffer at each port, and the port nets then stay short.
log_step "buffering ports"
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Repair with a 20% margin, which leaves room for the longer routed wires
log_step "repairing slew, capacitance and fanout"
repair_design -slew_margin 20 -cap_margin 20

log_step "repairing setup on SS_aged"
repair_timing -setup -setup_margin 0 -repair_tns 100

log_step "legalizing"
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
check_constrained

estimate_parasitics -placement
report_stage 3_repair
save_stage 3_repair
write_def $pnr_dir/3_repair.def
