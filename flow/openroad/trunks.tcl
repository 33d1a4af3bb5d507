# Clock trunk routing

# Margin of the M2 to M5 window around each trunk pin. The layer check
# allows 1.0 um, and the window leaves room for a via stack up to M6. Nets
# routed again get smaller windows, which leave other trunks less room to
# drop into.
set trunk_window_um 0.8
set trunk_retry_window_um 0.5
set trunk_window_gap_um 0.1
set trunk_blocked_layers {M2 M3 M4 M5}
# Allowance of the layer check around a pin
set trunk_pin_access_um 1.0
set trunk_route_passes 24
# Nets routed again together keep this far apart at their pins
set trunk_group_spacing_um 3.0
set clock_ports {core_clk buf_clk}

# Walk the clock network from the clock ports
# A net that reaches a register or SRAM clock pin is a leaf, every other
# net of the network belongs to a trunk. This is the walk of
# scripts/check_clock_layers.tcl.
proc trunk_register_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return [expr {[[$iterm getMTerm] getName] eq "clk"}]
    }
    return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]}]
}

proc trunk_next_net {iterm} {
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match BUF* $name] || [string match INV* $name]} {
        return [[$inst findITerm Y] getNet]
    }
    if {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        return [[$inst findITerm GCLK] getNet]
    }
    return NULL
}

proc clock_trunk_nets {} {
    global clock_ports
    set block [ord::get_db_block]
    set pending {}
    foreach port $clock_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "clock port $port is missing"
        }
        lappend pending [$bterm getNet]
    }
    set seen [dict create]
    set trunks {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[trunk_register_pin $iterm]} {
                set leaf 1
            }
            lappend pending [trunk_next_net $iterm]
        }
        if {!$leaf} {
            lappend trunks $net
        }
    }
    return $trunks
}

# List the pin boxes of the given nets, each with its net, cell and window
proc trunk_pin_windows {nets margin} {
    set die [[ord::get_db_block] getDieArea]
    set windows {}
    foreach net $nets {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [list [[$iterm getInst] getName] [$iterm getBBox]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [list "" [$bterm getBBox]]
        }
        foreach item $pins {
            lassign $item inst box
            set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend windows [list [$net getName] $inst $pin [list [expr {max([$die xMin], [$box xMin] - $margin)}] \
                [expr {max([$die yMin], [$box yMin] - $margin)}] \
                [expr {min([$die xMax], [$box xMax] + $margin)}] \
                [expr {min([$die yMax], [$box yMax] + $margin)}]]]
        }
    }
    return $windows
}

