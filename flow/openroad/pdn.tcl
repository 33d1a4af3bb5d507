# Power grid

source [file join [file dirname [info script]] common.tcl]
load_stage 2_pins.odb 0
check_macros

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M8 and M9 carry nothing but power, and the M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 2.0

# Vias between the layers
# pdngen packs V6 and V8 cuts closer than the deck allows, so their pitch is set by hand.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
# M5 straps run over every macro and tie its M4 supply pins to the M6 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells [list $line_buffer_master $metric_master] -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check every supply reaches the pins
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_pdn
