# Lone max* trial placement

source [file join [file dirname [info script]] .. openroad common.tcl]
set trial_dir [env_or TRIAL_DIR $repo_dir/build/lane/trial]
set_thread_count [env_or THREADS 4]

# Read the views and the netlist
read_views
log_step "reading $trial_dir/scone_sdm.v"
read_verilog $trial_dir/scone_sdm.v
link_design scone_class_lse
set trial_sdc [env_or TRIAL_SDC $flow_dir/../trial/class_lse.sdc]
read_sdc $trial_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Floorplan at the block utilization
initialize_floorplan -utilization [expr {$target_utilization * 100}] \
    -aspect_ratio [expr {1.0 / $aspect_ratio}] -core_space $core_margin -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $signal_min_layer-$signal_max_layer
tapcell -distance $tap_distance -tapcell_master $tap_master
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

# Place and repair
log_step "global placement"
global_placement -density $place_density -timing_driven
estimate_parasitics -placement
log_step "repair"
repair_design -slew_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the worst setup slack
set report $trial_dir/place_trial.rpt
file delete -force $report
report_checks -path_delay max -from [all_registers] -to [all_registers] -format full_clock_expanded >> $report
report_checks -path_delay max -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
write_db $trial_dir/place_trial.odb

utl::teeStringBegin
report_checks -path_delay max -from [all_registers] -to [all_registers] -format end
set register_lines [utl::teeStringEnd]
utl::teeStringBegin
report_worst_slack -max -digits 1
set worst_lines [utl::teeStringEnd]
if {![regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $register_lines -> register_slack]} {
    error "no register-to-register path found"
}
if {![regexp {worst slack (max )?(-?[0-9.]+)} $worst_lines -> - worst_slack]} {
    error "no worst slack reported"
}
log_step "worst setup slack $worst_slack ps, register to register $register_slack ps"
if {$worst_slack < 0} {
    error "setup slack is negative"
}
