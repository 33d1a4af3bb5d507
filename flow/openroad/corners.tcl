# Corner set-up after placement

# Setup is repaired on SS_aged and hold on the fresh SS and FF views, so the
# stages from the clock tree on load all three. SS_aged comes first because
# the tree builder and the estimates take the first corner.
set timing_corners {SS_aged SS FF}

# Clock trunk and leaf layers
set clock_trunk_min_layer M6
set clock_trunk_max_layer M7
# Routed signals stop at M5 and leave M6 and M7 to the clock. With signals
# there too, the router's overflow removal moved 48 trunk nets down to M4
# and M5, and without them the first pass has no overflow.
set signal_route_max_layer M5
# BUFx12 drives as BUFx12f does at half its input capacitance, which keeps
# the upper tree levels lighter.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# Sizes that the clock slew repair steps through, smallest first
# Past BUFx16f a larger driver only loads the level above, so a net is split.
set clock_buffer_ladder {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_gate_ladder {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R}
set clock_port_buffer BUFx8_ASAP7_75t_L
set clock_slew_limit 45.0
set data_slew_limit 70.0
# The routed stages size clock drivers down to 2 ps under the limit: the flow
# times SS_aged, SS and FF, and in run full-6 the sign-off found 6 clock pins
# at TT up to 46.1 ps.
set clock_slew_repair_margin 2.0

# Hold repair margin after the tree
# The SDC's hold uncertainty (8 ps) already covers the block's own variation.
# The margin covers only the gap between the flow's timing and the sign-off's,
# which was 0.5 ps at FF in run full-8 (+8.7 ps in the flow after the ECO,
# +8.2 ps at sign-off). With 10 ps nearly every scan input failed at FF.
set hold_margin 3

proc read_corner_views {} {
    global tech_dir timing_corners
    set views $tech_dir/libs.tcl
    if {![file exists $views]} {
        error "missing $views: run make tech first"
    }
    source $views

    log_step "reading LEF"
    read_lef $tech_lef
    foreach lef $tech_cell_lefs {
        read_lef $lef
    }
    foreach lef $tech_macro_lefs {
        read_lef $lef
    }

    define_corners {*}$timing_corners
    suppress_message STA 1212
    foreach corner $timing_corners {
        log_step "reading $corner Liberty"
        foreach lib $tech_libs($corner) {
            read_liberty -corner $corner $lib
        }
        foreach lib $tech_macro_libs {
            read_liberty -corner $corner $lib
        }
    }
}

# Read a database with all corners. Once the tree is built, the SDC is read
# with ::clock_tree_built set, so the port budgets follow the mean clock arrival.
proc load_corner_stage {odb tree_built} {
    global pnr_dir threads platform_dir
    set_thread_count $threads
    read_corner_views
    log_step "reading $odb"
    read_db $pnr_dir/$odb
    set ::clock_tree_built $tree_built
    read_flow_sdc
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $platform_dir/setRC.tcl
}

proc set_clock_layers {} {
    global signal_min_layer signal_route_max_layer clock_trunk_min_layer clock_trunk_max_layer
    set_routing_layers -signal $signal_min_layer-$signal_route_max_layer \
        -clock $clock_trunk_min_layer-$clock_trunk_max_layer
    set_wire_rc -clock -layers [list $clock_trunk_min_layer $clock_trunk_max_layer]
}

# Write slack, skew and insertion delay for every corner into the open report
proc report_corners {} {
    global timing_corners
    foreach corner $timing_corners {
        set scene [sta::find_scene $corner]
        set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
        puts [format "%-8s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f ps" \
            $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    }
    foreach corner $timing_corners {
        puts "clock latency at $corner"
        report_clock_latency -scenes $corner -digits 1
        report_clock_skew -setup -scenes $corner -digits 1
    }
}

proc report_slvt_share {} {
    global slvt_share_limit
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP" || [string match FILLER* [$master getName]]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set share [expr {double($slvt) / $cells}]
    puts [format "SLVT share       %.1f%% of %d instances, limit %.0f%%" \
        [expr {100.0 * $share}] $cells [expr {100.0 * $slvt_share_limit}]]
    return $share
}

# Count clock pins over the clock slew limit
# OpenROAD reports the SDC's clock-path limit as the data limit, so the count
# is taken from a report at the clock limit, kept to clock pins and the
# inputs of clock buffers. The result is returned as a line, because the
# report cannot be captured inside an open report file.
proc clock_slew_summary {} {
    global clock_slew_limit data_slew_limit
    set_max_transition $clock_slew_limit [current_design]
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set text [utl::redirectStringEnd]
    set_max_transition $data_slew_limit [current_design]
    set count 0
    set worst 0.0
    set worst_pin ""
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
            if {[regexp {/(CLK|clk)$} $pin] || [regexp {^(clkbuf|clkload|delaybuf|sram_clkbuf)} $pin] || $pin in {core_clk buf_clk}} {
                incr count
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin $pin
                }
            }
        }
    }
    return [format "clock slew       %d clock pins over %.0f ps, worst %.1f ps at %s" $count $clock_slew_limit $worst $worst_pin]
}

