# Floorplan and scan check

source [file join [file dirname [file normalize [info script]]] .. flow openroad common.tcl]

set floorplan_db [env_or CHECK_FLOORPLAN_DB $pnr_dir/2_scan.odb]
set placed_db [env_or CHECK_PLACED_DB $pnr_dir/3_place.odb]
set chain_report [env_or CHECK_CHAIN_REPORT $pnr_dir/scan_chains.txt]
set failures 0

proc verdict {ok name detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr failures
    }
    flush stdout
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

foreach file [list $floorplan_db $placed_db $chain_report] {
    if {![file exists $file]} {
        error "missing $file"
    }
}

# Utilization and outline at the floorplan
puts "reading $floorplan_db"
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / (double([$core dx]) * [$core dy])}]
verdict [expr {abs($utilization - $target_utilization) <= 0.01}] utilization \
    [format "%.2f%% against %.0f%% +-1" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($core_ratio - $aspect_ratio) <= 0.01}] aspect \
    [format "core %.3f x %.3f um, %.3f:1" [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}] $core_ratio]

puts "reading $placed_db"
read_db $placed_db
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]

# Macros legal
verdict [expr {![catch {check_macros} message]}] macros_legal [lindex [split $message \n] 0]

# Macro sides and orientations
set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
set row [expr {round($row_height * [$block getDbUnitsPerMicron])}]
set macro_rules {
    {fakeram_256x64  *u_lb0*            west north {R0 MX}}
    {fakeram_256x64  *u_lb1*            west south {R0 MX}}
    {fakeram_256x64  *u_lb2*            east north {MY R180}}
    {fakeram_256x64  *u_lb3*            east south {MY R180}}
    {fakeram7_64x256 *lane0*metric_a*   east north_edge {MY}}
    {fakeram7_64x256 *lane0*metric_b*   west north_edge {R0}}
    {fakeram7_64x256 *lane1*metric_a*   east south_edge {R180}}
    {fakeram7_64x256 *lane1*metric_b*   west south_edge {MX}}
}
foreach rule $macro_rules {
    lassign $rule master pattern pin_side place orients
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        verdict 0 macro_orientation "$pattern matches [llength $found] $master macros"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set ok [expr {$orient in $orients}]
    switch -- $place {
        north {set ok [expr {$ok && ([$box yMin] + [$box yMax]) / 2 > $core_mid_y}]}
        south {set ok [expr {$ok && ([$box yMin] + [$box yMax]) / 2 < $core_mid_y}]}
        north_edge {set ok [expr {$ok && [$core yMax] - [$box yMax] < $row}]}
        south_edge {set ok [expr {$ok && [$box yMin] - [$core yMin] < $row}]}
    }
    set macro_box([string trim $pattern *]) $box
    verdict $ok macro_orientation "[$inst getName] $orient, pins $pin_side, $place"
}
verdict [expr {[$macro_box(u_lb0) xMax] <= [$macro_box(u_lb2) xMin] &&
               [$macro_box(lane0*metric_a) xMax] < [$macro_box(lane0*metric_b) xMin] &&
               [$macro_box(lane1*metric_a) xMax] < [$macro_box(lane1*metric_b) xMin] &&
               [$macro_box(u_lb2) xMax] < [$macro_box(lane0*metric_a) xMin]}] macro_order \
    "line-buffer columns west of metric A, metric A west of metric B"

# Keep-outs around the macros
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set intruders 0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        if {[$box xMin] < [$macro xMax] + $halo && [$box xMax] > [$macro xMin] - $halo &&
            [$box yMin] < [$macro yMax] + $halo && [$box yMax] > [$macro yMin] - $halo} {
            if {$intruders < 5} {
                puts "      [$inst getName] lies inside a macro keep-out"
            }
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] macro_keepout "$intruders cells within $macro_halo um of a macro"

# Pin sides and layers
set pin_sides {
    west  {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tready buf_clk buf_rst_n}
    north {core_clk core_rst_n err_packet}
    east  {llr_data* llr_valid llr_last llr_ready}
    south {scan_en test_mode scan_in* scan_out*}
}
set misplaced {}
set signal_pins 0
set max_signal_level [[$tech findLayer $signal_max_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [[$bterm getNet] getSigType]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$type eq "POWER" || $type eq "GROUND"} {
                if {[$layer getName] ne "M9"} {
                    lappend misplaced "$name on [$layer getName]"
                }
                continue
            }
            incr signal_pins
            set distances [list \
                west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
                south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
            set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
            set expected none
            dict for {edge patterns} $pin_sides {
                foreach pattern $patterns {
                    if {[string match $pattern $name]} {
                        set expected $edge
                    }
                }
            }
            if {$side ne $expected || [$layer getRoutingLevel] > $max_signal_level} {
                lappend misplaced "$name on $side edge, [$layer getName], expected $expected"
            }
        }
    }
}
verdict [expr {[llength $misplaced] == 0 && $signal_pins > 0}] pin_sides \
    "$signal_pins signal pins, [llength $misplaced] misplaced [lrange $misplaced 0 2]"

# Clock and LLR pins at the middle of their edges
proc pin_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set clock_x [expr {([lindex [pin_centre core_clk] 0] - [$die xMin]) / double([$die dx])}]
set llr_y [expr {([lindex [pin_centre llr_valid] 1] - [$die yMin]) / double([$die dy])}]
verdict [expr {abs($clock_x - 0.5) <= 0.1 && abs($llr_y - 0.5) <= 0.25}] pin_centres \
    [format "core_clk at %.0f%% of the north edge, llr_valid at %.0f%% of the east edge" \
        [expr {100 * $clock_x}] [expr {100 * $llr_y}]]