# Cut overlapping windows of the same net or the same cell apart
# A wire could otherwise run on M2 to M5 from one pin's window into the next
# one and leave the allowance of both pins, and the windows of a buffer's
# input and output, which belong to two trunk nets, joined those of its
# neighbours. Two windows are split halfway between their pins, along the
# axis on which the pins lie further apart, and a gap is left between them.
# Windows are never cut into their own pin. Other windows are left as they
# are, because cutting every pair apart left narrow windows in dense parts
# of the tree, and the router then made several thousand markers at their
# edges.
proc trunk_separate_windows {windows gap} {
    set windows [lsort -integer -index {3 0} $windows]
    set lefts [lmap item $windows {lindex $item 3 0}]
    set rights [lmap item $windows {lindex $item 3 2}]
    set count [llength $windows]
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {[lindex $lefts $j] >= [lindex $rights $i] + $gap} {
                break
            }
            lassign [lindex $windows $i] net_a inst_a pin_a window_a
            lassign [lindex $windows $j] net_b inst_b pin_b window_b
            if {$net_a ne $net_b && ($inst_a eq "" || $inst_a ne $inst_b)} {
                continue
            }
            # Windows that merely touch, after cuts against other windows, still join
            if {[lindex $window_b 1] >= [lindex $window_a 3] + $gap || [lindex $window_a 1] >= [lindex $window_b 3] + $gap ||
                [lindex $window_b 0] >= [lindex $window_a 2] + $gap || [lindex $window_a 0] >= [lindex $window_b 2] + $gap} {
                continue
            }
            set best_axis -1
            set best_space 0
            foreach axis {0 1} {
                set space [expr {max([lindex $pin_b $axis] - [lindex $pin_a [expr {$axis + 2}]], \
                    [lindex $pin_a $axis] - [lindex $pin_b [expr {$axis + 2}]])}]
                if {$space > $best_space} {
                    set best_axis $axis
                    set best_space $space
                }
            }
            if {$best_axis < 0} {
                continue
            }
            # Put the lower pin first on the chosen axis
            set low_first [expr {[lindex $pin_a $best_axis] < [lindex $pin_b $best_axis]}]
            if {!$low_first} {
                lassign [list $net_a $inst_a $pin_a $window_a $net_b $inst_b $pin_b $window_b] \
                    net_b inst_b pin_b window_b net_a inst_a pin_a window_a
            }
            set high_side [expr {$best_axis + 2}]
            set middle [expr {([lindex $pin_a $high_side] + [lindex $pin_b $best_axis]) / 2}]
            set half [expr {min($gap, $best_space) / 2}]
            lset window_a $high_side [expr {min([lindex $window_a $high_side], $middle - $half)}]
            lset window_b $best_axis [expr {max([lindex $window_b $best_axis], $middle + $half)}]
            if {$low_first} {
                lset windows $i [list $net_a $inst_a $pin_a $window_a]
                lset windows $j [list $net_b $inst_b $pin_b $window_b]
            } else {
                lset windows $i [list $net_b $inst_b $pin_b $window_b]
                lset windows $j [list $net_a $inst_a $pin_a $window_a]
            }
        }
    }
    return [lmap item $windows {lindex $item 3}]
}

# Cover the die with rectangles that leave out every window
# The die is cut into strips at every window edge, and neighbouring strips
# with the same gaps are merged.
proc trunk_window_complement {windows} {
    set die [[ord::get_db_block] getDieArea]
    set ys [list [$die yMin] [$die yMax]]
    foreach window $windows {
        lappend ys [lindex $window 1] [lindex $window 3]
    }
    set ys [lsort -integer -unique $ys]
    set by_bottom [lsort -integer -index 1 $windows]
    set next 0
    set active {}
    set rects {}
    set strip_cuts {}
    set strip_bottom [$die yMin]
    for {set i 0} {$i < [llength $ys] - 1} {incr i} {
        set y1 [lindex $ys $i]
        while {$next < [llength $by_bottom] && [lindex $by_bottom $next 1] <= $y1} {
            lappend active [lindex $by_bottom $next]
            incr next
        }
        set active [lmap window $active {expr {[lindex $window 3] > $y1 ? $window : [continue]}}]

        # Take the free x spans of this strip
        set cuts {}
        set x [$die xMin]
        foreach window [lsort -integer -index 0 $active] {
            lassign $window wx1 - wx2
            if {$wx1 > $x} {
                lappend cuts $x $wx1
            }
            set x [expr {max($x, $wx2)}]
        }
        if {$x < [$die xMax]} {
            lappend cuts $x [$die xMax]
        }

        if {$cuts ne $strip_cuts} {
            foreach {x1 x2} $strip_cuts {
                lappend rects [list $x1 $strip_bottom $x2 $y1]
            }
            set strip_cuts $cuts
            set strip_bottom $y1
        }
    }
    foreach {x1 x2} $strip_cuts {
        lappend rects [list $x1 $strip_bottom $x2 [$die yMax]]
    }
    return $rects
}

# Record a wire as its raw opcodes and operands
proc trunk_wire_print {wire} {
    set print {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend print [$wire getOpcode $index] [$wire getData $index]
    }
    return $print
}

