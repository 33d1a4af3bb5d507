# Clock trunk ECO on the filled layout

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/trunks.tcl
load_corner_stage 6_fill.odb 1
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_trunk_min_layer-$clock_trunk_max_layer
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Time the start layout on its own extracted wires
read_routed_parasitics $pnr_dir/6_fill.spef
set report $pnr_dir/final_trunk_eco.rpt
utl::teeFileBegin $report
puts "start of the trunk ECO (6_fill.odb, 6_fill.spef)"
report_corners
utl::teeFileEnd

# Find the trunk nets with a wire below M6 away from their pins
set trunks [clock_trunk_nets]
set pending [trunk_low_nets $trunks]
log_step "[llength $pending] of [llength $trunks] trunk nets below $clock_trunk_min_layer away from their pins"
set rerouted [lmap net $pending {$net getName}]

# Fix every other routed net
# The router then leaves every other wire exactly as it is and still checks
# each rule against it. Holding the other nets as special copies instead
# (trial t1) left corner spacing markers and two shorts against them.
set start [clock seconds]
set selected [dict create]
foreach net $pending {
    dict set selected [$net getName] 1
}
set fixed {}
set geometry [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $selected [$net getName]]} {
        continue
    }
    dict set geometry [$net getName] [trunk_wire_geometry [$net getWire]]
    trunk_set_wire_type $net FIXED
    lappend fixed $net
}
log_step "[llength $fixed] routed nets fixed in [expr {[clock seconds] - $start}] s"

# List the nets of each marker in a router report
proc trunk_marker_nets {report} {
    set markers {}
    if {![file exists $report]} {
        return $markers
    }
    set stream [open $report]
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            lappend markers [regexp -all -inline {net:[^ ]+} $sources]
        }
    }
    close $stream
    return [lmap names $markers {lmap name $names {string range $name 4 end}}]
}

