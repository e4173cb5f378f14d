# Taps and power grid
source flow/scripts/common.tcl
read_db $::env(DB_IN)

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# Each M8 pair lies in the gap between two M6 pairs (1.04 to 5.77 um above the core edge, every
# 5.4 um), because the stacked vias from M8 down to M5 need M6 pads clear of the other net.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.5 -pitch 10.8 -offset 2.1
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.5 -pitch 21.6 -offset 2.7

# Vias
# The DRC deck wants V6 cuts 45 nm apart and V8 cuts further than pdngen's default arrays.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Register files
# Their supply pins are M4 bars across the macro, which the M5 straps cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_supplies 0

write_db $::env(DB_OUT)