# Copy the routed wire of a net into special wiring
# Segments and vias are taken from the wire's own shapes. The router's
# patches cannot be read through the decoder from Tcl (getRect takes output
# arguments), so their offsets are read from the operands that follow the
# patch opcode, which hold them relative to the last point.
proc copy_wire_to_special {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set path_start 1
    set x 0
    set y 0
    set boxes 0
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        set id [$decoder getJunctionId]
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_VWIRE {
                set path_start 1
            } \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT {
                set path_start 0
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                lassign [$decoder getPoint] x y
                if {$path_start} {
                    set path_start 0
                    continue
                }
                set shape [$wire getShape $id]
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                incr boxes
            } \
            $odb::dbWireDecoder_TECH_VIA {
                odb::dbSBox_create $swire [$decoder getTechVia] $x $y NONE
                incr boxes
            } \
            $odb::dbWireDecoder_VIA {
                odb::dbSBox_create $swire [$decoder getVia] $x $y NONE
                incr boxes
            } \
            $odb::dbWireDecoder_RECT {
                odb::dbSBox_create $swire [$decoder getLayer] \
                    [expr {$x + [$wire getData $id]}] [expr {$y + [$wire getData [expr {$id + 1}]]}] \
                    [expr {$x + [$wire getData [expr {$id + 2}]]}] [expr {$y + [$wire getData [expr {$id + 3}]]}] NONE
                incr boxes
            }
    }
    return $boxes
}

# List the trunk nets with a wire below M6 away from their own pins
# The wire is read as scripts/check_clock_layers.tcl reads it: centre lines
# of segments, and a patch as a point, must lie within the allowance of one
# pin of the net.
proc trunk_low_nets {nets} {
    global clock_trunk_min_layer trunk_pin_access_um
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set allowance [expr {round($trunk_pin_access_um * [$block getDbUnitsPerMicron])}]
    set trunk_level [[$tech findLayer $clock_trunk_min_layer] getRoutingLevel]
    set low {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set boxes {}
        foreach box [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]] {
            lappend boxes [list [expr {[$box xMin] - $allowance}] [expr {[$box yMin] - $allowance}] \
                [expr {[$box xMax] + $allowance}] [expr {[$box yMax] + $allowance}]]
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set layer NULL
        set last {}
        set found 0
        while {!$found} {
            set opcode [$decoder next]
            if {$opcode == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            set segment {}
            switch -- $opcode \
                $odb::dbWireDecoder_PATH - \
                $odb::dbWireDecoder_JUNCTION - \
                $odb::dbWireDecoder_SHORT - \
                $odb::dbWireDecoder_VWIRE {
                    set layer [$decoder getLayer]
                    set last {}
                } \
                $odb::dbWireDecoder_POINT - \
                $odb::dbWireDecoder_POINT_EXT {
                    set point [lrange [$decoder getPoint] 0 1]
                    if {[llength $last] == 2} {
                        set segment [concat $last $point]
                    }
                    set last $point
                } \
                $odb::dbWireDecoder_TECH_VIA - \
                $odb::dbWireDecoder_VIA {
                    set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
                    set layer [expr {[[$via getBottomLayer] getName] eq [$layer getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
                } \
                $odb::dbWireDecoder_RECT {
                    if {[llength $last] == 2} {
                        set segment [concat $last $last]
                    }
                }
            if {[llength $segment] == 0 || [$layer getRoutingLevel] == 0 || [$layer getRoutingLevel] >= $trunk_level} {
                continue
            }
            lassign $segment x1 y1 x2 y2
            set inside 0
            foreach box $boxes {
                lassign $box bx1 by1 bx2 by2
                if {min($x1, $x2) >= $bx1 && max($x1, $x2) <= $bx2 && min($y1, $y2) >= $by1 && max($y1, $y2) <= $by2} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                set found 1
            }
        }
        if {$found} {
            lappend low $net
        }
    }
    return $low
}

# Drop the access points stored by an earlier router run
# After a database with stored access points was read and nets were set
# special, the router stopped at the end of its run in
# odb::dbITerm::setAccessPoint (signal 11), so every stored access point is
# removed before the router runs. It computes them again.
proc trunk_clear_access_points {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    foreach access_point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $access_point
    }
}

# Make the detailed router read the database afresh
# A second detailed_route in one session keeps the router's own copy of the
# design and missed the nets set special or back and the blockages taken
# away (78,843 special nets and 112,396 blockages were still seen by the
# main route after the trunk route). pin_access reads the whole design again.
proc trunk_reload_router {} {
    pin_access
}

# Route the given nets alone, with M2 to M5 open only around their pins
# Routed nets are held as special wiring and unrouted nets are set aside as
# special nets, both without guides, because a special net with guides stops
# the router (DRT-0218). The router deletes the wire of every special net,
# so a held net's own wire is detached from it until the router is done.
proc route_trunks_alone {nets drc_report end_iteration window_um} {
    global trunk_window_gap_um trunk_blocked_layers
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]

    # Hold the routed nets and set the others aside
    set selected [dict create]
    foreach net $nets {
        dict set selected [$net getName] 1
    }
    set held {}
    set parked {}
    set boxes 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $selected [$net getName]]} {
            continue
        }
        $net clearGuides
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr boxes [copy_wire_to_special $net]
            $wire detach
            lappend held [list $net $wire]
        } else {
            lappend parked $net
        }
        $net setSpecial
    }
    log_step "[llength $nets] trunk nets to route, [llength $held] routed nets held with $boxes shapes, [llength $parked] nets set aside"

    # Block the lower layers outside the pin windows
    set windows [trunk_pin_windows $nets [expr {round($window_um * $dbu)}]]
    set windows [trunk_separate_windows $windows [expr {round($trunk_window_gap_um * $dbu)}]]
    set rects [trunk_window_complement $windows]
    set obstructions {}
    foreach layer_name $trunk_blocked_layers {
        set layer [$tech findLayer $layer_name]
        foreach rect $rects {
            set obstruction [odb::dbObstruction_create $block $layer {*}$rect]
            # Keep the spacing to a die-sized blockage at the minimum width rule
            $obstruction setEffectiveWidth [$layer getWidth]
            lappend obstructions $obstruction
        }
    }
    log_step "blocked $trunk_blocked_layers outside [llength $windows] pin windows, [llength $rects] rectangles a layer"

    trunk_clear_access_points
    trunk_reload_router
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $end_iteration

    # Take the blockages away and bring the other nets back
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    foreach item $held {
        lassign $item net wire
        $net destroySWires
        $net clearSpecial
        $wire attach $net
    }
    foreach net $parked {
        $net clearSpecial
    }
}

