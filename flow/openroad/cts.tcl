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

# Balance the gated branches
# The tree builder balances each clock gate's subtree on its own but not the
# gates against each other: in run base-9 the mean register latency under
# the 105 core_clk gates ranged from 302 to 417 ps at SS_aged, which gave
# 146 ps of skew and most of the 10,475 hold buffers. Each gate, and each
# leaf buffer of ungated registers, is taken as a group, and a chain of small
# buffers in front of the group's head brings its mean latency up to a
# common target. The target is the latest group mean once the latest 1% of
# registers are set aside, so that one far-flung gate does not delay all
# the others.
proc clock_group_head {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set first ""
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst findITerm CLK]
        }
        if {![string match BUF* $master]} {
            return ""
        }
        if {$first eq ""} {
            set first [$inst findITerm A]
        }
        set net [[$inst findITerm A] getNet]
    }
    return $first
}

proc clock_groups {clock corner} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $latencies $clock]} {
        error "no register latency for $clock"
    }
    set groups {}
    dict for {pin corners} [dict get $latencies $clock] {
        set head [clock_group_head $pin]
        if {$head eq ""} {
            continue
        }
        dict lappend groups $head [sta::time_sta_ui [dict get $corners $corner]]
    }
    return $groups
}

# Keep a head only if its output drives nothing but this group's registers
proc group_head_usable {head} {
    set inst [$head getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return 1
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        # An SRAM's tap buffer may hang on a leaf, since its chain is grown to
        # the target after the balancing. The tree builder's dummy loads,
        # whose outputs are left open, kept every ungated leaf of run full-9
        # out of the balancing, 35 ps ahead of the target.
        set load [$iterm getInst]
        if {[string match sram_clkbuf_* [$load getName]]} {
            continue
        }
        set load_output [$load findITerm Y]
        if {$load_output ne "NULL" && [$load_output getNet] eq "NULL"} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]] || [string match BUF* [$master getName]]} {
            return 0
        }
    }
    return 1
}

proc add_head_delay {head count master} {
    global site_width
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set location [[$head getInst] getLocation]
    set site [expr {round($site_width * $dbu)}]
    for {set i 0} {$i < $count} {incr i} {
        set index [incr ::gate_delay_count]
        set buffer [odb::dbInst_create $block $master "clkbuf_balance_$index"]
        set net [odb::dbNet_create $block "clknet_balance_$index"]
        $net setSigType CLOCK
        set input [$head getNet]
        $head disconnect
        $head connect $net
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $net
        set x [lindex $location 0]
        $buffer setLocation [expr {$x - $x % $site}] [lindex $location 1]
        $buffer setPlacementStatus PLACED
        set head [$buffer findITerm A]
    }
}

# Give a register on a trunk net a leaf buffer of its own
# A register whose clock pin shares a net with buffers or clock gates has
# that net's driver as its group head, which the balancing cannot delay
# without delaying the whole subtree. In run rel-7 err_packet hung so on a
# BUFx16f trunk buffer and stayed 62 ps ahead of the other port registers at
# SS_aged. Such a register gets a buffer at its own pin, which then heads a
# group of one that the balancing can bring to the target.
proc isolate_trunk_registers {master} {
    global site_width
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site [expr {round($site_width * $dbu)}]
    set isolated 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [net_driver $net] eq "NULL"} {
            continue
        }
        set registers {}
        set trunk 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set load_master [$load getMaster]
            set load_output [$load findITerm Y]
            if {[string match sram_clkbuf_* [$load getName]]
                || ($load_output ne "NULL" && [$load_output getNet] eq "NULL")} {
                continue
            }
            if {[$load_master isBlock] || [string match ICG* [$load_master getName]]
                || [string match BUF* [$load_master getName]]} {
                set trunk 1
            } else {
                lappend registers $iterm
            }
        }
        if {!$trunk} {
            continue
        }
        foreach iterm $registers {
            set index [incr ::isolate_count]
            set buffer [odb::dbInst_create $block $master "clkbuf_isolate_$index"]
            set output [odb::dbNet_create $block "clknet_isolate_$index"]
            $output setSigType CLOCK
            $iterm disconnect
            $iterm connect $output
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            set location [[$iterm getInst] getLocation]
            set x [lindex $location 0]
            $buffer setLocation [expr {$x - $x % $site}] [lindex $location 1]
            $buffer setPlacementStatus PLACED
            log_step "[[$iterm getInst] getName] hangs on trunk net [$net getName]: leaf buffer clkbuf_isolate_$index"
            incr isolated
        }
    }
    log_step "$isolated registers on trunk nets given a leaf buffer"
}

