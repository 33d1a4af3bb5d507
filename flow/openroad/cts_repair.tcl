# Timing repair after the clock tree

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
load_corner_stage 4_cts_built.odb 1
check_macros
set_dont_use $dont_use_cells
set_clock_layers
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_clock_pins [$inst findITerm clk]
    }
}

# Time the built tree with the SDC read on it
estimate_parasitics -placement
log_step "tree built, before repair"
report_corners
puts [clock_slew_summary]
report_paths -path_delay max -group_path_count 10 -format end
report_paths -path_delay max -group_path_count 2 -digits 1
report_paths -path_delay min -group_path_count 10 -format end

# Repair setup, then hold on every corner
# Buffering is left out of the setup repair because the worst paths start at
# test_mode, whose tree of some 12,000 loads stalled it for over six minutes
# without a single move. Buffer removal is left out too, because it stripped
# that tree and left 200 ps slews. Sizing alone serves the functional paths.
log_step "repairing setup on SS_aged"
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal

# Repair slew again before hold, because the SRAM chains load the clock nets
# and a split moves latency
repair_clock_slew 3
log_step "repairing slew and capacitance"
repair_design -slew_margin 20 -cap_margin 20
log_step "repairing hold"
repair_hold

log_step "legalizing"
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
check_constrained

check_clock_buffer_loads
estimate_parasitics -placement
save_stage 4_cts
write_def $pnr_dir/4_cts.def

# Report the tree
set report $pnr_dir/4_cts.rpt
log_step "writing $report"
set clock_slew [clock_slew_summary]
utl::teeFileBegin $report
report_slvt_share
report_corners
puts $clock_slew
puts [format "core_clk mean register latency at SS_aged %.1f ps" [mean_clock_arrival core_clk SS_aged]]
foreach pin $sram_clock_pins {
    puts [format "SRAM clock %-28s %6.1f ps at SS_aged" [[$pin getInst] getName] [sram_clock_arrival $pin]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_paths -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_paths -path_delay min -group_path_count 5 -digits 1
utl::teeFileEnd
