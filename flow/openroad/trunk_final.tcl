# Final database after the clock trunk ECO

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/trunks.tcl
package require md5

# Take the last pass, or the last pass without a marker if the passes stopped
# or ran out with nets left, or else the filled layout
set complete [expr {[file exists $pnr_dir/6_trunk.done] && ![file exists $pnr_dir/6_trunk.stopped]}]
if {$complete} {
    set source 6_trunk.odb
} elseif {[file exists $pnr_dir/6_trunk_clean.odb]} {
    set source 6_trunk_clean.odb
} else {
    set source 6_fill.odb
}
log_step "final layout from $source"
load_corner_stage $source 1
set block [ord::get_db_block]

# Check that only the nets of the passes moved
set rerouted [dict create]
set stream [open $pnr_dir/6_trunk_rerouted.txt]
foreach name [split [string trim [read $stream]] \n] {
    dict set rerouted $name 1
}
close $stream
set moved {}
set compared 0
set stream [open $pnr_dir/6_trunk_digests.txt]
foreach line [split [read $stream] \n] {
    if {[llength $line] != 2} {
        continue
    }
    lassign $line name digest
    if {[dict exists $rerouted $name]} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [md5::md5 -hex [trunk_wire_geometry [$net getWire]]] ne $digest} {
        lappend moved $name
    }
    incr compared
}
close $stream
if {[llength $moved] > 0} {
    error "[llength $moved] wires changed outside the nets of the passes, first [lindex $moved 0]"
}
log_step "$compared wires as in the filled layout, [dict size $rerouted] nets routed again"

# Report the trunks and the passes
set trunks [clock_trunk_nets]
set low [trunk_low_nets $trunks]
log_step "[llength $low] trunk nets below $clock_trunk_min_layer away from their pins"
if {!$complete} {
    log_step "the passes did not finish: [expr {[file exists $pnr_dir/6_trunk.stopped] ? "the router stopped" : "nets were left after the last pass"}]"
}

# Write the final database, netlist and parasitics
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
log_step "wrote $pnr_dir/final.odb and final.def"
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $pnr_dir/final.v
log_step "wrote $pnr_dir/final.v"
extract_routed_parasitics $pnr_dir/final.spef
log_step "wrote $pnr_dir/final.spef"

# Time the result
set report $pnr_dir/final_trunk_eco.rpt
utl::teeFileBegin $report
puts "after the trunk ECO ($source): [dict size $rerouted] nets routed again, [llength $low] trunk nets below $clock_trunk_min_layer"
report_corners
report_paths -path_delay min -group_path_count 5 -digits 1
utl::teeFileEnd
