# Timing ECO on the routed database

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

# Take the routed database in the first round and the last round's after it
# Each round is timed on newly extracted wires, because the router moves
# wires that the repair did not see. In run full-8 a single round left 13
# data pins over 70 ps at SS_aged and 7 at SS, which the repair with its 10%
# margin had passed on the wires before the ECO. Extraction drops the
# router's patches, so every round is a session of its own that reads the
# SPEF extracted after the stage before it was saved, and extracts only
# after saving its own database.
set round [env_or ECO_ROUND 1]
# Repair margins for the moves of the ECO's own route
# In trial e1 the second round started at +23.1 ps of setup at SS_aged and
# repaired hold at FF to 3 ps on the extracted wires. After its route they
# read +18.7 ps and -2.5 ps.
set eco_setup_margin 10.0
set hold_margin 6
set clean_mark $pnr_dir/6_eco.clean
if {$round == 1} {
    file delete $clean_mark
} elseif {[file exists $clean_mark]} {
    log_step "round $round: an earlier round left nothing to repair"
    exit
}
set source [expr {$round == 1 ? "6_route" : "6_eco"}]
load_corner_stage $source.odb 1
set_dont_use $dont_use_cells
set_clock_layers

# Time the routed layout on its extracted parasitics
read_routed_parasitics $pnr_dir/$source.spef
set report $pnr_dir/6_eco.rpt
# The clock slew summary redirects the timer's report itself, so it is taken
# before the report file is opened (UTL-0102 otherwise)
set clock_slew [clock_slew_summary]
if {$round == 1} {
    utl::teeFileBegin $report
} else {
    utl::teeFileAppendBegin $report
}
puts "before ECO round $round"
report_corners
puts $clock_slew
utl::teeFileEnd

# Size up the drivers of data pins over the slew limit
# The resizer judges slew on its own wire estimates, and after routing it
# left pins that the extracted wires put over the limit: in run base-9 the
# ECO's repair passed place26930/A, which then read 78.9 ps at SS_aged both
# in the flow and at sign-off, behind a BUFx2 driving 47 um. Each driver of
# such a pin moves one drive strength up in its own family and threshold
# flavour (BUFx2 to BUFx3, AND4x1 to AND4x2), on the
# parasitics already read. Sizing keeps the driver's wire, so the extracted
# wire that showed the miss is still the one that the new size drives.
proc drive_strength {size} {
    if {![regexp {^x(p?)([0-9]+)} $size -> fraction digits]} {
        return ""
    }
    return [expr {$fraction eq "p" ? double("0.$digits") : double($digits)}]
}

# Index the library's masters by family and flavour, each list by strength
proc drive_families {} {
    set families {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp {^([A-Za-z0-9]+?)(x[p0-9][0-9a-z]*)(_ASAP7_75t_[A-Z]+)$} $name -> family size flavour]} {
                continue
            }
            set strength [drive_strength $size]
            if {$strength eq ""} {
                continue
            }
            dict lappend families $family$flavour [list $strength $name]
        }
    }
    dict for {key sizes} $families {
        dict set families $key [lsort -real -index 0 $sizes]
    }
    return $families
}

# The next master up in a family, or NULL
# A size that the don't-use list bars is taken only where the present size
# is barred by the same pattern, so that a scan flop may grow into the next
# scan flop but no weak xp cell is brought in.
proc next_drive_master {families master} {
    global dont_use_cells
    # Keep registers, latches and clock gates at their size. With them sized
    # too, the ECO's route of trial e1 stopped on the output net of a scan
    # flop (DRT-0218, guide not connected to design), the one cell on that
    # net that the sizing could have changed.
    foreach pattern {DFF* SDF* DHL* DLL* ICG*} {
        if {[string match $pattern $master]} {
            return NULL
        }
    }
    if {![regexp {^([A-Za-z0-9]+?)(x[p0-9][0-9a-z]*)(_ASAP7_75t_[A-Z]+)$} $master -> family size flavour]} {
        return NULL
    }
    if {![dict exists $families $family$flavour]} {
        return NULL
    }
    set strength [drive_strength $size]
    foreach item [dict get $families $family$flavour] {
        lassign $item next_strength name
        if {$next_strength <= $strength} {
            continue
        }
        set barred 0
        foreach pattern $dont_use_cells {
            if {[string match $pattern $name] && ![string match $pattern $master]} {
                set barred 1
            }
        }
        if {!$barred} {
            return [[ord::get_db] findMaster $name]
        }
    }
    return NULL
}