proc group_means {groups} {
    set means {}
    dict for {head values} $groups {
        dict set means $head [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    }
    return $means
}

# Bring the leaves under each clock gate to its latest leaf
# The gate groups are balanced as wholes, so a leaf net that the slew repair
# split carries its registers a stage behind the rest of its gate: on the
# tree stage of rel-7's placement the leaves under u_lane1.u_state.u_stage8
# spread over 49.0 ps at SS_aged. Each leaf buffer under a gate that leads
# the gate's latest leaf by half a stage or more gets a chain of small
# buffers in front of it, in up to three rounds sized as in the balancing.
proc clock_leaf_groups {clock corner} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set gates {}
    dict for {pin corners} [dict get $latencies $clock] {
        set head [clock_group_head $pin]
        if {$head eq "" || ![string match ICG* [[[$head getInst] getMaster] getName]]} {
            continue
        }
        set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set leaf [[$driver getInst] findITerm A]
        dict set gates $head $leaf [concat [expr {[dict exists $gates $head $leaf] ? [dict get $gates $head $leaf] : {}}] \
            [sta::time_sta_ui [dict get $corners $corner]]]
    }
    return $gates
}

proc balance_clock_leaves {clock corner master} {
    set stage 18.0
    set added 0
    set targets {}
    for {set round 1} {$round <= 3} {incr round} {
        set gates [clock_leaf_groups $clock $corner]
        set counts {}
        set spread 0.0
        dict for {gate leaves} $gates {
            set means [group_means $leaves]
            # The target stays the latest leaf of the first round, so that a
            # leaf that a stage took past it is not chased by the others.
            if {![dict exists $targets $gate]} {
                dict set targets $gate [tcl::mathfunc::max {*}[dict values $means]]
            }
            set latest [dict get $targets $gate]
            set spread [expr {max($spread, [tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]])}]
            dict for {leaf mean} $means {
                set lead [expr {$latest - $mean}]
                if {$lead < 0.5 * $stage} {
                    continue
                }
                set count [expr {max(1, min(int($lead / 15.0), round($lead / $stage)))}]
                dict set counts $leaf [list $count $mean]
                add_head_delay $leaf $count $master
                incr added $count
            }
        }
        log_step [format "%s leaves round %d: %d gates, widest leaf spread %.1f ps, %d leaves delayed" \
            $clock $round [dict size $gates] $spread [dict size $counts]]
        if {[dict size $counts] == 0} {
            break
        }
        estimate_parasitics -placement
        # Measure the stage on the delayed leaves, as the balancing does
        set after {}
        dict for {gate leaves} [clock_leaf_groups $clock $corner] {
            set after [dict merge $after [group_means $leaves]]
        }
        set measured {}
        dict for {leaf item} $counts {
            lassign $item count mean
            if {[dict exists $after $leaf]} {
                lappend measured [expr {([dict get $after $leaf] - $mean) / $count}]
            }
        }
        if {[llength $measured] > 0} {
            set stage [expr {max(8.0, [lindex [lsort -real $measured] [expr {[llength $measured] / 2}]])}]
        }
    }
    log_step "$clock: $added delay buffers in front of leaf buffers under clock gates"
}

