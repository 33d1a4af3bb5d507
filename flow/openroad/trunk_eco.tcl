# Clock trunk ECO on the filled layout, one pass a session

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/trunks.tcl
package require md5

# Take the filled layout in the first pass and the last pass's after it
# Each pass is a session of its own, because a second detailed_route in one
# session runs on the router's copy of the design, and pin_access, which
# reads it again, computes the access points with the blockages in place.
# In trial c that left a register pin of a fixed net without an access point
# (DRT-1231). Every pass routes with the access points stored by the last
# full route.
set round [env_or ECO_ROUND 1]
set done_mark $pnr_dir/6_trunk.done
set state_file $pnr_dir/6_trunk_next.txt
set rerouted_file $pnr_dir/6_trunk_rerouted.txt
set digest_file $pnr_dir/6_trunk_digests.txt
set stop_mark $pnr_dir/6_trunk.stopped
set access_file $pnr_dir/6_trunk_access.txt
if {$round == 1} {
    file delete $done_mark $stop_mark $state_file $rerouted_file $digest_file $access_file $pnr_dir/6_trunk.odb $pnr_dir/6_trunk_clean.odb
    close [open $rerouted_file w]
} elseif {[file exists $done_mark]} {
    log_step "pass $round: the passes are done"
    exit
}
load_stage [expr {[file exists $pnr_dir/6_trunk.odb] ? "6_trunk.odb" : "6_fill.odb"}] 0
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_trunk_min_layer-$clock_trunk_max_layer
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Find the nets of this pass
# A trunk is routed again while any of its wire lies below M6 away from its
# pins, or while the last pass left a router marker on it. A net of another
# kind named in such a marker is routed again beside it as a neighbour.
set trunks [clock_trunk_nets]
set trunk_names [dict create]
foreach net $trunks {
    dict set trunk_names [$net getName] 1
}
set pending [trunk_low_nets $trunks]
set neighbours {}
set marked_nets {}
if {[file exists $state_file]} {
    set stream [open $state_file]
    foreach line [split [read $stream] \n] {
        if {[llength $line] != 2} {
            continue
        }
        lassign $line kind name
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "net $name of $state_file is not in the database"
        }
        if {$kind eq "neighbour"} {
            lappend neighbours $net
        } else {
            lappend pending $net
        }
        if {$kind ne "trunk"} {
            lappend marked_nets $net
        }
    }
    close $stream
}
# Route every net that once stopped the router as a neighbour in each pass
# In run rel-8 the router stopped with DRT-1231 on the same scan input pin in
# passes 1 and 3, each time one pass after its net had been routed again, so
# every other pass was lost.
if {[file exists $access_file]} {
    set stream [open $access_file]
    foreach name [split [string trim [read $stream]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "net $name of $access_file is not in the database"
        }
        lappend neighbours $net
    }
    close $stream
}
set pending [lsort -unique $pending]
set neighbours [lsort -unique $neighbours]

# Mend the markers in the last pass without blockages
# Every pass so far left a few shorts between a trunk and a fixed neighbour
# (run rel-2: 2 in pass 1 and 2 in pass 2, each time at a different
# neighbour). The last pass routes only the nets of those markers, with
# nothing blocked, so that the router can move both nets as in a full route.
# Their trunks may then leave a little wire below M6, which the trunk layer
# check reports.
# A pass that the router stops on a pin without access point is tried again
# in the next: in trial pn on rel-3's layout two passes stopped so before
# the first that routed. In run rel-7 passes 5 to 7 still took 13 nets down
# to 5, two or three a pass, so there are nine passes; a pass with nothing
# left to route ends at once.
set last_round 9
set cleanup [expr {$round == $last_round && [llength $marked_nets] > 0}]
if {$cleanup} {
    set pending [lsort -unique [lmap net $marked_nets {expr {[dict exists $trunk_names [$net getName]] ? $net : [continue]}}]]
    set neighbours [lsort -unique [lmap net $marked_nets {expr {[dict exists $trunk_names [$net getName]] ? [continue] : $net}}]]
    log_step "pass $round: last pass, only the nets of the last markers, nothing blocked"
}
log_step "pass $round: [llength $pending] of [llength $trunks] trunk nets and [llength $neighbours] neighbours to route"

# Record the shapes of every routed net before the first pass
if {$round == 1} {
    trunk_write_digests $digest_file
}
if {[llength $pending] + [llength $neighbours] == 0} {
    log_step "pass $round: nothing to route"
    close [open $done_mark w]
    if {$round == 1} {
        save_stage 6_trunk
    }
    exit
}
set stream [open $rerouted_file a]
foreach net [concat $pending $neighbours] {
    puts $stream [$net getName]
}
close $stream