# Route the trunks on M6 and M7
# The lower layers are blocked outside a window around each pin of the nets
# in the pass. A trunk that still drops into the window of another trunk's
# pin is routed again in a later pass. Later passes take every net left, and
# only nets whose pins lie apart once a pass has mended none.
# A marker between a trunk and a fixed net is mended in the next pass with
# both nets routed again and the fixed net's pin box opened. In trial t1 the
# router put a trunk's pin access on an M2 track held by a neighbour that it
# could not move, and left the short.
set trunk_eco_passes 8
set first_window_um [env_or TRUNK_ECO_WINDOW_UM $trunk_window_um]
set neighbour_window_um 1.0
set neighbour_box_um 5.0
set neighbours {}
set signal_rerouted [dict create]
set progress 1
set marker_count 0
for {set pass 1} {$pass <= $trunk_eco_passes && [llength $pending] + [llength $neighbours] > 0} {incr pass} {
    if {$pass == 1} {
        set group $pending
        set window_um $first_window_um
    } else {
        set group [expr {$progress ? $pending : [trunk_spread_nets $pending [expr {round($trunk_group_spacing_um * $dbu)}]]}]
        set window_um $trunk_retry_window_um
    }
    foreach net [concat $group $neighbours] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # Block the lower layers outside the pin windows of the pass
    set windows [trunk_pin_windows $group [expr {round($window_um * $dbu)}]]
    set windows [trunk_separate_windows $windows [expr {round($trunk_window_gap_um * $dbu)}]]
    # A neighbour gets its whole pin box when that is small, else its pin windows
    set margin [expr {round($neighbour_window_um * $dbu)}]
    set small_box [expr {round($neighbour_box_um * $dbu)}]
    set die [$block getDieArea]
    foreach net $neighbours {
        set pins [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
        set x1 [tcl::mathfunc::min {*}[lmap pin $pins {$pin xMin}]]
        set y1 [tcl::mathfunc::min {*}[lmap pin $pins {$pin yMin}]]
        set x2 [tcl::mathfunc::max {*}[lmap pin $pins {$pin xMax}]]
        set y2 [tcl::mathfunc::max {*}[lmap pin $pins {$pin yMax}]]
        if {$x2 - $x1 > $small_box || $y2 - $y1 > $small_box} {
            lappend windows {*}[lmap item [trunk_pin_windows [list $net] $margin] {lindex $item 3}]
            continue
        }
        lappend windows [list [expr {max([$die xMin], $x1 - $margin)}] [expr {max([$die yMin], $y1 - $margin)}] \
            [expr {min([$die xMax], $x2 + $margin)}] [expr {min([$die yMax], $y2 + $margin)}]]
    }
    set rects [trunk_window_complement $windows]
    log_step "pass $pass: [llength $group] of [llength $pending] trunk nets and [llength $neighbours] neighbours, [llength $windows] windows, $window_um um at trunk pins"

    # Route with M2 to M5 blocked, or with M3 to M5 if pin access fails
    # The router computes pin access with the blockages in place. In trial c
    # (0.5 um windows) a register pin of a fixed net under the M2 blockage
    # was left without an access point, and the router stopped with
    # DRT-1231 in its fourth iteration.
    set start [clock seconds]
    set drc_report $pnr_dir/final_trunk_eco_drc_$pass.rpt
    set reload [expr {$pass > 1}]
    foreach layers [list $trunk_blocked_layers [lrange $trunk_blocked_layers 1 end]] {
        set obstructions {}
        foreach layer_name $layers {
            set layer [$tech findLayer $layer_name]
            foreach rect $rects {
                set obstruction [odb::dbObstruction_create $block $layer {*}$rect]
                $obstruction setEffectiveWidth [$layer getWidth]
                lappend obstructions $obstruction
            }
        }
        # A second route in one session reads the design again only through pin_access
        if {$reload} {
            trunk_reload_router
        }
        set failed [catch {detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 16} message]
        foreach obstruction $obstructions {
            odb::dbObstruction_destroy $obstruction
        }
        if {!$failed} {
            break
        }
        if {![string match *DRT-1231* $message] || $layers ne $trunk_blocked_layers} {
            error $message
        }
        log_step "pass $pass: $message, routed again with only [join [lrange $trunk_blocked_layers 1 end] -] blocked"
        set reload 1
    }
    foreach net [concat $group $neighbours] {
        if {[$net getWire] eq "NULL"} {
            error "net [$net getName] is left unrouted in pass $pass"
        }
    }
    set low [trunk_low_nets $group]

    # Take every net of a marker into the next pass
    # Markers between a fixed net and a blockage go with the blockage.
    set routed [dict create]
    foreach net [concat $group $neighbours] {
        dict set routed [$net getName] $net
    }
    set marked [dict create]
    set marker_count 0
    foreach names [trunk_marker_nets $drc_report] {
        set touched 0
        foreach name $names {
            if {[dict exists $routed $name]} {
                set touched 1
            }
        }
        if {!$touched} {
            continue
        }
        incr marker_count
        foreach name $names {
            dict set marked $name 1
        }
    }
    log_step "pass $pass: [llength $low] trunk nets below $clock_trunk_min_layer away from their pins, $marker_count markers on [dict size $marked] nets, [expr {[clock seconds] - $start}] s"

    # Fix what is done, so that later passes keep it
    set trunk_names [dict create]
    foreach net $trunks {
        dict set trunk_names [$net getName] 1
    }
    set next_pending {}
    set next_neighbours {}
    foreach net [concat $group $neighbours] {
        set name [$net getName]
        if {$net in $low || ([dict exists $marked $name] && [dict exists $trunk_names $name])} {
            lappend next_pending $net
        } elseif {[dict exists $marked $name]} {
            lappend next_neighbours $net
        } else {
            trunk_set_wire_type $net FIXED
            lappend fixed $net
        }
    }
    dict for {name -} $marked {
        set net [$block findNet $name]
        if {$net eq "NULL" || [dict exists $routed $name] || [$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        # A fixed neighbour is routed again in the next pass
        set fixed [lmap other $fixed {expr {$other eq $net ? [continue] : $other}}]
        trunk_set_wire_type $net ROUTED
        dict set signal_rerouted $name 1
        if {[dict exists $trunk_names $name]} {
            lappend next_pending $net
        } else {
            lappend next_neighbours $net
        }
    }
    set progress [expr {[llength $low] < [llength $group]}]
    set waiting [lmap net $pending {expr {$net in $group ? [continue] : $net}}]
    set pending [lsort -unique [concat $waiting $next_pending]]
    set neighbours [lsort -unique $next_neighbours]
}
if {[llength $pending] + [llength $neighbours] > 0} {
    log_step "after $trunk_eco_passes passes: [llength $pending] trunk nets and [llength $neighbours] neighbours left, $marker_count markers in the last pass"
}

# Release every fixed net and check that none of the others moved
set moved {}
foreach net $fixed {
    trunk_set_wire_type $net ROUTED
    set name [$net getName]
    if {[dict exists $geometry $name] && ![dict exists $signal_rerouted $name] && [trunk_wire_geometry [$net getWire]] ne [dict get $geometry $name]} {
        lappend moved $name
    }
}
if {[llength $moved] > 0} {
    error "[llength $moved] wires moved while fixed, first [lindex $moved 0]"
}
log_step "[llength $fixed] fixed nets released, every wire as it was but those of [dict size $signal_rerouted] neighbours routed again"
if {![design_is_routed]} {
    error "nets are left unrouted after the trunk ECO"
}
set low [trunk_low_nets $trunks]
log_step "[llength $low] trunk nets left below $clock_trunk_min_layer away from their pins"

log_step "router markers on the nets of the last pass: $marker_count"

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
utl::teeFileAppendBegin $report
puts "after the trunk ECO: [llength $rerouted] trunk nets and [dict size $signal_rerouted] neighbours routed again, [llength $low] trunk nets left below $clock_trunk_min_layer, router markers $marker_count"
report_corners
report_paths -path_delay min -group_path_count 5 -digits 1
utl::teeFileEnd
