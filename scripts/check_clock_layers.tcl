# Clock trunk layer check

source [file join [file dirname [file normalize [info script]]] .. flow openroad common.tcl]
source $flow_dir/corners.tcl

set check_db [env_or CHECK_CLOCK_DB $pnr_dir/6_route.odb]
set clock_ports {core_clk buf_clk}

# A trunk wire below M6 counts as pin access only this close to a pin of its
# own net, which covers the via stack and the router's short access stubs.
set pin_access_um [env_or CHECK_PIN_ACCESS_UM 1.0]

if {![file exists $check_db]} {
    error "missing $check_db"
}
puts "reading $check_db"
read_db $check_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set trunk_level [[$tech findLayer $clock_trunk_min_layer] getRoutingLevel]
set top_level [[$tech findLayer $signal_max_layer] getRoutingLevel]
set failures 0

proc fail {message} {
    global failures
    if {$failures < 20} {
        puts "FAIL  $message"
    }
    incr failures
}

# Walk the clock network from the clock ports
# A net that reaches a register or SRAM clock pin is a leaf, every other
# net of the network belongs to a trunk.
proc register_clock_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return [expr {[[$iterm getMTerm] getName] eq "clk"}]
    }
    return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]}]
}

proc next_clock_net {iterm} {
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

set trunks {}
set leaves 0
set pending {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        fail "clock port $port is missing"
        continue
    }
    lappend pending [$bterm getNet]
}
set seen [dict create]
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
        if {[register_clock_pin $iterm]} {
            set leaf 1
        }
        lappend pending [next_clock_net $iterm]
    }
    if {$leaf} {
        incr leaves
    } else {
        lappend trunks $net
    }
}
puts "clock network: [llength $trunks] trunk nets, $leaves leaf nets"
if {[llength $trunks] == 0} {
    fail "no trunk net found under $clock_ports"
}

# Collect the pin boxes of a net, widened by the access allowance
proc access_boxes {net margin} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    return $boxes
}

proc inside_any {x1 y1 x2 y2 boxes} {
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {min($x1, $x2) >= $bx1 && max($x1, $x2) <= $bx2 && min($y1, $y2) >= $by1 && max($y1, $y2) <= $by2} {
            return 1
        }
    }
    return 0
}

# List the routed wire segments of a net as {layer x1 y1 x2 y2}
proc wire_segments {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set layer NULL
    set last {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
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
                set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
                if {[llength $last] == 2} {
                    lappend segments [list $layer {*}$last {*}$point]
                }
                set last $point
            } \
            $odb::dbWireDecoder_TECH_VIA - \
            $odb::dbWireDecoder_VIA {
                set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
                set layer [expr {[[$via getBottomLayer] getName] eq [$layer getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
            } \
            $odb::dbWireDecoder_RECT {
                # A patch of the detailed router, drawn at the last point on
                # the current layer. The decoder's offsets cannot be read from
                # Tcl (getRect takes output arguments), so the patch counts
                # as a shape of no length at that point on its layer.
                if {[llength $last] == 2} {
                    lappend segments [list $layer {*}$last {*}$last]
                }
            }
    }
    return $segments
}

# Guides come in whole routing cells, so a guide at a pin may reach one cell
# beyond it.
set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL"} {
    set gcell_size 0
} else {
    set grid_x [$gcell_grid getGridX]
    set gcell_size [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
}
set wire_margin [expr {round($pin_access_um * $dbu)}]
set guide_margin [expr {max($wire_margin, $gcell_size)}]

# Check every trunk net on its wires, or on its guides before detailed routing
set checked_wires 0
set checked_guides 0
set low_length 0.0
set low_by_layer [dict create]
set low_nets [dict create]
foreach net $trunks {
    set name [$net getName]
    set wire [$net getWire]
    set shapes {}
    if {$wire ne "NULL"} {
        set boxes [access_boxes $net $wire_margin]
        incr checked_wires
        set shapes [wire_segments $wire]
    } else {
        set guides [$net getGuides]
        if {[llength $guides] == 0} {
            fail "$name has neither wires nor guides"
            continue
        }
        set boxes [access_boxes $net $guide_margin]
        incr checked_guides
        foreach guide $guides {
            set box [$guide getBox]
            lappend shapes [list [$guide getLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        set level [$layer getRoutingLevel]
        if {$level == 0} {
            continue
        }
        if {$level > $top_level} {
            fail [format "%s uses %s at (%.2f %.2f)" $name [$layer getName] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
        } elseif {$level < $trunk_level && ![inside_any $x1 $y1 $x2 $y2 $boxes]} {
            set length [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
            set low_length [expr {$low_length + $length}]
            dict incr low_nets $name
            dict set low_by_layer [$layer getName] [expr {[dict exists $low_by_layer [$layer getName]] ? [dict get $low_by_layer [$layer getName]] + $length : $length}]
            fail [format "%s runs %.2f um on %s at (%.2f %.2f) away from its pins" $name $length [$layer getName] \
                [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
        }
    }
}
puts "checked $checked_wires trunk nets on wires and $checked_guides on guides"

if {$failures > 0} {
    dict for {layer length} $low_by_layer {
        puts [format "      %.1f um on %s" $length $layer]
    }
    puts "      [dict size $low_nets] of [llength $trunks] trunk nets affected"
    puts [format "FAIL  clock_layers: %d shape(s) off %s-%s, %.1f um below %s outside pin access" \
        $failures $clock_trunk_min_layer $clock_trunk_max_layer $low_length $clock_trunk_min_layer]
    exit 1
}
puts "PASS  clock_layers: every trunk shape is on $clock_trunk_min_layer-$clock_trunk_max_layer or within $pin_access_um um of a pin"