# Fix every other routed net
# The router never rips up a FIXED net, runs every iteration in its
# incremental mode while one exists, and checks each rule against the fixed
# wires as between routed nets. Holding the other nets as special copies
# instead (trial t1) left corner spacing markers, because the router reads
# a special box as a path and extends it by half its width.
set start [clock seconds]
set selected [dict create]
foreach net [concat $pending $neighbours] {
    dict set selected [$net getName] 1
}
set fixed {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $selected [$net getName]]} {
        continue
    }
    trunk_set_wire_type $net FIXED
    lappend fixed $net
}
log_step "pass $round: [llength $fixed] routed nets fixed in [expr {[clock seconds] - $start}] s"
foreach net [concat $pending $neighbours] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Block the lower layers outside the windows of the pass
# A trunk gets a window at each pin, smaller after the first pass, so that
# the trunks left have less room to drop into each other's windows. A
# neighbour gets its whole pin box when that is small, else its pin windows.
set window_um [expr {$round == 1 ? $trunk_window_um : $trunk_retry_window_um}]
set windows [trunk_pin_windows $pending [expr {round($window_um * $dbu)}]]
set windows [trunk_separate_windows $windows [expr {round($trunk_window_gap_um * $dbu)}]]
set neighbour_window_um 1.0
set neighbour_box_um 5.0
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
set obstructions {}
foreach layer_name [expr {$cleanup ? {} : $trunk_blocked_layers}] {
    set layer [$tech findLayer $layer_name]
    foreach rect [trunk_window_complement $windows] {
        set obstruction [odb::dbObstruction_create $block $layer {*}$rect]
        $obstruction setEffectiveWidth [$layer getWidth]
        lappend obstructions $obstruction
    }
}
log_step "pass $round: [llength $windows] windows, $window_um um at trunk pins"

# Route the nets of the pass on the stored access points
set start [clock seconds]
set drc_report $pnr_dir/6_trunk_drc_$round.rpt
# Stop the passes if the router stops
# In trials c, e and n2 the router stopped with DRT-1231 on a fixed net's pin
# in every pass that started from a database whose access points had been
# computed with the blockages in place. The database of this pass is then
# not saved, and trunk_final.tcl takes the last pass that left no marker.
set route_log $pnr_dir/6_trunk_route_$round.log
utl::teeFileBegin $route_log
set failed [catch {detailed_route -no_pin_access -output_drc $drc_report -verbose 1 -droute_end_iter 16} message]
utl::teeFileEnd
if {$failed} {
    # Route the net of a pin without access point again in the next pass
    # In run rel-3 the first pass stopped with DRT-1231 on a register pin of
    # a fixed net (u_ingest.fifo_mem_q[597]/D), although the database holds
    # an access point for it, and again with the cell's box left unblocked.
    # The pass is tried again with that net routed as a neighbour.
    set stream [open $route_log]
    set text [read $stream]
    close $stream
    set net NULL
    if {[regexp {DRT-1231\] Pin (\S+)/([^/ ]+) does not have access point} $text -> cell pin]} {
        set inst [$block findInst $cell]
        if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
            set net [[$inst findITerm $pin] getNet]
        }
    }
    if {$net ne "NULL" && ![dict exists $selected [$net getName]]} {
        set stream [open $state_file a]
        foreach trunk $pending {
            puts $stream [list trunk [$trunk getName]]
        }
        foreach neighbour [concat $neighbours [list $net]] {
            puts $stream [list neighbour [$neighbour getName]]
        }
        close $stream
        set stream [open $access_file a]
        puts $stream [$net getName]
        close $stream
        log_step "pass $round: the router stopped ($message) at $cell/$pin, whose net [$net getName] the next pass routes again"
        exit
    }
    log_step "pass $round: the router stopped ($message), no further pass"
    close [open $stop_mark w]
    close [open $done_mark w]
    exit
}
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
foreach net [concat $pending $neighbours] {
    if {[$net getWire] eq "NULL"} {
        error "net [$net getName] is left unrouted in pass $round"
    }
}
set low [trunk_low_nets $pending]

# Take every net of a marker into the next pass
# A marker between a fixed net and a blockage goes with the blockage.
set routed [dict create]
foreach net [concat $pending $neighbours] {
    dict set routed [$net getName] 1
}
set marked [dict create]
set markers 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    foreach line [split [read $stream] \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        set names [lmap name [regexp -all -inline {net:[^ ]+} $sources] {string range $name 4 end}]
        if {[llength [lmap name $names {expr {[dict exists $routed $name] ? $name : [continue]}}]] == 0} {
            continue
        }
        # A marker between one net and the blockages goes with the blockages
        if {[llength $names] == 1 && [string match *obstruction:* $sources]} {
            continue
        }
        incr markers
        foreach name $names {
            dict set marked $name 1
        }
    }
    close $stream
}
log_step "pass $round: [llength $low] trunk nets below $clock_trunk_min_layer away from their pins, $markers markers on [dict size $marked] nets, [expr {[clock seconds] - $start}] s"

# Release the fixed nets
foreach net $fixed {
    trunk_set_wire_type $net ROUTED
}
if {![design_is_routed]} {
    error "nets are left unrouted after pass $round"
}

# Write the nets of the next pass
set next {}
foreach net $low {
    dict set next [$net getName] trunk
}
dict for {name -} $marked {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    dict set next $name [expr {[dict exists $trunk_names $name] ? "marked" : "neighbour"}]
}
set stream [open $state_file w]
dict for {name kind} $next {
    puts $stream [list $kind $name]
}
close $stream
save_stage 6_trunk
if {$markers == 0} {
    file copy -force $pnr_dir/6_trunk.odb $pnr_dir/6_trunk_clean.odb
    log_step "pass $round: no marker, kept as 6_trunk_clean.odb"
}
if {[dict size $next] == 0} {
    log_step "pass $round: every trunk on $clock_trunk_min_layer-$clock_trunk_max_layer, no marker on the nets of the pass"
    close [open $done_mark w]
} else {
    log_step "pass $round: [dict size $next] nets left for the next pass"
}
