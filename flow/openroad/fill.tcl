# Filler cells

source [file join [file dirname [info script]] common.tcl]
load_stage 6_eco.odb 0

# Remove the routing blockages of the pin-edge halos, which only steered the routers
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}

# Fill the rows
# Decap cells are left out because, placed after routing, they can break
# spacing to the wires.
# Each threshold voltage has its own fillers, because the filler of a gap must
# carry the implant of the cells beside it: with the R fillers alone the
# placer found none for the LVT implant of the L cells (DPL-0050, run full-6).
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^FILLER(xp5)?_ASAP7_75t_(R|L|SL)$} [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
log_step "placing filler cells: $fillers"
filler_placement $fillers
check_placement -verbose
connect_supplies

save_stage 6_fill

# Extract after the database is written, because extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/6_fill.spef
log_step "wrote $pnr_dir/6_fill.spef"
