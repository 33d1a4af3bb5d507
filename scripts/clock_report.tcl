# Clock tree and hold buffer report

source [file join [file dirname [file normalize [info script]]] .. flow openroad common.tcl]
source $flow_dir/corners.tcl

set report_db [file normalize [env_or CLOCK_REPORT_DB $pnr_dir/final.odb]]
set report_csv [env_or CLOCK_REPORT_CSV [file rootname $report_db]_clock_report.csv]
set report_clocks {core_clk buf_clk}
set timing_corners {SS_aged FF}
# Skew aim of core_clk at SS_aged, over registers and SRAM clock pins together
set skew_aim 80.0

# Stop on a check that cannot run
proc stop {message} {
    puts "FAIL  clock report: $message"
    exit 1
}

# Find the inputs
# A SPEF beside the database is taken for it, as the fill stage writes
# final.spef beside final.odb. Without one the wires are estimated from the
# placement.
if {![file exists $report_db]} {
    stop "missing $report_db"
}
set report_spef [env_or CLOCK_REPORT_SPEF ""]
if {$report_spef ne "" && ![file exists $report_spef]} {
    stop "missing $report_spef"
}
if {$report_spef eq "" && [file exists [file rootname $report_db].spef]} {
    set report_spef [file rootname $report_db].spef
}

# Read the views of both corners and the database
set_thread_count $threads
if {[catch {read_corner_views} message]} {
    stop $message
}
puts "clock report: reading $report_db"
if {[catch {read_db $report_db} message]} {
    stop "cannot read $report_db: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$report_db holds no block"
}

# Read the functional SDC on the built tree
set ::clock_tree_built 1
set flow_sdc $repo_dir/flow/constraints/func.sdc
puts "clock report: reading $flow_sdc"
if {[catch {read_flow_sdc} message]} {
    stop $message
}
set_propagated_clock [all_clocks]

# Estimate clock wires on the trunk layers, as the stages do
source $platform_dir/setRC.tcl
set_clock_layers

# Read or estimate the parasitics
if {$report_spef ne ""} {
    set parasitics "SPEF $report_spef"
    puts "clock report: reading $report_spef"
    # Stop on any SPEF warning, because a SPEF of another database is read
    # with a warning for every net it does not match and times the rest.
    utl::teeStringBegin
    set status [catch {read_spef $report_spef} message]
    set messages [utl::teeStringEnd]
    if {$status} {
        stop "cannot read $report_spef: $message"
    }
    set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $messages]
    if {[llength $warnings] > 0} {
        stop "$report_spef has [llength $warnings] warning(s), first: [lindex $warnings 0]"
    }
    set net [get_nets llr_ready]
    foreach corner $timing_corners {
        if {[$net wire_capacitance [sta::find_scene $corner] max] <= 0} {
            stop "no wire capacitance on llr_ready at $corner after reading $report_spef"
        }
    }
} else {
    set parasitics "estimate_parasitics -placement"
    puts "clock report: no SPEF beside the database, estimating parasitics from the placement"
    estimate_parasitics -placement
}

# Collect the sink clock pins by class
# Every SRAM and clock gate counts, connected or not, so that a pin cut from
# the tree shows up as a pin without an arrival.
set sinks {}
set register_insts {}
foreach pin [sta::all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    dict set register_insts [$inst getName] 1
    lappend sinks register $pin
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set class sram
        set pin_name clk
    } elseif {[string match ICG* [$master getName]]} {
        set class gate
        set pin_name CLK
    } else {
        continue
    }
    set pin [sta::find_pin "[$inst getName]/$pin_name"]
    if {$pin eq "" || $pin eq "NULL"} {
        stop "no timing pin [$inst getName]/$pin_name"
    }
    lappend sinks $class $pin
}
set sink_counts {register 0 sram 0 gate 0}
foreach {class pin} $sinks {
    dict incr sink_counts $class
}
puts "clock report: [dict get $sink_counts register] register, [dict get $sink_counts sram] SRAM and\
    [dict get $sink_counts gate] clock gate clock pins"
