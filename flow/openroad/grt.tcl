# Global routing

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
load_corner_stage 4_cts.odb 1
set_dont_use $dont_use_cells
set_clock_layers

# Route with the congestion report kept
set congestion_report $pnr_dir/5_grt_congestion.rpt
log_step "global route, signals on $signal_min_layer to $signal_max_layer"
utl::teeStringBegin
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
set route_log [utl::teeStringEnd]

# Take the overflow from the last usage table
set overflow ""
foreach line [split $route_log \n] {
    if {[regexp {^\s*Total\s+.*\s(\d+)\s*$} $line -> count]} {
        set overflow $count
    }
}
if {$overflow eq ""} {
    error "no usage table in the global route log"
}

estimate_parasitics -global_routing

set report $pnr_dir/5_grt.rpt
log_step "writing $report"
set clock_slew [clock_slew_summary]
utl::teeFileBegin $report
puts "overflow         $overflow"
report_slvt_share
report_corners
puts $clock_slew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
utl::teeFileEnd

# Keep a congested result for diagnosis only
if {$overflow > 0} {
    write_db $pnr_dir/5_grt_congested.odb
    error "global route left $overflow overflow, see $congestion_report"
}
save_stage 5_grt
