# Clock tree synthesis

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
load_corner_stage 3_repair.odb 0
check_macros
set_dont_use $dont_use_cells
set_clock_layers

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
    -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none

# Find the nets that carry one clock ungated
# The walk passes buffers only and stops at clock gates, so that an SRAM never
# lands behind one.
proc ungated_nets {root_net} {
    set found {}
    set pending [list $root_net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                # Skip the tree builder's dummy loads, whose outputs are left open
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $found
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

# Add a clock buffer in front of the SRAM clock pin, outside the halo
proc add_sram_buffer {pin master input output suffix} {
    global macro_halo site_width
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set macro [$pin getInst]
    set base [string map {. _} [$macro getName]]
    set buffer [odb::dbInst_create $block $master "sram_clkbuf_${base}_$suffix"]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set box [$pin getBBox]
    set macro_box [$macro getBBox]
    set gap [expr {round(2 * $macro_halo * $dbu)}]
    if {2 * [$box xCenter] < [$macro_box xMin] + [$macro_box xMax]} {
        set x [expr {[$macro_box xMin] - $gap - [$master getWidth]}]
    } else {
        set x [expr {[$macro_box xMax] + $gap}]
    }
    set site [expr {round($site_width * $dbu)}]
    $buffer setLocation [expr {$x - $x % $site}] [$box yCenter]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Measure the register latency on the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]

# Bring the tree's clock slew under the limit before the SRAM taps are measured
repair_clock_slew 6
write_db $pnr_dir/4_cts_tree.odb

# Tap each SRAM onto an ungated clock net
# The tap must be early enough for a chain of small buffers, grown in front
# of the SRAM, to bring it to the mean register latency. Among such nets the
# one nearest the pin wins, with each picosecond of lead counted as 0.1 um.
# The lead is weighed lightly because a long wire from a distant tap adds
# delay that the chain cannot take back.
set target [mean_clock_arrival core_clk SS_aged]
log_step [format "mean register latency of core_clk at SS_aged %.1f ps" $target]
set chain_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
# The head buffer drives the SRAM clock pin, whose 25 fF needs a BUFx12 to stay within the slew limit.
set sram_master [[ord::get_db] findMaster [lindex $clock_buffers 2]]
set tap_lead 20.0
set lead_weight 0.1
set tap_nets {}
foreach net [ungated_nets [$block findNet core_clk]] {
    set driver [net_driver $net]
    if {[llength [$net getBTerms]] > 0 || $driver eq "NULL"} {
        continue
    }
    set arrival [pin_clock_arrival [[$driver getInst] getName]/Y]
    if {$arrival <= $target - $tap_lead} {
        lappend tap_nets $net $arrival
    }
}
log_step "[expr {[llength $tap_nets] / 2}] clock nets arrive early enough for an SRAM tap"
set sram_heads {}
foreach {pin net_name} $sram_clock_pins {
    set box [$pin getBBox]
    set best ""
    set best_score 0
    foreach {net arrival} $tap_nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set sink_box [$iterm getBBox]
            set distance [expr {(abs([$sink_box xCenter] - [$box xCenter]) + abs([$sink_box yCenter] - [$box yCenter])) / double($dbu)}]
            set score [expr {$distance + $lead_weight * ($target - $arrival)}]
            if {$best eq "" || $score < $best_score} {
                set best $net
                set best_score $score
                set best_distance $distance
                set best_arrival $arrival
            }
        }
    }
    if {$best eq ""} {
        error "no clock net arrives early enough to tap [[$pin getInst] getName]/clk"
    }
    set clock_net [odb::dbNet_create $block "sram_clk_[string map {. _} [[$pin getInst] getName]]"]
    $clock_net setSigType CLOCK
    $pin connect $clock_net
    set head [add_sram_buffer $pin $sram_master $best $clock_net [incr ::sram_buffer_count]]
    lappend sram_heads $pin $head $best
    log_step [format "%s/clk tapped from %s at %.1f ps, %.1f um away" [[$pin getInst] getName] [$best getName] \
        $best_arrival $best_distance]
}

# Grow the chain in two steps
# One buffer measures a stage's delay, and the rest are added at once, because
# every timing update on the full design takes about a minute.
proc grow_chains {heads counts master} {
    set block [ord::get_db_block]
    set grown {}
    foreach {pin head tap} $heads count $counts {
        for {set i 0} {$i < $count} {incr i} {
            set stage_net [odb::dbNet_create $block "[$head getName]_in"]
            $stage_net setSigType CLOCK
            [$head findITerm A] connect $stage_net
            set head [add_sram_buffer $pin $master $tap $stage_net [incr ::sram_buffer_count]]
        }
        lappend grown $pin $head $tap
    }
    return $grown
}

estimate_parasitics -placement
set before {}
foreach {pin head tap} $sram_heads {
    lappend before [sram_clock_arrival $pin]
}
set sram_heads [grow_chains $sram_heads [lrepeat [expr {[llength $sram_heads] / 3}] 1] $chain_master]
estimate_parasitics -placement
set counts {}
foreach {pin head tap} $sram_heads arrival_before $before {
    set arrival [sram_clock_arrival $pin]
    set stage [expr {max(5.0, $arrival - $arrival_before)}]
    set count [expr {max(0, min(16, round(($target - $arrival) / $stage)))}]
    log_step [format "%s/clk at %.1f ps, %.1f ps a stage, %d more stages" [[$pin getInst] getName] $arrival $stage $count]
    lappend counts $count
}
set sram_heads [grow_chains $sram_heads $counts $chain_master]
estimate_parasitics -placement
foreach {pin head tap} $sram_heads {
    log_step [format "%s/clk arrives at %.1f ps" [[$pin getInst] getName] [sram_clock_arrival $pin]]
}

# Read the SDC again on the built tree
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
log_step "tree built, before repair"
report_corners
puts [clock_slew_summary]
report_paths -path_delay max -group_path_count 10 -format end
report_paths -path_delay max -group_path_count 2 -digits 1
report_paths -path_delay min -group_path_count 10 -format end

# Repair setup, then hold on every corner
# Buffering is left out of the setup repair because the worst paths start at
# test_mode, whose tree of some 12,000 loads stalled it for over six minutes
# without a single move. Buffer removal is left out too, because it stripped
# that tree and left 200 ps slews. Sizing alone serves the functional paths.
log_step "repairing setup on SS_aged"
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal

# Repair slew again before hold, because the SRAM chains load the clock nets
# and a split moves latency
repair_clock_slew 3
log_step "repairing slew and capacitance"
repair_design -slew_margin 20 -cap_margin 20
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
set clock_slew [clock_slew_summary]
utl::teeFileBegin $report
report_slvt_share
report_corners
puts $clock_slew
puts [format "core_clk mean register latency at SS_aged %.1f ps" [mean_clock_arrival core_clk SS_aged]]
foreach {pin net_name} $sram_clock_pins {
    puts [format "SRAM clock %-28s %6.1f ps at SS_aged" [[$pin getInst] getName] [sram_clock_arrival $pin]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_paths -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_paths -path_delay min -group_path_count 5 -digits 1
utl::teeFileEnd
