# Engine power grid

# Straps on M5 that are the block's supply pins
set supply_pin_layer M5
source $::env(FLOW_DIR)/common/rails.tcl
# At a pitch of 5.4 um the channel's rails dropped 0.51% on VSS, over the engine's 0.5%
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_connect -grid core -layers {M2 M5}

# Join the SRAMs' M4 supply pins to the straps above them
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo 1.0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
