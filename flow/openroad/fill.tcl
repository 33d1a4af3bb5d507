# Filler cells and final database

source [file join [file dirname [info script]] common.tcl]
load_stage 6_route.odb 0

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
