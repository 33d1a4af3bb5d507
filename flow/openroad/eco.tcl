# Timing ECO on the routed database

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
load_corner_stage 6_route.odb 1
set_dont_use $dont_use_cells
set_clock_layers

# Time the routed layout with extracted parasitics
log_step "extracting parasitics"
extract_routed_parasitics $pnr_dir/6_route.spef
set report $pnr_dir/6_eco.rpt
# The clock slew summary redirects the timer's report itself, so it is taken
# before the report file is opened (UTL-0102 otherwise)
set clock_slew [clock_slew_summary]
utl::teeFileBegin $report
puts "before the ECO"
report_corners
puts $clock_slew
utl::teeFileEnd

# Pass the database on unchanged when nothing is left to repair
set violations_found 0
foreach corner $timing_corners {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
        set violations_found 1
    }
}
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -violators
if {[string match *VIOLATED* [utl::redirectStringEnd]]} {
    set violations_found 1
}
if {!$violations_found} {
    log_step "no setup, hold, slew or capacitance violation, so the ECO changes nothing"
    save_stage 6_eco
    exit
}

# Record every cell's master and place
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair slew, setup and hold
# New and resized cells are routed again, and every other wire stays.
global_route -start_incremental
log_step "repairing slew and capacitance"
# With margins as in global route: in run full-6 the sign-off found 8 data
# pins over 70 ps at SS_aged after an ECO without them.
repair_design -slew_margin 10 -cap_margin 10
log_step "repairing setup on SS_aged"
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
log_step "repairing hold"
repair_timing -hold -hold_margin $hold_margin

# Size up the drivers of clock nets over the clock slew limit
# Only sizing is done here, on the extracted parasitics, because a split
# would move the latency of a routed subtree.
repair_clock_slew 2 "" 0 $clock_slew_repair_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# Drop the wires of every net whose pins were added, resized or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
log_step "[dict size $touched] nets touched, $rerouted wires removed"
global_route -end_incremental -congestion_report_file $pnr_dir/6_eco_congestion.rpt
connect_supplies
check_constrained

# Route the touched nets again
# The detailed router takes one layer range for every net, so it gets the
# full signal range and follows the guides, which keep signals on M2 to M5.
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_trunk_min_layer-$clock_trunk_max_layer
set drc_report $pnr_dir/6_eco_drc.rpt
log_step "detailed route of the ECO"
# Capped like the routing stage, so that markers left by it do not hold the
# ECO for the router's full 64 iterations.
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 16
if {![design_is_routed]} {
    error "nets are left unrouted after the ECO"
}
save_stage 6_eco

# Count the router's markers, then time the result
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
extract_routed_parasitics $pnr_dir/6_eco.spef
set clock_slew [clock_slew_summary]
utl::teeFileAppendBegin $report
puts "after the ECO"
puts "router violations $violations"
report_slvt_share
report_corners
puts $clock_slew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_paths -path_delay max -group_path_count 5 -digits 1
report_paths -path_delay min -group_path_count 5 -digits 1
utl::teeFileEnd
