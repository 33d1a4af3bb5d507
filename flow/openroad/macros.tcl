# Macro placement

source [file join [file dirname [info script]] common.tcl]
load_stage 2_floorplan.odb 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set core_width [expr {$core_x1 - $core_x0}]
set site [expr {round($site_width * $dbu)}]
set row [expr {round($row_height * $dbu)}]

proc snap_down {value origin step} {
    return [expr {$origin + (($value - $origin) / $step) * $step}]
}

proc snap_up {value origin step} {
    return [expr {$origin + (($value - $origin + $step - 1) / $step) * $step}]
}

# Find the macros by master, then by instance name
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

foreach index {0 1 2 3} {
    set line_buffer($index) [find_macro $line_buffer_master "*u_lb$index*"]
}
foreach lane {0 1} {
    foreach side {a b} {
        set metric($lane$side) [find_macro $metric_master "*u_lane$lane*metric_$side*"]
    }
}

proc macro_width {inst} {
    return [[$inst getMaster] getWidth]
}

proc macro_height {inst} {
    return [[$inst getMaster] getHeight]
}

# Place one macro by its lower-left corner
proc put_macro {inst x y orient} {
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    log_step [format "%-28s %-5s at (%.3f, %.3f)" [$inst getName] $orient \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# Line-buffer columns
# The ingest band takes the west 8% of the core. Both columns sit back to back,
# so the west column's pins face the ingest band and the east column's pins
# face the transpose band.
set lb_width [macro_width $line_buffer(0)]
set lb_height [macro_height $line_buffer(0)]
set west_x [snap_up [expr {$core_x0 + round(0.08 * $core_width)}] $core_x0 $site]
set east_x [snap_up [expr {$west_x + $lb_width}] $core_x0 $site]
set north_y [snap_down [expr {$core_y1 - $lb_height}] $core_y0 $row]

# Count the signal pins of a macro that no M3 track passes through
proc pins_off_track {inst} {
    set block [ord::get_db_block]
    set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M3]] getGridX]
    set off 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set box [$iterm getBBox]
        set hit 0
        foreach x $tracks {
            if {$x >= [$box xMin] && $x <= [$box xMax]} {
                set hit 1
                break
            }
        }
        if {!$hit} {
            incr off
        }
    }
    return $off
}

# Shift both columns a site at a time until M3 tracks cross their pins
# The pins are 24 nm squares at the macro edge. With no M3 track through
# them, the detailed router found no path from some pins of the west column
# (run full-1), and one site further east it found one for all.
for {set step 0} {$step < 4} {incr step} {
    set column_x [expr {$west_x + $step * $site}]
    set column_east_x [snap_up [expr {$column_x + $lb_width}] $core_x0 $site]
    put_macro $line_buffer(0) $column_x $north_y R0
    put_macro $line_buffer(1) $column_x $core_y0 R0
    put_macro $line_buffer(2) $column_east_x $north_y MY
    put_macro $line_buffer(3) $column_east_x $core_y0 MY
    set off 0
    foreach index {0 1 2 3} {
        incr off [pins_off_track $line_buffer($index)]
    }
    log_step "line-buffer columns $step sites east: $off pins off the M3 tracks"
    if {$off == 0} {
        break
    }
}
if {$off > 0} {
    error "no column position within four sites puts every line-buffer pin on an M3 track"
}

# Metric macros
# Lane 0 is flush with the north edge and lane 1 with the south edge. Metric A
# starts at 40% of the core width, past the decode and transpose band, and
# metric B ends 8% short of the east edge to leave room for the lane tails and
# the output FIFO. A and B face each other across the lane logic.
set metric_width [macro_width $metric(0a)]
set metric_height [macro_height $metric(0a)]
set metric_a_x [snap_up [expr {$core_x0 + round(0.40 * $core_width)}] $core_x0 $site]
set metric_b_x [snap_down [expr {$core_x1 - round(0.08 * $core_width) - $metric_width}] $core_x0 $site]
set metric_north_y [snap_down [expr {$core_y1 - $metric_height}] $core_y0 $row]
put_macro $metric(0a) $metric_a_x $metric_north_y MY
put_macro $metric(0b) $metric_b_x $metric_north_y R0
put_macro $metric(1a) $metric_a_x $core_y0 R180
put_macro $metric(1b) $metric_b_x $core_y0 MX

check_macros

# Cut rows around the macros and add taps
tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Keep a band in front of each pin edge free of cells
# With only the halo there, the detailed router found no path from some pins
# of the west line-buffer column, whose M4 exits met the via stacks of the row
# ends. The band leaves those pins room to step to another track.
# The band starts past the end-cap tap that closes each row at the halo,
# whose row end is snapped to the site grid.
set band [expr {round($pin_escape_band * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set cap [[[ord::get_db] findMaster $tap_master] getWidth]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set pin_x 0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
            incr pin_x [[$iterm getBBox] xCenter]
            incr pins
        }
    }
    if {2 * $pin_x / $pins < [$box xMin] + [$box xMax]} {
        set x2 [expr {[snap_down [expr {[$box xMin] - $halo}] $core_x0 $site] - $cap}]
        set x1 [expr {$x2 - $band}]
    } else {
        set x1 [expr {[snap_up [expr {[$box xMax] + $halo}] $core_x0 $site] + $cap}]
        set x2 [expr {$x1 + $band}]
    }
    odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]
    log_step [format "%s pin edge kept free from %.3f to %.3f um" [$inst getName] [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}]]
}

save_stage 2_macros