# Report paths without ending the stage
# report_checks once stopped after its first hold path, late in a long clock
# tree session, with a Tcl error naming its own -path_delay option. The same
# report on the saved database ran clean, so a failed report is logged and
# the stage goes on.
proc report_paths {args} {
    if {[catch {report_checks {*}$args} message]} {
        log_step "report_checks $args stopped: $message"
    }
}

# List the clock pins over the clock slew limit, worst first
# Only register, gate and SRAM clock pins and the inputs of clock buffers
# count, because those are the loads of the clock nets.
proc clock_slew_violators {{margin 0}} {
    global clock_slew_limit data_slew_limit
    set_max_transition [expr {$clock_slew_limit - $margin}] [current_design]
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
        # The report prints bus bits unescaped, so the pin is found through
        # the timer: findITerm misses every register whose name has a
        # bracket, and a repair that took it would skip most leaf pins.
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL"} {
            error "clock slew: no pin $name in the design"
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend found [list $iterm $slew]
        }
    }
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Stop on a clock buffer that drives nothing
# A repair that moves a split buffer's loads elsewhere leaves a net without
# pins and without parasitics, which stopped the clock slew check of run
# rel-7 at every corner. The tree builder's dummy loads, whose outputs are
# left open, are not counted.
proc check_clock_buffer_loads {} {
    set block [ord::get_db_block]
    set empty {}
    foreach inst [$block getInsts] {
        set output [$inst findITerm Y]
        if {$output eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            lappend empty [$inst getName]
        }
    }
    if {[llength $empty] > 0} {
        error "[llength $empty] clock buffers drive nothing: [lrange $empty 0 9]"
    }
    log_step "every clock buffer drives a load"
}

# Take a pin's latency the way the port budgets take the registers' mean
proc pin_clock_arrival {name} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $name] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $arrivals core_clk SS_aged]} {
        error "$name has no core_clk arrival at SS_aged"
    }
    return [sta::time_sta_ui [dict get $arrivals core_clk SS_aged]]
}

proc sram_clock_arrival {pin} {
    return [pin_clock_arrival [[$pin getInst] getName]/clk]
}

# Repair hold with the kit's delay cells allowed
# The don't-use list bars the HB delay cells with the other weak xp cells.
# They are freed for hold repair alone, where one cell stands in for two or
# three BUFx2, and barred again so that no other repair drives a wire with one.
proc repair_hold {} {
    global hold_margin
    set delay_cells [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
    if {[llength $delay_cells] == 0} {
        error "no HB delay cells in the loaded Liberty"
    }
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $delay_cells
}

# Add a clock buffer that takes over some loads of a net
# The buffer is placed at the given point and legalized with the rest later.
proc add_clock_buffer {net loads master x y} {
    global site_width
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    # Skip the names that an earlier stage has taken
    set index [incr ::clock_split_count]
    while {[$block findInst "clkbuf_slew_$index"] ne "NULL" || [$block findNet "clknet_slew_$index"] ne "NULL"} {
        set index [incr ::clock_split_count]
    }
    set buffer [odb::dbInst_create $block $master "clkbuf_slew_$index"]
    set output [odb::dbNet_create $block "clknet_slew_$index"]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set site [expr {round($site_width * $dbu)}]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y)))}]
    $buffer setLocation [expr {$x - $x % $site}] $y
    $buffer setPlacementStatus PLACED
}

# Read the flow SDC again on the parasitics in use
# The port budgets count from the mean clock arrival, which an SDC read at
# load time takes without wire parasitics: in run full-6 the ECO saw
# llr_ready to can_issue pass at SS_aged while the sign-off, on the
# extracted layout, found it 23.3 ps short.
proc refresh_port_budgets {} {
    read_flow_sdc
    set_propagated_clock [all_clocks]
    log_step "flow SDC read again on the present parasitics"
}

