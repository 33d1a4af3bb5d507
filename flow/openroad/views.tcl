# Hand-off views

source [file join [file dirname [info script]] common.tcl]
set views_dir [env_or VIEWS_DIR $repo_dir/build/views]
set corner [env_or VIEW_CORNER ""]
file mkdir $views_dir
source $tech_dir/libs.tcl

# Write the abstract when no corner is named
read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
    read_lef $lef
}
if {$corner eq ""} {
    read_db $pnr_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    log_step "wrote $views_dir/$design.lef"
    exit
}

# Write one corner's timing model
# Each corner has a session of its own, because with several corners loaded
# the fast model takes the slow clock-to-output delays.
if {![info exists tech_libs($corner)]} {
    error "no Liberty set for corner $corner"
}
suppress_message STA 1212
foreach lib [concat $tech_libs($corner) $tech_macro_libs] {
    read_liberty $lib
}
read_db $pnr_dir/final.odb
read_spef $pnr_dir/final.spef
set ::clock_tree_built 1

# Read the SDC without its port driver
# write_timing_model counts a driving cell into every arc, and the
# integration adds its own, so set_driving_cell is skipped while it is read.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $repo_dir/flow/constraints/func.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
log_step "wrote $views_dir/${design}_$corner.lib"