# Record the route guides of the given nets
# write_guides and read_guides keep only the layer and box of a guide, and
# the router stopped on guides read back that way (DRT-0216 on the ports,
# then DRT-0218), so the guides are kept with all their fields.
proc trunk_save_guides {nets} {
    set saved [dict create]
    foreach net $nets {
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        dict set saved [$net getName] $guides
    }
    return $saved
}

proc trunk_restore_guides {saved} {
    set block [ord::get_db_block]
    set box [odb::new_Rect 0 0 0 0]
    dict for {name guides} $saved {
        set net [$block findNet $name]
        $net clearGuides
        foreach item $guides {
            lassign $item layer via_layer x1 y1 x2 y2 congested jumper term
            $box init $x1 $y1 $x2 $y2
            set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $term
        }
    }
}

# Pick nets whose pins lie apart from the pins of every other net picked
proc trunk_spread_nets {nets distance} {
    set picked {}
    set taken {}
    foreach net $nets {
        set boxes {}
        foreach box [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]] {
            lappend boxes [list [expr {[$box xMin] - $distance}] [expr {[$box yMin] - $distance}] \
                [expr {[$box xMax] + $distance}] [expr {[$box yMax] + $distance}]]
        }
        set clear 1
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            foreach other $taken {
                lassign $other ox1 oy1 ox2 oy2
                if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
                    set clear 0
                    break
                }
            }
            if {!$clear} {
                break
            }
        }
        if {$clear} {
            lappend picked $net
            lappend taken {*}$boxes
        }
    }
    return $picked
}