proc balance_clock_groups {clock corner master} {
    set groups [clock_groups $clock $corner]
    set means [group_means $groups]
    set weighted {}
    set registers 0
    dict for {head mean} $means {
        set count [llength [dict get $groups $head]]
        lappend weighted [list $mean $count]
        incr registers $count
    }
    set target 0
    set late 0
    foreach item [lsort -real -decreasing -index 0 $weighted] {
        lassign $item mean count
        set target $mean
        incr late $count
        if {$late > 0.01 * $registers} {
            break
        }
    }
    log_step [format "%s: %d groups, %d registers, target %.1f ps at %s" $clock [dict size $means] $registers $target $corner]

    # Add buffers in rounds, each sized on the stage delay measured so far
    # A group is never given more stages than its lead over the target allows
    # at 15 ps a stage, so a stage that measures short cannot overshoot.
    set stage 18.0
    set added 0
    set heads {}
    for {set round 1} {$round <= 3} {incr round} {
        set counts {}
        dict for {head mean} $means {
            set lead [expr {$target - $mean}]
            if {$lead < 0.5 * $stage || ![group_head_usable $head]} {
                continue
            }
            set count [expr {max(1, min(int($lead / 15.0), round($lead / $stage)))}]
            add_head_delay $head $count $master
            dict set counts $head $count
            incr added $count
        }
        if {[dict size $counts] == 0} {
            break
        }
        estimate_parasitics -placement
        set after [group_means [clock_groups $clock $corner]]
        set measured {}
        dict for {head count} $counts {
            if {![dict exists $after $head]} {
                error "group of [[$head getInst] getName] lost its registers"
            }
            lappend measured [expr {([dict get $after $head] - [dict get $means $head]) / $count}]
        }
        set stage [expr {max(8.0, [lindex [lsort -real $measured] [expr {[llength $measured] / 2}]])}]
        set means $after
        set values [dict values $means]
        log_step [format "%s round %d: %d buffers on %d groups, %.1f ps a stage, group means %.1f to %.1f ps" \
            $clock $round [tcl::mathop::+ {*}[dict values $counts]] [dict size $counts] $stage \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    log_step "$clock: $added delay buffers in front of clock gates and leaf buffers"
}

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

# Balance with the SRAM taps in place
# The taps load the nets that they hang on: in run full-9 the four gates
# behind delaynet_13_core_clk, tapped for u_lb1 and u_lb3 after the
# balancing, came out 40 to 50 ps after the target on 4_cts.odb. The groups
# are balanced once the tap buffers are connected, and the SRAM chains are
# grown to the mean latency after that.
set balance_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
isolate_trunk_registers $balance_master
# Repair the slew that the tap buffers brought before the balancing, since a
# split after it moves whole groups a stage later: in trial t8 on rel-7's
# placement the repair after the balancing split delaynet_32_core_clk under
# the u_lb1 and u_lb3 taps, and the gate u_ingest.u_head_gate, balanced on
# that net, ended 45 ps after the target with its 11 registers.
repair_clock_slew 2
foreach clock {core_clk buf_clk} {
    balance_clock_leaves $clock SS_aged $balance_master
}
foreach clock {core_clk buf_clk} {
    balance_clock_groups $clock SS_aged $balance_master
}
repair_clock_slew 2
set target [mean_clock_arrival core_clk SS_aged]
log_step [format "mean register latency of core_clk at SS_aged after balancing %.1f ps" $target]

# Grow the chain in two steps
# One buffer measures a stage's delay, and the rest are added at once, because
# every timing update on the full design takes about a minute. Each new
# buffer goes on the net that drives the chain's head at that moment, which
# is not the tap net once the slew repair after the balancing has split the
# tap: in run rel-7 delaynet_32_core_clk was split under the heads of u_lb1
# and u_lb3, their first chain buffers went back onto the tap net and passed
# the split buffer by, which left clkbuf_slew_53 with no load and measured a
# stage as under 5 ps, and the two SRAMs got 14 and 15 more stages of some
# 18 ps (609 and 626 ps against a target of 416 ps). A stage is also taken
# as at least 15 ps, the floor that the balancing uses for the same buffer.
proc grow_chains {heads counts master} {
    set block [ord::get_db_block]
    set grown {}
    foreach {pin head tap} $heads count $counts {
        for {set i 0} {$i < $count} {incr i} {
            set input [[$head findITerm A] getNet]
            set stage_net [odb::dbNet_create $block "[$head getName]_in"]
            $stage_net setSigType CLOCK
            [$head findITerm A] connect $stage_net
            set head [add_sram_buffer $pin $master $input $stage_net [incr ::sram_buffer_count]]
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
    set stage [expr {max(15.0, $arrival - $arrival_before)}]
    # At most 24 more stages: with the leaves balanced the target rose to
    # some 450 ps, and in trial t8 the SRAM tapped at 106.5 ps needed 17.
    set count [expr {max(0, min(24, round(($target - $arrival) / $stage)))}]
    log_step [format "%s/clk at %.1f ps, %.1f ps a stage, %d more stages" [[$pin getInst] getName] $arrival $stage $count]
    lappend counts $count
}
set sram_heads [grow_chains $sram_heads $counts $chain_master]
estimate_parasitics -placement
foreach {pin head tap} $sram_heads {
    log_step [format "%s/clk arrives at %.1f ps" [[$pin getInst] getName] [sram_clock_arrival $pin]]
}

# Order the scan chains by leaf buffer
set scan_step order
source $flow_dir/scan.tcl
order_scan_chains_by_leaf

check_clock_buffer_loads
# Save the tree for the repairs
# The chains were rewired and buffers removed under the live timer, which
# left the resizer with stale pins (repair_design stopped on signal 11), so
# the repairs start from a fresh session.
save_stage 4_cts_built