# Extract the routed wires and time every corner on them
# The extractor's parasitics reach none of the loaded corners: in run full-7
# the ECO timed every net without wire capacitance (setup +75.1 ps at
# SS_aged, where the same database read back from SPEF gives -3.0 ps). They
# are passed through a SPEF file, and a net without wire capacitance stops
# the stage.
proc extract_routed_parasitics {spef} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_routed_parasitics $spef
}

# Time a routed database on the SPEF extracted from it
proc read_routed_parasitics {spef} {
    global timing_corners
    if {![file exists $spef]} {
        error "missing $spef"
    }
    read_spef $spef
    refresh_port_budgets
    set net [get_nets llr_ready]
    foreach corner $timing_corners {
        set wire_cap [$net wire_capacitance [sta::find_scene $corner] max]
        if {$wire_cap <= 0} {
            error "no wire capacitance on llr_ready at $corner after reading $spef"
        }
    }
    log_step "parasitics read from $spef"
}

# Repair clock slew net by net
# A net driven from its port gets a buffer at the pin, a clock buffer or
# clock gate is sized up one step, and a net whose driver is at the largest
# size has its loads split between two new buffers. An empty estimate keeps
# the parasitics as they are, and splits can be left out.
proc repair_clock_slew {rounds {estimate -placement} {split_allowed 1} {margin 0}} {
    global clock_buffer_ladder clock_gate_ladder clock_port_buffer
    set db [ord::get_db]
    set block [ord::get_db_block]
    set split_master [$db findMaster [lindex $clock_buffer_ladder 2]]
    set port_master [$db findMaster $clock_port_buffer]
    for {set round 1} {$round <= $rounds} {incr round} {
        if {$estimate ne ""} {
            estimate_parasitics $estimate
        }
        set violators [clock_slew_violators $margin]
        log_step "clock slew repair round $round: [llength $violators] clock pins over the limit less $margin ps"
        if {[llength $violators] == 0} {
            return
        }
        set nets {}
        set shown 0
        foreach item $violators {
            lassign $item iterm slew
            set net [$iterm getNet]
            dict set nets [$net getName] $net
            if {[incr shown] <= 8} {
                set driver [net_driver $net]
                set driver_name [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
                log_step [format "  %s %.1f ps, net %s, %d pins, driver %s" [$iterm getName] $slew \
                    [$net getName] [llength [$net getITerms]] $driver_name]
            }
        }
        set resized 0
        set split 0
        set buffered 0
        dict for {name net} $nets {
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                set box [[lindex [$net getBTerms] 0] getBBox]
                add_clock_buffer $net [$net getITerms] $port_master [$box xCenter] [$box yCenter]
                incr buffered
                continue
            }
            set inst [$driver getInst]
            set master_name [[$inst getMaster] getName]
            set ladder $clock_buffer_ladder
            if {$master_name in $clock_gate_ladder} {
                set ladder $clock_gate_ladder
            }
            set step [lsearch -exact $ladder $master_name]
            if {$step >= 0 && $step < [llength $ladder] - 1} {
                $inst swapMaster [$db findMaster [lindex $ladder [expr {$step + 1}]]]
                incr resized
                continue
            }

            if {!$split_allowed} {
                continue
            }

            # Split the loads in two along the longer side of their box
            # Both halves get a buffer at their centroid, so the loads of the
            # net keep the same depth.
            set loads {}
            foreach iterm [$net getITerms] {
                if {$iterm ne $driver} {
                    set box [$iterm getBBox]
                    lappend loads [list [$box xCenter] [$box yCenter] $iterm]
                }
            }
            if {[llength $loads] < 2} {
                continue
            }
            set xs [lsort -integer [lmap item $loads {lindex $item 0}]]
            set ys [lsort -integer [lmap item $loads {lindex $item 1}]]
            set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
            set loads [lsort -integer -index $axis $loads]
            set half [expr {[llength $loads] / 2}]
            foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
                set x 0.0
                set y 0.0
                set pins {}
                foreach item $group {
                    set x [expr {$x + [lindex $item 0]}]
                    set y [expr {$y + [lindex $item 1]}]
                    lappend pins [lindex $item 2]
                }
                add_clock_buffer $net $pins $split_master [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            }
            incr split
        }
        log_step "clock slew repair round $round: $resized resized, $split split, $buffered port buffers"
    }
    if {$estimate ne ""} {
        estimate_parasitics $estimate
    }
    log_step "clock slew repair: [llength [clock_slew_violators]] clock pins over the limit after $rounds rounds"
}
