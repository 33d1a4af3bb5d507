# Common OpenROAD set-up

set design scone_sdm
set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file normalize $flow_dir/../..]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set tech_dir [env_or TECH_DIR $repo_dir/build/tech]
set pnr_dir [env_or PNR_DIR $repo_dir/build/pnr]
set netlist [env_or NETLIST $repo_dir/build/synth/$design.v]
set flow_sdc [env_or FLOW_SDC $repo_dir/flow/constraints/flow.sdc]
set threads [env_or THREADS 8]

# Floorplan
set target_utilization 0.52
set aspect_ratio 1.5
set core_margin 1.08
set site_name asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Macros
set line_buffer_master fakeram_256x64
set metric_master fakeram7_64x256
set macro_halo 1.08
# Cell-free band beyond the halo in front of each SRAM pin edge
set pin_escape_band 3.24
set legal_macro_orients {R0 MX MY R180}

# Pins
set pin_hor_layer M4
set pin_ver_layer M5

# Routing layers
# Signals may use M1 to M7. Routing starts on M2 because M1 carries the cell pins.
set signal_min_layer M2
set signal_max_layer M7
set power_only_layers {M8 M9}

# Scan
set scan_chain_count 8
set scan_balance_limit 0.05
set scan_flop_pattern {DFFHQNx[0-9]_ASAP7_75t_*}
set scan_twin_cell SDFHx1
set synchronizer_first_stages {*wr_gray_sync1_q* *rd_gray_sync1_q*}

# Placement and repair
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*}
set slvt_share_limit 0.28

proc log_step {message} {
    puts "\[flow\] $message"
    flush stdout
}

proc read_views {} {
    global tech_dir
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

    log_step "reading SS_aged Liberty"
    suppress_message STA 1212
    foreach lib $tech_libs(SS_aged) {
        read_liberty $lib
    }
    foreach lib $tech_macro_libs {
        read_liberty $lib
    }
}

# Read the flow SDC and stop on any STA warning, because an object that
# matches nothing is only a warning in OpenSTA.
proc read_flow_sdc {} {
    global flow_sdc
    if {![file exists $flow_sdc]} {
        error "missing $flow_sdc"
    }
    utl::teeStringBegin
    read_sdc $flow_sdc
    set messages [utl::teeStringEnd]
    set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $messages]
    if {[llength $warnings] > 0} {
        error "flow SDC has [llength $warnings] warning(s), first: [lindex $warnings 0]"
    }
}

proc check_constrained {} {
    utl::teeStringBegin
    check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks
    set messages [utl::teeStringEnd]
    if {[regexp {[0-9]+ unconstrained endpoint} $messages] || [regexp {unclocked register} $messages]} {
        error "timing checks failed:\n$messages"
    }
    log_step "every endpoint is constrained"
}

proc load_stage {odb {with_timing 1}} {
    global pnr_dir threads platform_dir
    set_thread_count $threads
    read_views
    log_step "reading $odb"
    read_db $pnr_dir/$odb
    if {$with_timing} {
        read_flow_sdc
        source $platform_dir/setRC.tcl
    }
}

proc save_stage {name} {
    global pnr_dir
    file mkdir $pnr_dir
    write_db $pnr_dir/$name.odb
    log_step "wrote $pnr_dir/$name.odb"
}

# Stop on any cell whose supply pins were left off the grid nets.
proc check_supply_connections {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                if {$open < 10} {
                    puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open > 0} {
        error "$open supply pin(s) are not connected"
    }
    log_step "every supply pin is connected"
}

proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
    check_supply_connections
}

proc report_stage {name} {
    global pnr_dir slvt_share_limit
    set report $pnr_dir/$name.rpt
    log_step "writing $report"
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set used_area 0.0
    set taps 0
    set cells 0
    set slvt 0
    set macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            incr macros
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
        } else {
            incr cells
            if {[string match *_ASAP7_75t_SL [$master getName]]} {
                incr slvt
            }
        }
    }

    utl::teeFileBegin $report
    puts [format "instances        %d (%d standard cells and %d macros, %d taps not counted)" \
        [expr {$cells + $macros}] $cells $macros $taps]
    puts [format "utilization      %.1f%% (cells, taps and macros over the core)" [expr {100.0 * $used_area / $core_area}]]
    puts [format "SLVT share       %.1f%% of instances, limit %.0f%%" \
        [expr {100.0 * $slvt / ($cells + $macros)}] [expr {100.0 * $slvt_share_limit}]]
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
    utl::teeFileEnd
}

# Stop on a macro that is off the row grid, turned, overlapping or outside the core
proc check_macros {} {
    global site_width row_height legal_macro_orients
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site [expr {round($site_width * $dbu)}]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site != 0} {
            lappend faults "$name is off the site grid"
        }
        if {[$inst getOrient] ni $legal_macro_orients} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
        foreach other $macros {
            if {$other eq $inst} {
                continue
            }
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $macros] != 8} {
        lappend faults "found [llength $macros] macros, expected 8"
    }
    if {[llength $faults] > 0} {
        error "illegal macro placement:\n[join $faults \n]"
    }
    log_step "[llength $macros] macros are legal"
}

# Follow a clock pin back through buffers and clock gates to its port
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
            set net [$clock_pin getNet]
            continue
        }
        set inputs {}
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} {
                lappend inputs $candidate
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

proc is_scan_flop {inst} {
    global scan_twin_cell
    return [string match ${scan_twin_cell}_ASAP7_75t_* [[$inst getMaster] getName]]
}
