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

# The detailed router's boxes in its first iteration: seven routing cells of
# 0.57 um, the global router's cell on this kit
set router_box_pitch 3.99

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
set north_y [snap_down [expr {$core_y1 - $lb_height}] $core_y0 $row]

# Count the signal pins of a macro that the detailed router may not leave
# A pin counts when no M3 track passes through it, or when an M5 track runs
# through it or along its edge.
proc track_coords {layer_name} {
    set block [ord::get_db_block]
    return [[$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]] getGridX]
}
proc pins_off_track {inst} {
    set m3_tracks [track_coords M3]
    set m5_tracks [track_coords M5]
    set off 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set box [$iterm getBBox]
        set m3_hit 0
        foreach x $m3_tracks {
            if {$x >= [$box xMin] && $x <= [$box xMax]} {
                set m3_hit 1
                break
            }
        }
        set m5_inside 0
        foreach x $m5_tracks {
            if {$x >= [$box xMin] && $x <= [$box xMax]} {
                set m5_inside 1
                break
            }
        }
        if {!$m3_hit || $m5_inside} {
            incr off
        }
    }
    return $off
}

# Count the signal pins of a macro whose centre no M4 track crosses
# The pins are 24 nm tall on M4, whose tracks run 48 nm apart. On the north
# line buffers flush with the core edge an M4 track ran along each pin's
# lower edge, and detailed routing stalled at 1,268 markers, 1,146 of them at
# those pins, while the mirrored south row, whose pins the tracks cross at
# their centres, routed almost clean (run full-4).
proc pins_off_m4_centre {inst} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
    set tracks [dict create]
    foreach y [$grid getGridY] {
        dict set tracks $y 1
    }
    set off {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set box [$iterm getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {([$box yMin] + [$box yMax]) % 2 != 0 || ![dict exists $tracks $centre]} {
            lappend off "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $off
}

# List the signal pins of a macro that cross a boundary of the router's boxes
# The detailed router works in boxes of seven 0.57 um routing cells from the
# die origin in its first iteration.
proc pins_across_boxes {inst} {
    global router_box_pitch
    set block [ord::get_db_block]
    set router_box [expr {round($router_box_pitch * [$block getDbUnitsPerMicron])}]
    set crossing {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set box [$iterm getBBox]
        set line [expr {([$box yMax] / $router_box) * $router_box}]
        if {$line >= [$box yMin]} {
            lappend crossing "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $crossing
}

# Step the north row down until an M4 track crosses every pin at its centre
# and no pin crosses a boundary of the router's boxes
# The row is stepped 12 nm at a time, a quarter of the M4 pitch, so the pin
# centres meet a track every fourth step. Stepped a whole row (0.27 um) at a
# time, the first fitting row lay 26 rows (7.02 um) down, and the placement
# around it came out with -381.6 ps setup after the tree (run full-5, stopped
# before global route), against -31.9 ps in full-4 with the row flush.
# Both columns share the row, and mirroring about the y axis keeps the pins'
# heights. The macro halo cuts the rows around the macro, so the macro need
# not sit on the row grid.
set m4_step 12
set lb_north_y $north_y
for {set step 0} {1} {incr step} {
    if {$step == 200} {
        error "no position within [expr {200 * $m4_step}] nm below the core edge fits the north line buffers' pins to the M4 tracks"
    }
    set lb_north_y [expr {$north_y - $step * $m4_step}]
    $line_buffer(0) setOrient R0
    $line_buffer(0) setLocation $west_x $lb_north_y
    set off [llength [pins_off_m4_centre $line_buffer(0)]]
    set crossing [llength [pins_across_boxes $line_buffer(0)]]
    if {$off == 0} {
        log_step "north line buffers [expr {$step * $m4_step}] nm down: $crossing pins across a box boundary"
    }
    if {$off == 0 && $crossing == 0} {
        break
    }
}

# Step each column a site at a time until its pins sit well on the tracks
# The pins are 24 nm squares at the macro edge. The detailed router found no
# path from the pins of a column in every routing box along its edge when no
# M3 track crossed them (west column at 19.062 um, run full-1) and when an M5
# track ran 4 nm inside them (east column edge at 52.576 um, full-1 resumed).
# With the west column at 19.116 um, where an M5 track runs along the macro
# edge, the router reached its pins by a via on that edge, and its
# connectivity check then found the pin untouched (DRT-0206, run full-2).
# The east column starts where the west one ends, since the two stand back
# to back.
proc place_column {insts x0 north_orient south_orient} {
    global site lb_north_y core_y0
    for {set step 0} {$step < 8} {incr step} {
        set x [expr {$x0 + $step * $site}]
        put_macro [lindex $insts 0] $x $lb_north_y $north_orient
        put_macro [lindex $insts 1] $x $core_y0 $south_orient
        set off [expr {[pins_off_track [lindex $insts 0]] + [pins_off_track [lindex $insts 1]]}]
        log_step "column of [[lindex $insts 0] getName] $step sites east: $off pins off the tracks"
        if {$off == 0} {
            return $x
        }
    }
    error "no position within eight sites puts the pins of [lindex $insts 0] on the tracks"
}
# The south row is the mirror of the north row, as in the lanes. Unmirrored,
# the south line buffers put pin wd_in[13] across y = 23.94 um, a boundary of
# the detailed router's boxes, and the router's connectivity check then
# counted that pin untouched by its route (DRT-0206, runs full-2 and full-3).
set column_x [place_column [list $line_buffer(0) $line_buffer(1)] $west_x R0 MX]
set east_x [snap_up [expr {$column_x + $lb_width}] $core_x0 $site]
place_column [list $line_buffer(2) $line_buffer(3)] $east_x MY R180

# Check that no line-buffer pin crosses a boundary of the router's boxes
set crossing {}
foreach index {0 1 2 3} {
    lappend crossing {*}[pins_across_boxes $line_buffer($index)]
}
if {[llength $crossing] > 0} {
    error "line-buffer pins across a boundary of the router's boxes: $crossing"
}
log_step "no line-buffer pin crosses a boundary of the router's boxes"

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

# Check that an M4 track crosses every macro pin at its centre
set off {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend off {*}[pins_off_m4_centre $inst]
    }
}
if {[llength $off] > 0} {
    error "[llength $off] macro pins off the M4 track centres, first [lrange $off 0 4]"
}
log_step "an M4 track crosses every macro pin at its centre"

check_macros

# Cut rows around the macros and add taps
tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Tap cells that overlap a box, as x ranges
set tap_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set box [$inst getBBox]
        lappend tap_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc taps_in {x1 y1 x2 y2} {
    set found {}
    foreach box $::tap_boxes {
        lassign $box tap_x1 tap_y1 tap_x2 tap_y2
        if {$tap_x2 > $x1 && $tap_x1 < $x2 && $tap_y2 > $y1 && $tap_y1 < $y2} {
            lappend found [list $tap_x1 $tap_x2]
        }
    }
    return $found
}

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
        set corner_x1 $x1
        set corner_x2 [expr {[$box xMin] + $band}]
    } else {
        set x1 [expr {[snap_up [expr {[$box xMax] + $halo}] $core_x0 $site] + $cap}]
        set x2 [expr {$x1 + $band}]
        set corner_x1 [expr {[$box xMax] - $band}]
        set corner_x2 $x2
    }
    odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]
    log_step [format "%s pin edge kept free from %.3f to %.3f um" [$inst getName] [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}]]
    # Keep the pin edge's inner corner free as well
    # In run full-6, 74 of the 75 router markers lay within 1.7 um of lane 0
    # metric A's lower pin-edge corner, whose last pins are 48 nm from the
    # macro's edge, with the drivers of its nets placed just beyond the halo
    # below it. The block reaches one band under the macro and two bands past
    # the halo, on each end of the edge that does not face the core boundary.
    # The rows there are whole, so the block is cut around their taps.
    set corner_y [expr {$halo + 2 * $band}]
    foreach {y1 y2} [list [snap_down [expr {[$box yMin] - $corner_y}] $core_y0 $row] [$box yMin] \
                         [$box yMax] [snap_up [expr {[$box yMax] + $corner_y}] $core_y0 $row]] {
        if {$y1 < $core_y0 || $y2 > $core_y1} {
            continue
        }
        for {set y $y1} {$y < $y2} {incr y $row} {
            set x $corner_x1
            foreach tap [lsort -integer -index 0 [taps_in $corner_x1 $y $corner_x2 [expr {$y + $row}]]] {
                lassign $tap tap_x1 tap_x2
                if {$tap_x1 > $x} {
                    odb::dbBlockage_create $block $x $y $tap_x1 [expr {$y + $row}]
                }
                set x [expr {max($x, $tap_x2)}]
            }
            if {$x < $corner_x2} {
                odb::dbBlockage_create $block $x $y $corner_x2 [expr {$y + $row}]
            }
        }
        log_step [format "%s pin-edge corner kept free at x %.3f to %.3f, y %.3f to %.3f um" [$inst getName] \
            [expr {$corner_x1 / double($dbu)}] [expr {$corner_x2 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}]]
    }
}

save_stage 2_macros