# Route the unrouted trunk nets on M6 and M7
# The detailed router treats guides as soft and left parts of 153 trunk nets
# on M2 to M5 even with no other net routed, so the lower layers are blocked
# outright. A trunk can still drop into the window of another trunk's pin,
# where the layers are open, so the nets that do are routed again with the
# others held, in groups whose pins lie apart, since neighbouring trunks
# routed together kept dropping into each other's windows.
proc route_clock_trunks {trunks drc_report {end_iteration 16}} {
    global trunk_route_passes trunk_window_um trunk_retry_window_um trunk_group_spacing_um
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pending {}
    foreach net $trunks {
        if {[$net getWire] eq "NULL"} {
            lappend pending $net
        }
    }
    if {[llength $pending] == 0} {
        log_step "every trunk net is routed"
        return
    }
    set count [llength $pending]
    set guides [trunk_save_guides [$block getNets]]

    for {set pass 1} {$pass <= $trunk_route_passes && [llength $pending] > 0} {incr pass} {
        if {$pass > 1} {
            trunk_restore_guides $guides
        }
        if {$pass == 1 || $pass == $trunk_route_passes} {
            set group $pending
        } else {
            set group [trunk_spread_nets $pending [expr {round($trunk_group_spacing_um * $dbu)}]]
        }
        log_step "trunk route pass $pass: [llength $group] of [llength $pending] nets"
        route_trunks_alone $group $drc_report $end_iteration \
            [expr {$pass == 1 ? $trunk_window_um : $trunk_retry_window_um}]
        foreach net $group {
            if {[$net getWire] eq "NULL"} {
                error "trunk net [$net getName] is left unrouted"
            }
        }
        set low [trunk_low_nets $group]
        log_step "trunk route pass $pass: [llength $low] nets below $::clock_trunk_min_layer away from their pins"
        set waiting [lmap net $pending {expr {$net in $group ? [continue] : $net}}]
        if {$pass < $trunk_route_passes} {
            foreach net $low {
                odb::dbWire_destroy [$net getWire]
            }
            set pending [concat $waiting $low]
        } else {
            set pending $low
        }
    }

    trunk_restore_guides $guides
    log_step "$count trunk nets routed, [llength $pending] of them still below $::clock_trunk_min_layer"
}

# Hold the routed trunks while the other nets are routed
# Each trunk net becomes a special net with a copy of its wiring, which the
# router keeps as fixed shapes. The router deletes the wire of every special
# net, so the trunk's own wire is detached from it, and its guides are kept
# aside, until release.
proc hold_clock_trunks {trunks} {
    global trunk_wire_prints trunk_wires trunk_guides
    set trunk_wire_prints [dict create]
    set trunk_wires [dict create]
    set trunk_guides [trunk_save_guides $trunks]
    set boxes 0
    foreach net $trunks {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "trunk net [$net getName] has no wire to hold"
        }
        dict set trunk_wire_prints [$net getName] [trunk_wire_print $wire]
        $net clearGuides
        incr boxes [copy_wire_to_special $net]
        $wire detach
        dict set trunk_wires [$net getName] $wire
        $net setSpecial
    }
    trunk_clear_access_points
    trunk_reload_router
    log_step "held [llength $trunks] trunk nets as special wiring with $boxes shapes"
}

# Give the trunk nets back their own wiring and guides
# Every trunk wire must still match the one recorded by hold_clock_trunks.
proc release_clock_trunks {trunks} {
    global trunk_wire_prints trunk_wires trunk_guides
    set changed {}
    foreach net $trunks {
        $net destroySWires
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            lappend changed [$net getName]
            continue
        }
        [dict get $trunk_wires [$net getName]] attach $net
        set wire [$net getWire]
        if {$wire eq "NULL" || [trunk_wire_print $wire] ne [dict get $trunk_wire_prints [$net getName]]} {
            lappend changed [$net getName]
        }
    }
    trunk_restore_guides $trunk_guides
    if {[llength $changed] > 0} {
        error "[llength $changed] trunk wires changed while held, first [lindex $changed 0]"
    }
    log_step "released [llength $trunks] trunk nets, every wire as routed"
}