proc data_slew_violators {margin} {
    global data_slew_limit
    set_max_transition [expr {$data_slew_limit - $margin}] [current_design]
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set text [utl::redirectStringEnd]
    set_max_transition $data_slew_limit [current_design]
    set block [ord::get_db_block]
    set found {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} {
            continue
        }
        if {[$block findBTerm $name] ne "NULL"} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL"} {
            error "data slew: no pin $name in the design"
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
            lappend found [list $iterm $slew]
        }
    }
    return $found
}

proc repair_data_slew {rounds margin} {
    set families [drive_families]
    for {set round 1} {$round <= $rounds} {incr round} {
        set violators [data_slew_violators $margin]
        log_step "data slew repair round $round: [llength $violators] data pins over the limit less $margin ps"
        if {[llength $violators] == 0} {
            return
        }
        set drivers {}
        foreach item $violators {
            lassign $item iterm slew
            set driver [expr {[$iterm isOutputSignal] ? $iterm : [net_driver [$iterm getNet]]}]
            if {$driver ne "NULL"} {
                dict set drivers [[$driver getInst] getName] [$driver getInst]
            }
        }
        set resized 0
        set kept {}
        dict for {name inst} $drivers {
            set next [next_drive_master $families [[$inst getMaster] getName]]
            if {$next eq "NULL"} {
                lappend kept $name
                continue
            }
            $inst swapMaster $next
            incr resized
        }
        log_step "data slew repair round $round: $resized drivers sized up, [llength $kept] left as they are"
        foreach name [lrange $kept 0 7] {
            log_step "  left: $name ([[[[ord::get_db_block] findInst $name] getMaster] getName])"
        }
    }
    log_step "data slew repair: [llength [data_slew_violators $margin]] data pins over the limit less $margin ps"
}

# Find what is left to repair on the parasitics in use
proc eco_violations {} {
    global timing_corners
    set found {}
    foreach corner $timing_corners {
        set scene [sta::find_scene $corner]
        if {[sta::worst_slack_scene $scene max] < 0} {
            lappend found "setup at $corner"
        }
        if {[sta::worst_slack_scene $scene min] < 0} {
            lappend found "hold at $corner"
        }
    }
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators
    if {[string match *VIOLATED* [utl::redirectStringEnd]]} {
        lappend found "slew or capacitance"
    }
    # Count clock pins over the clock limit apart
    # The timer holds clock pins to the data limit, so the report above
    # passes a clock pin up to 70 ps.
    set clock_pins [llength [clock_slew_violators]]
    if {$clock_pins > 0} {
        lappend found "$clock_pins clock pins over the clock slew limit"
    }
    return $found
}

# Repair data slew, clock slew, setup and hold
proc eco_repair_round {round} {
    global clock_slew_repair_margin data_slew_limit eco_setup_margin
    # Size first, on the extracted wires
    # Sizing keeps each wire, so its extracted figure still holds. In run
    # full-9-eco the second round's repair_design, asked for 20% under the
    # limit, buffered 71 nets on its own wire estimates instead: two of its
    # buffers (wire43013, wire43014) cost 30 ps on the one path that then
    # missed setup by 1.6 ps, and the net behind another (wire42998) read
    # 73.6 ps once routed. Every driver of a data pin that reads over the
    # resizer's target (20% under the limit) is sized up first.
    log_step "round $round: sizing drivers of data pins over the repair target"
    repair_data_slew 3 [expr {$data_slew_limit * 0.2}]
    # Buffer what sizing could not mend
    # The first round buffers to 20% under the limit; in run base-9 the
    # sign-off found 21 data pins up to 78.7 ps at SS_aged after a repair
    # to 10% under it, on wires that the ECO's own route had moved. Later
    # rounds buffer only what is over the limit itself.
    set slew_margin [expr {$round == 1 ? 20 : 0}]
    log_step "round $round: repairing slew and capacitance, slew margin $slew_margin%"
    repair_design -slew_margin $slew_margin -cap_margin 10

    # Repair the clock nets over the clock slew limit before setup and hold
    # A driver is sized up, and a leaf net whose driver is already at the
    # largest size is split between two buffers. In run full-9 the routed
    # leaf nets left 58 clock pins up to 50.0 ps that sizing alone could not
    # bring down. A split moves the latency of the leaf's registers by a
    # buffer, so setup and hold are repaired after it.
    # After the first round, drivers are still sized to the margin, but a
    # net is split only where a pin is over the limit itself. In trial e1
    # the third round split three leaf nets for pins of 43 to 45 ps; the
    # new nets were timed without wire (EST-0027), and two scan inputs
    # behind them read 3.7 ps short of hold at FF at sign-off.
    if {$round == 1} {
        repair_clock_slew 2 "" 1 $clock_slew_repair_margin
    } else {
        repair_clock_slew 2 "" 0 $clock_slew_repair_margin
        repair_clock_slew 2 "" 1 0
    }
    # Repair setup to a margin
    # The ECO's own route moves wires after the repair: in run full-9-eco
    # the second round repaired to +1.7 ps and the routed result read -1.6.
    log_step "round $round: repairing setup on SS_aged, margin $eco_setup_margin ps"
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
    log_step "round $round: repairing hold"
    repair_hold
    # New and moved nets are timed on estimates, so their drivers are sized
    # to a smaller margin
    repair_data_slew 3 7.0
}