if {[dict get $sink_counts register] == 0} {
    stop "no register clock pins in $report_db"
}
if {[dict get $sink_counts sram] == 0} {
    stop "no SRAM macros in $report_db"
}
set class_names {register+sram registers+SRAM register registers sram {SRAM clk} gate {clock gates}}

# Take each sink's arrival at its active edge
# The arrival is midway between the early and the late latency, as the port
# budgets take the registers' mean.
puts "clock report: timing the clock pins"
sta::worst_slack_cmd max
set missing 0
foreach {class pin} $sinks {
    set vertex [lindex [$pin vertices] 0]
    set edge rise
    if {$class eq "register"} {
        set edge [::clock_arrival::active_edge $vertex]
    }
    set found 0
    if {$edge ne ""} {
        dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge 1] {
            if {$clock ni $report_clocks} {
                continue
            }
            foreach corner $timing_corners {
                if {![dict exists $corners $corner] || ![string is double -strict [dict get $corners $corner]]} {
                    continue
                }
                lappend arrivals($clock,$corner,$class) [list [sta::time_sta_ui [dict get $corners $corner]] [sta::get_full_name $pin]]
                incr found
            }
        }
    }
    if {$found < [llength $timing_corners]} {
        if {$missing < 10} {
            puts "FAIL  clock report: [sta::get_full_name $pin] lacks a clock arrival at [join $timing_corners { or }]"
        }
        incr missing
    }
}
if {$missing > 0} {
    stop "$missing clock pins without an arrival"
}

# Summarize each clock, corner and class
set csv_rows {}
proc add_row {figure clock corner group value} {
    lappend ::csv_rows [join [list $figure $clock $corner $group $value] ,]
}
puts ""
puts [format "%-9s %-8s %-15s %6s %8s %8s %8s %8s" clock corner sinks pins min mean max "skew (ps)"]
set core_skew ""
foreach clock $report_clocks {
    foreach corner $timing_corners {
        if {![info exists arrivals($clock,$corner,register)]} {
            stop "$clock has no register arrivals at $corner"
        }
        set groups {}
        foreach class {register sram gate} {
            if {[info exists arrivals($clock,$corner,$class)]} {
                lappend groups $class $arrivals($clock,$corner,$class)
            }
        }
        if {[info exists arrivals($clock,$corner,sram)]} {
            lappend groups register+sram [concat $arrivals($clock,$corner,register) $arrivals($clock,$corner,sram)]
        }
        foreach {group pins} $groups {
            set pins [lsort -real -index 0 $pins]
            set times [lmap item $pins {lindex $item 0}]
            set low [lindex $times 0]
            set high [lindex $times end]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set skew [expr {$high - $low}]
            set label [dict get $class_names $group]
            puts [format "%-9s %-8s %-15s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner $label \
                [llength $times] $low $mean $high $skew]
            add_row pins $clock $corner $group [llength $times]
            add_row insertion_min_ps $clock $corner $group [format %.1f $low]
            add_row insertion_mean_ps $clock $corner $group [format %.1f $mean]
            add_row insertion_max_ps $clock $corner $group [format %.1f $high]
            add_row skew_ps $clock $corner $group [format %.1f $skew]
            if {$clock eq "core_clk" && $corner eq "SS_aged" && $group eq "register+sram"} {
                set core_skew $skew
                set core_pins [llength $times]
                set core_earliest [lindex $pins 0]
                set core_latest [lindex $pins end]
            }
        }
    }
}

# Count the clock buffers from the clock ports
# The walk passes buffers, inverters and clock gates. A buffer whose output
# is open is one of the tree builder's dummy loads.
set clock_buffers 0
set dummy_loads 0
set pending {}
foreach port $report_clocks {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        stop "no clock port $port"
    }
    lappend pending [$bterm getNet]
}
set seen {}
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $name]} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] < 2} {
                incr dummy_loads
            } else {
                incr clock_buffers
                lappend pending $output
            }
        } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pending [[$inst findITerm GCLK] getNet]
        }
    }
}

