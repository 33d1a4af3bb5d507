# Clock trunk repair

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/trunks.tcl
load_stage 6_eco.odb 0
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_trunk_min_layer-$clock_trunk_max_layer

# Find the trunk wires below M6
# The detailed router treats guides as soft and left parts of about 150
# trunk nets on M5 and below in every full route (876.9 um in run
# full-9-eco), and an ECO's route cannot hold them, so they are mended here,
# after the last ECO round, where no other net is routed again.
set trunks [clock_trunk_nets]
set low [trunk_low_nets $trunks]
log_step "[llength $low] of [llength $trunks] trunk nets below $clock_trunk_min_layer away from their pins"

# Route them again on M6 and M7
# Every other net is held as fixed shapes while the trunks are routed with
# M2 to M5 open only around their pins.
if {[llength $low] > 0} {
    foreach net $low {
        odb::dbWire_destroy [$net getWire]
    }
    set start [clock seconds]
    route_clock_trunks $trunks $pnr_dir/6_trunk_drc.rpt
    log_step "trunk route took [expr {[clock seconds] - $start}] s"
    if {![design_is_routed]} {
        error "nets are left unrouted after the trunk route"
    }
    set low [trunk_low_nets $trunks]
}
log_step "[llength $low] trunk nets left below $clock_trunk_min_layer away from their pins"
save_stage 6_trunk