# Repair the clock pins left over the clock slew limit, then hold
# After the third round's route in run slew-dev, 6 clock pins read up to
# 46.2 ps at SS_aged, on a leaf net at the largest driver whose registers lie
# far apart. Each full round moves enough wires to push other leaves near
# 45 ps over it. The fourth round only sizes clock drivers and splits each
# leaf net with a pin over the limit less 1.5 ps, so that its own route moves
# few wires. In trial eco4 on slew-dev it left no clock pin over 45 ps, but
# the new leaves were timed without wire in its hold repair, and hold read
# -3.2 ps at FF after its route. The fifth round repairs that hold on the
# extracted wires and splits only pins over the limit itself. In trial eco5
# it left hold at +2.3 ps at FF, setup at +13.9 ps at SS_aged and no clock
# pin over 45 ps.
proc eco_clock_round {round} {
    global clock_slew_repair_margin
    log_step "round $round: clock slew and hold only"
    repair_clock_slew 2 "" 0 $clock_slew_repair_margin
    repair_clock_slew 2 "" 1 [expr {$round == 4 ? 1.5 : 0}]
    log_step "round $round: repairing hold"
    repair_hold
    repair_data_slew 3 7.0
}

# Repair, then route the changed nets again
# New and resized cells are routed again, and every other wire stays.
proc eco_round {round} {
    global pnr_dir signal_min_layer signal_max_layer
    global clock_trunk_min_layer clock_trunk_max_layer
    set block [ord::get_db_block]

    # Record every cell's master and place
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }

    global_route -start_incremental
    if {$round >= 4} {
        eco_clock_round $round
    } else {
        eco_repair_round $round
    }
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
    log_step "round $round: [dict size $touched] nets touched, $rerouted wires removed"
    global_route -end_incremental -congestion_report_file $pnr_dir/6_eco_congestion.rpt
    connect_supplies
    check_constrained

    # Route the touched nets again
    # The detailed router takes one layer range for every net, so it gets the
    # full signal range and follows the guides, which keep signals on M2 to M5.
    set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_trunk_min_layer-$clock_trunk_max_layer
    log_step "round $round: detailed route of the ECO"
    # Capped like the routing stage, so that markers left by it do not hold the
    # ECO for the router's full 64 iterations.
    detailed_route -output_drc $pnr_dir/6_eco_drc.rpt -verbose 1 -droute_end_iter 16
    if {![design_is_routed]} {
        error "nets are left unrouted after ECO round $round"
    }
    return [dict size $touched]
}

# Pass the database on unchanged when nothing is left to repair
set violations [eco_violations]
if {[llength $violations] == 0} {
    log_step "round $round: no setup, hold, slew or capacitance violation left"
    close [open $clean_mark w]
    if {$round == 1} {
        save_stage 6_eco
        file copy -force $pnr_dir/6_route.spef $pnr_dir/6_eco.spef
    }
    exit
}
log_step "round $round: [join $violations {, }]"
eco_round $round
check_clock_buffer_loads
set drc_report $pnr_dir/6_eco_drc.rpt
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
puts "after ECO round $round"
puts "router violations $violations"
report_slvt_share
report_corners
puts $clock_slew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_paths -path_delay max -group_path_count 5 -digits 1
report_paths -path_delay min -group_path_count 5 -digits 1
utl::teeFileEnd