# Routing layers
set min_level [[$tech findLayer $signal_min_layer] getRoutingLevel]
set block_max [$block getMaxRoutingLayer]
set power_layer_faults 0
foreach net [$block getNets] {
    set is_supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer in $power_only_layers && !$is_supply} {
                incr power_layer_faults
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && !$is_supply} {
        foreach shape [$wire getShapes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $max_signal_level} {
                incr power_layer_faults
            }
        }
    }
}
set supply_layers {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            dict set supply_layers [[$box getTechLayer] getName] 1
        }
    }
}
verdict [expr {$max_signal_level <= 7 && $min_level >= 1 && $block_max > 0 && $block_max <= $max_signal_level &&
               $power_layer_faults == 0 && [dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] routing_layers \
    "signals $signal_min_layer to $signal_max_layer (database level $block_max), $power_layer_faults signal shapes above, supply on [lsort [dict keys $supply_layers]]"

# Scan chains
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {^INV} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Port behind a net, through buffers only
proc source_port {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return ""
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

# Sinks of a net through buffers and inverters, as {iterm inversions}
proc sinks_of {net {inversions 0}} {
    set sinks {}
    if {$net eq "NULL"} {
        return $sinks
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend sinks {*}[sinks_of [output_net $inst] $inversions]
        } elseif {[is_inverter $inst]} {
            lappend sinks {*}[sinks_of [output_net $inst] [expr {$inversions + 1}]]
        } else {
            lappend sinks [list $iterm $inversions]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend sinks [list $bterm $inversions]
    }
    return $sinks
}

# The output of a test-mode gate, or NULL
proc test_gate_output {inst} {
    set gated 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [source_port [$iterm getNet]] eq "test_mode"} {
            set gated 1
        }
    }
    return [expr {$gated ? [output_net $inst] : "NULL"}]
}

set chain_lengths {}
set chain_faults {}
set stitched [dict create]
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set head NULL
    foreach sink [sinks_of $in_net] {
        set iterm [lindex $sink 0]
        if {[catch {$iterm getInst} gate] == 0 && [test_gate_output $gate] ne "NULL"} {
            set head [test_gate_output $gate]
        }
    }
    if {$head eq "NULL"} {
        lappend chain_faults "scan_in\[$index\] has no test-mode gate"
        lappend chain_lengths 0
        continue
    }
    set net $head
    set flops {}
    set parity 0
    set ended 0
    while {!$ended} {
        set next {}
        foreach sink [sinks_of $net] {
            lassign $sink iterm inversions
            if {[catch {$iterm getInst} inst]} {
                continue
            }
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend next [list $inst $inversions]
            } else {
                set out [test_gate_output $inst]
                if {$out ne "NULL"} {
                    foreach port [sinks_of $out] {
                        if {[catch {[lindex $port 0] getInst}] && [[lindex $port 0] getName] eq "scan_out\[$index\]"} {
                            lappend next [list end [expr {$inversions + [lindex $port 1]}]]
                        }
                    }
                }
            }
        }
        if {[llength $next] != 1} {
            lappend chain_faults "chain $index forks or breaks after [llength $flops] flops"
            break
        }
        lassign [lindex $next 0] inst inversions
        set parity [expr {$parity + $inversions}]
        if {$inst eq "end"} {
            set ended 1
            break
        }
        if {[dict exists $stitched $inst]} {
            lappend chain_faults "chain $index loops"
            break
        }
        dict set stitched $inst $index
        lappend flops $inst
        incr parity
        set net [[$inst findITerm QN] getNet]
    }
    lappend chain_lengths [llength $flops]
    if {!$ended} {
        continue
    }

    # One domain per chain
    set clocks [lsort -unique [lmap inst $flops {clock_root [$inst findITerm CLK]}]]
    set expected [expr {$index == 0 ? "buf_clk" : "core_clk"}]
    if {$clocks ne $expected} {
        lappend chain_faults "chain $index holds flops of [join $clocks {, }], expected $expected"
    }
    set chain_parity($index) [expr {$parity % 2 ? "invert" : "keep"}]

    # Synchronizer first stages feed their second stage alone
    foreach inst $flops {
        set is_first 0
        foreach pattern $synchronizer_first_stages {
            if {[string match $pattern [$inst getName]]} {
                set is_first 1
            }
        }
        if {!$is_first} {
            continue
        }
        set loads [lsort -unique [lmap sink [sinks_of [[$inst findITerm QN] getNet]] {
            expr {[catch {[lindex $sink 0] getInst} load] ? "port" : $load}
        }]]
        if {[llength $loads] != 1 || $loads eq "port"} {
            lappend chain_faults "synchronizer [$inst getName] feeds [llength $loads] loads in chain $index"
        }
    }
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_flops
    }
}
set core_lengths [lrange $chain_lengths 1 end]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
if {$longest > $shortest * (1.0 + $scan_balance_limit)} {
    lappend chain_faults "core_clk chains range from $shortest to $longest flops"
}
if {[dict size $stitched] != $scan_flops} {
    lappend chain_faults "[dict size $stitched] of $scan_flops scan flops are on a chain"
}

# Chain report agrees with the database
set recorded {}
set handle [open $chain_report]
foreach line [split [read $handle] \n] {
    if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)} $line -> index clock length parity]} {
        lappend recorded $length
        if {[info exists chain_parity($index)] && $chain_parity($index) ne $parity} {
            lappend chain_faults "chain $index parity is $chain_parity($index), report says $parity"
        }
    }
}
close $handle
if {$recorded ne $chain_lengths} {
    lappend chain_faults "chain report lengths $recorded differ from $chain_lengths"
}
verdict [expr {[llength $chain_faults] == 0}] scan_chains \
    "lengths $chain_lengths [lrange $chain_faults 0 2]"

puts "$failures check(s) failed"
if {$failures > 0} {
    exit 1
}