# Read a wire into a list of its opcodes with their operands
# Each entry keeps the wire index of its shape, so that junctions can be
# mapped when the wire is encoded again. A patch is read from the raw
# operands, since the decoder's getRect takes output arguments.
proc trunk_wire_ops {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        set id [$decoder getJunctionId]
        switch -- $opcode \
            $odb::dbWireDecoder_PATH {
                lappend ops [list PATH $id [$decoder getLayer] [$decoder getWireType]]
            } \
            $odb::dbWireDecoder_JUNCTION {
                lappend ops [list JUNCTION $id [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
            } \
            $odb::dbWireDecoder_SHORT {
                lappend ops [list SHORT $id [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
            } \
            $odb::dbWireDecoder_VWIRE {
                lappend ops [list VWIRE $id [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
            } \
            $odb::dbWireDecoder_POINT {
                lappend ops [list POINT $id {*}[lrange [$decoder getPoint] 0 1]]
            } \
            $odb::dbWireDecoder_POINT_EXT {
                lappend ops [list POINT_EXT $id {*}[lrange [$decoder getPoint_ext] 0 2]]
            } \
            $odb::dbWireDecoder_VIA {
                lappend ops [list VIA $id [$decoder getVia]]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                lappend ops [list TECH_VIA $id [$decoder getTechVia]]
            } \
            $odb::dbWireDecoder_RECT {
                lappend ops [list RECT $id [$wire getData $id] [$wire getData [expr {$id + 1}]] \
                    [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
            } \
            $odb::dbWireDecoder_ITERM {
                lappend ops [list ITERM $id [$decoder getITerm]]
            } \
            $odb::dbWireDecoder_BTERM {
                lappend ops [list BTERM $id [$decoder getBTerm]]
            } \
            default {
                # The decoder crashes on getRule, and no net of the block has a non-default rule
                error "wire opcode $opcode of [[$wire getNet] getName] is not handled"
            }
    }
    return $ops
}

# Geometry of a wire without its wire types
# Layers, vias and pins are named, so that the result compares across sessions.
proc trunk_wire_geometry {wire} {
    set geometry {}
    foreach op [trunk_wire_ops $wire] {
        switch -- [lindex $op 0] {
            PATH { lappend geometry [list PATH [lindex $op 1] [[lindex $op 2] getName]] }
            JUNCTION - SHORT - VWIRE { lappend geometry [list {*}[lrange $op 0 2] [[lindex $op 3] getName]] }
            VIA - TECH_VIA { lappend geometry [list {*}[lrange $op 0 1] [[lindex $op 2] getName]] }
            ITERM {
                set iterm [lindex $op 2]
                lappend geometry [list ITERM [lindex $op 1] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
            BTERM { lappend geometry [list BTERM [lindex $op 1] [[lindex $op 2] getName]] }
            default { lappend geometry $op }
        }
    }
    return $geometry
}

# Write a digest of the shapes of every routed net
proc trunk_write_digests {file} {
    set stream [open $file w]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            puts $stream [list [$net getName] [md5::md5 -hex [trunk_wire_geometry [$net getWire]]]]
        }
    }
    close $stream
}

# Encode a net's wire again with another wire type and the same shapes
# The detailed router never rips up a net whose wire is FIXED, and runs every
# iteration in its incremental mode while one such net exists.
proc trunk_set_wire_type {net type} {
    set ops [trunk_wire_ops [$net getWire]]
    odb::dbWire_destroy [$net getWire]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set ids [dict create]
    foreach op $ops {
        set new ""
        switch -- [lindex $op 0] {
            PATH { $encoder newPath [lindex $op 2] $type }
            JUNCTION { $encoder newPath [dict get $ids [lindex $op 2]] $type }
            SHORT { $encoder newPathShort [dict get $ids [lindex $op 2]] [lindex $op 3] $type }
            VWIRE { $encoder newPathVirtualWire [dict get $ids [lindex $op 2]] [lindex $op 3] $type }
            POINT { set new [$encoder addPoint [lindex $op 2] [lindex $op 3]] }
            POINT_EXT { set new [$encoder addPoint [lindex $op 2] [lindex $op 3] [lindex $op 4]] }
            VIA { set new [$encoder addVia [lindex $op 2]] }
            TECH_VIA { set new [$encoder addTechVia [lindex $op 2]] }
            RECT { $encoder addRect {*}[lrange $op 2 5] }
            ITERM { $encoder addITerm [lindex $op 2] }
            BTERM { $encoder addBTerm [lindex $op 2] }
        }
        if {$new ne ""} {
            dict set ids [lindex $op 1] $new
        }
    }
    $encoder end
}
