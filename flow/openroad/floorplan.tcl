# Floorplan

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

read_views
log_step "reading $netlist"
read_verilog $netlist
link_design $design
read_flow_sdc
check_constrained

# Measure the netlist
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match $scan_flop_pattern $name]} {
        regexp {_ASAP7_75t_(.*)$} $name -> vt
        set twin [$db findMaster ${scan_twin_cell}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            error "no scan twin for $name"
        }
        set twin_area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
        incr scan_flops
    }
}
log_step [format "cells %.1f um2, scan growth %.1f um2 (%d flops), macros %.1f um2" \
    $cell_area $scan_growth $scan_flops $macro_area]

# Use the outline fixed at RTL freeze
# It was derived from the freeze netlist (7,346.3 um2 of cells, 880.0 um2 of
# scan growth and 9,033.4 um2 of macros, with about 6,091 taps) as a 1.5:1 core
# at 52% utilization, snapped to an even row count and to sites.
set core_width 224.370
set core_height 149.580
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set tap [$db findMaster $tap_master]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / 1e6}]
set taps [expr {$core_height / $row_height * (ceil($core_width / $tap_distance) + 2)}]
log_step [format "die %.3f x %.3f um, core %.3f x %.3f um, about %.0f taps" \
    $die_width $die_height $core_width $core_height $taps]
log_step [format "expected utilization %.1f%%" \
    [expr {100.0 * ($cell_area + $scan_growth + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

save_stage 2_floorplan
