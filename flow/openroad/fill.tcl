# Filler cells and final database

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
log_step "placing filler cells"
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
connect_supplies

write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
log_step "wrote $pnr_dir/final.odb and final.def"

# Write the final netlist
# Taps and fillers have no timing view, so they stay out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $pnr_dir/final.v
log_step "wrote $pnr_dir/final.v"

# Extract after the database is written, because extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/final.spef
log_step "wrote $pnr_dir/final.spef"
