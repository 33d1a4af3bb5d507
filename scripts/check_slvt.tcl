# SLVT share check

source [file join [file dirname [file normalize [info script]]] .. flow openroad common.tcl]

set check_db [env_or CHECK_SLVT_DB $pnr_dir/final.odb]
if {![file exists $check_db]} {
    puts "FAIL  missing $check_db"
    exit 1
}
puts "reading $check_db"
read_db $check_db

# Count placed standard cells and macros
# Taps and fillers are not instances of the design, so they are left out.
set cells 0
set slvt 0
set flavors {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* $name]} {
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
        dict incr flavors $flavor
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
if {$cells == 0} {
    puts "FAIL  no instances in $check_db"
    exit 1
}
dict for {flavor count} $flavors {
    puts [format "%-4s %7d instances" $flavor $count]
}
set share [expr {double($slvt) / $cells}]
set verdict [expr {$share <= $slvt_share_limit ? "PASS" : "FAIL"}]
puts [format "%s  SLVT share %.2f%% of %d instances, limit %.0f%%" $verdict [expr {100.0 * $share}] $cells [expr {100.0 * $slvt_share_limit}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
