# Top power grid

# Straps on M5 to M7, and supply-only M8 and M9 under the bumps, which are 50 um apart for each rail
set supply_pin_layer M9
source $::env(FLOW_DIR)/common/rails.tcl
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 alone meets the engines' thin M5 pin straps; at a pitch of 5.4 um the flat drop at the engines' corner memories
# read 2.21% on VDD under the sign-off's power, and at 2.7 um, with twice the vias, 1.46%
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 1.0
# M8 and M9 as wide as their 2 um limit allows and close together: sign-off reads 0.4 ohm a square there,
# and single straps 50 um apart dropped 13.5% from the bumps to the engines
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 5.0
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Spread the cuts above M6: the default arrays break via spacing on V6 and the wires check on V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The engines' M5 supply pins from the M6 straps above them
define_pdn_grid -name engines -macro -cells pyr_engine -voltage_domains CORE
add_pdn_connect -grid engines -layers {M5 M6}

# The shared SRAMs' M4 supply pins to the M5 straps
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo 1.0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
