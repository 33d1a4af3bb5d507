# Clock tree synthesis

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
load_corner_stage 3_repair.odb 0
check_macros
set_dont_use $dont_use_cells
set_clock_layers
estimate_parasitics -placement

# Detach the SRAM clock pins
# The tree builder gives macros a tree of their own, which clocked them well
# ahead of the registers, so they are hung on the register tree afterwards.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clock_pins $pin [[$pin getNet] getName]
        $pin disconnect
    }
}
log_step "detached [expr {[llength $sram_clock_pins] / 2}] SRAM clock pins"

# Build the trees
log_step "building the core_clk and buf_clk trees"
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Find the ungated leaf nets of one clock
# A leaf net drives register clock pins, and the walk stops at clock gates so
# that an SRAM never lands behind one.
proc ungated_leaf_nets {root_net} {
    set leaves {}
    set pending [list $root_net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set clocks_registers 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[string match BUF* $name]} {
                # Skip the tree builder's dummy loads, whose outputs are left open
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $name]} {
                set clocks_registers 1
            }
        }
        if {$clocks_registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Hang each SRAM on the nearest ungated leaf of its clock
foreach {pin net_name} $sram_clock_pins {
    set leaves [ungated_leaf_nets [$block findNet $net_name]]
    if {[llength $leaves] == 0} {
        error "no ungated leaf net under $net_name"
    }
    set box [$pin getBBox]
    set best ""
    set best_distance 0
    foreach net $leaves {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set driver_box [$driver getBBox]
        set distance [expr {abs([$driver_box xCenter] - [$box xCenter]) + abs([$driver_box yCenter] - [$box yCenter])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $pin connect $best
    log_step [format "%s/clk on %s, %.1f um from its driver" [[$pin getInst] getName] [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

proc report_sram_clock {name} {
    set vertex [lindex [[get_pins $name/clk] vertices] 0]
    set early [sta::time_sta_ui [[sta::vertex_worst_arrival_path $vertex min] arrival]]
    set late [sta::time_sta_ui [[sta::vertex_worst_arrival_path $vertex max] arrival]]
    puts [format "SRAM clock %-28s early %6.1f late %6.1f ps" $name $early $late]
}

# Read the SDC again on the built tree
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
log_step "tree built, before repair"
report_corners
foreach {pin net_name} $sram_clock_pins {
    report_sram_clock [[$pin getInst] getName]
}

# Repair setup, then hold on every corner
log_step "repairing setup on SS_aged"
repair_timing -setup -setup_margin 0 -repair_tns 100
log_step "repairing hold"
repair_timing -hold -hold_margin $hold_margin

log_step "legalizing"
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
check_constrained

estimate_parasitics -placement
save_stage 4_cts
write_def $pnr_dir/4_cts.def

# Report the tree
set report $pnr_dir/4_cts.rpt
log_step "writing $report"
utl::teeFileBegin $report
report_slvt_share
report_corners
foreach {pin net_name} $sram_clock_pins {
    report_sram_clock [[$pin getInst] getName]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
utl::teeFileEnd
