# Detailed routing

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
load_corner_stage 5_grt.odb 1
# The detailed router takes one layer range for every net, so it gets the
# full signal range and follows the guides, which keep signals on M2 to M5.
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_trunk_min_layer-$clock_trunk_max_layer
if {![grt::have_routes]} {
    error "5_grt.odb holds no global routes"
}

set drc_report $pnr_dir/6_route_drc.rpt
log_step "detailed route"
# The router stops after 32 iterations. In run full-4 the markers fell to
# 1,268 by the tenth iteration and then stayed, at about 8 minutes each; the
# markers that remain go to the ECO stage and the sign-off checks.
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -save_guide_updates -verbose 1 \
    -droute_end_iter 32
if {![design_is_routed]} {
    error "nets are left unrouted"
}
save_stage 6_route

# Count the markers that the router left
set violations 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    foreach line [split [read $stream] \n] {
        if {[string match violation* [string trim $line]]} {
            incr violations
        }
    }
    close $stream
}

# Extract after saving, because extraction drops the router's patches
extract_routed_parasitics $pnr_dir/6_route.spef
set report $pnr_dir/6_route.rpt
log_step "writing $report"
utl::teeFileBegin $report
puts "router violations $violations"
report_corners
utl::teeFileEnd
