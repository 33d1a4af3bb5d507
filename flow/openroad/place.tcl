# Global and detailed placement

source [file join [file dirname [info script]] common.tcl]
load_stage 2_scan.odb
check_macros
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $signal_min_layer-$signal_max_layer

# Place globally with timing and congestion feedback
log_step "global placement"
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Stitch the chains on the placed flops
set scan_step stitch
source $flow_dir/scan.tcl
stitch_scan_chains
connect_supplies
check_constrained

log_step "detailed placement"
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
write_def $pnr_dir/3_place.def