# Classify each hold buffer by the endpoints of its chain
# repair_timing -hold names its buffers hold<N>. A chain is followed through
# further hold buffers, and through the buffers and inverters that some
# chains feed, to the first pins of a register, SRAM, clock gate, port or
# logic gate.
proc hold_buffer {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc endpoint_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return sram
    }
    if {[string match ICG* [$master getName]]} {
        return [expr {$pin in {ENA SE} ? "gate" : "other"}]
    }
    if {[dict exists $::register_insts [$inst getName]]} {
        return [expr {$pin eq "SI" ? "scan" : "register"}]
    }
    return other
}

proc chain_classes {inst} {
    global chain_memo
    if {[info exists chain_memo($inst)]} {
        return $chain_memo($inst)
    }
    set classes {}
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            dict set classes port 1
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[hold_buffer $load] || [regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
                foreach class [chain_classes $load] {
                    dict set classes $class 1
                }
            } else {
                dict set classes [endpoint_class $iterm] 1
            }
        }
    }
    set chain_memo($inst) [dict keys $classes]
    return $chain_memo($inst)
}

puts "clock report: following the hold buffer chains"
set hold_classes {sram {SRAM input} scan {scan input} register {register to register} \
    gate {clock gate enable} port {output port} other {other logic}}
set hold_counts [dict map {class label} $hold_classes {expr 0}]
set hold_total 0
set instances 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} {
        continue
    }
    incr instances
    if {![hold_buffer $inst]} {
        continue
    }
    incr hold_total
    set classes [chain_classes $inst]
    if {[llength $classes] == 0} {
        set classes other
    }
    # Count a chain that ends at pins of several kinds under their combination
    set group {}
    foreach class [dict keys $hold_classes] {
        if {$class in $classes} {
            lappend group $class
        }
    }
    dict incr hold_counts [join $group +]
}

puts ""
puts [format "instances        %6d (standard cells and macros, taps and fillers not counted)" $instances]
puts [format "clock buffers    %6d (and %d dummy loads)" $clock_buffers $dummy_loads]
puts [format "hold buffers     %6d, by the pins that their chain ends at" $hold_total]
dict for {group count} $hold_counts {
    set label [join [lmap class [split $group +] {dict get $hold_classes $class}] " + "]
    puts [format "  %6d  %s" $count $label]
    add_row hold_buffers "" "" $group $count
}
add_row hold_buffers "" "" all $hold_total
add_row clock_buffers "" "" "" $clock_buffers
add_row dummy_loads "" "" "" $dummy_loads
add_row instances "" "" "" $instances
puts "parasitics       $parasitics"

# Write the figures for the documents
set stream [open $report_csv w]
puts $stream "figure,clock,corner,group,value"
puts $stream "database,,,,$report_db"
puts $stream "parasitics,,,,$parasitics"
puts $stream [join $csv_rows \n]
close $stream
puts "clock report: wrote $report_csv"

# Compare the core_clk skew with the aim
if {$core_skew eq "" || ![string is double -strict $core_skew]} {
    stop "no core_clk skew over registers and SRAM clock pins at SS_aged"
}
puts [format "core_clk at SS_aged: earliest %s at %.1f ps, latest %s at %.1f ps" \
    [lindex $core_earliest 1] [lindex $core_earliest 0] [lindex $core_latest 1] [lindex $core_latest 0]]
set verdict [expr {$core_skew <= $skew_aim ? "PASS" : "FAIL"}]
# Report a start database without judging it
if {[env_or CLOCK_REPORT_ONLY 0]} {
    set verdict INFO
}
puts [format "%s  core_clk skew at SS_aged %.1f ps over %d register and SRAM clock pins, aim %.0f ps" \
    $verdict $core_skew $core_pins $skew_aim]
exit [expr {$verdict in {PASS INFO} ? 0 : 1}]
