# Scan netlist writer

set database $::env(SCAN_DATABASE)
set netlist $::env(SCAN_NETLIST)

puts "scan: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "$database holds no block"
}

# Collect the masters without function
# Taps, fill, decaps and diodes drive nothing, and the cell models have no
# module for them.
set logic_types {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set type [$master getType]
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$type ni $logic_types || $signal_pins == 0} {
            lappend physical_only [$master getName]
        }
    }
}

# Count what is written
set written 0
set left_out 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical_only} {
        incr left_out
    } else {
        incr written
    }
}
puts "scan: writing $written instances, leaving out $left_out physical-only cells"

write_verilog -remove_cells $physical_only $netlist
puts "scan: wrote $netlist"
