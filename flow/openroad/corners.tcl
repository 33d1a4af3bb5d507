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

# Hold repair margin after the tree
set hold_margin 10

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
