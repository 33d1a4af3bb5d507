# SCONE-SDM synthesis

yosys -import
package require json

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set design_file [env_or SYNTH_DESIGN design.json]
set tech_dir [env_or TECH_DIR build/tech]
set out_dir [env_or SYNTH_OUT build/synth]
file mkdir $out_dir

# Read the design description
set stream [open $design_file r]
set design [json::json2dict [read $stream]]
close $stream
set top [dict get $design top]
set rtl_files [dict get $design files]
puts "synth: top $top, [llength $rtl_files] RTL files from $design_file"

# Load cells and macros as black boxes
set aged $tech_dir/lib/SS_aged
set abc_lib $tech_dir/lib/synth/asap7sc7p5t_abc_SS_aged.lib
set flop_lib $aged/asap7sc7p5t_SEQ_LVT_SS_aged.lib
set cell_libs [list $abc_lib $flop_lib \
    $aged/asap7sc7p5t_SEQ_RVT_SS_aged.lib \
    $aged/asap7sc7p5t_SIMPLE_LVT_SS_aged.lib]
set macro_libs [list \
    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib]
foreach lib [concat $cell_libs $macro_libs] {
    if {![file exists $lib]} { error "synth: missing Liberty $lib (run make tech)" }
    read_liberty -lib -ignore_redef $lib
}

# Elaborate
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions]
if {[env_or NUM_CLASSES ""] ne ""} {
    lappend slang_args -G NUM_CLASSES=$::env(NUM_CLASSES)
    puts "synth: NUM_CLASSES = $::env(NUM_CLASSES)"
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $top

# Keep the instantiated kit cells and macros
setattr -set keep 1 t:ICGx1_ASAP7_75t_R t:DFFASRHQNx1_ASAP7_75t_R t:fakeram_256x64 t:fakeram7_64x256

# Generic synthesis
# Full adders are never extracted, so that carries reach ABC as prefix logic
# and not as FAx1 ripple chains, which cannot make one cycle on SS_aged.
synth -flatten -top $top -noabc
opt -purge

# Name flops after their nets
splitnets
yosys rename -wire {t:$_*DFF*}
opt_clean -purge

# Map flops
# Only DFFHQNx1 is left to dfflibmap, since the scan step swaps exactly that
# cell for SDFHx1, and DFFHQx4 has no scan twin.
set flop_dont_use {DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* DHL* DLL* SDF* ICG*}
set dont_use_args {}
foreach pattern $flop_dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Map logic
# ABC's own script maps for the target and then recovers area. On the placed
# block (run classes-3-area) it left 62 ps of register-to-register slack with 59,584 instances,
# against 161 ps with 72,511 for a delay-only script that maps five times over,
# so the size nearer the plan is taken. The target keeps 150 ps of the 1000 ps
# core_clk period for uncertainty, the 5% late derate and placement wires.
set abc_target_ps 850
set constraints $out_dir/abc.constr
# Use the platform's ABC drive and load (3.898 fF)
set stream [open $constraints w]
puts $stream "set_driving_cell BUFx2_ASAP7_75t_L"
puts $stream "set_load 3.898"
close $stream
setundef -zero
abc -liberty $abc_lib -constr $constraints -D $abc_target_ps
opt_clean -purge

# Finish the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Report cells and area
set stat_args {}
foreach lib [concat $cell_libs $macro_libs] { lappend stat_args -liberty $lib }
tee -o $out_dir/scone_sdm.stat.rpt stat {*}$stat_args
tee -q -o $out_dir/scone_sdm.stat.json stat -json {*}$stat_args

set stream [open $out_dir/scone_sdm.stat.json r]
set stat [json::json2dict [read $stream]]
close $stream
set module [dict get [dict get $stat modules] "\\$top"]
set counts [dict get $module num_cells_by_type]
set flops 0
set macros 0
set slvt 0
dict for {type count} $counts {
    if {[string match DFF* $type]} { incr flops $count }
    if {[string match fakeram* $type]} { incr macros $count }
    if {[string match *_SL $type]} { incr slvt $count }
}
set stream [open $out_dir/scone_sdm.summary.txt w]
puts $stream "top $top"
puts $stream "num_classes [env_or NUM_CLASSES default]"
puts $stream "cells [dict get $module num_cells]"
puts $stream "flops $flops"
puts $stream "macros $macros"
puts $stream "slvt $slvt"
puts $stream "area_um2 [dict get $module area]"
close $stream
puts "synth: [dict get $module num_cells] cells, $flops flops, $macros macros, area [dict get $module area] um2"

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out_dir/scone_sdm.v
puts "synth: wrote $out_dir/scone_sdm.v"
