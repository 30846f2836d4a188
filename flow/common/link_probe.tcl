# Link a netlist against the kit copy

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $::env(KIT_DIR)/lef/*.lef]] {
    read_lef $lef
}
foreach lib [lsort [glob $::env(KIT_DIR)/lib/*.lib]] {
    read_liberty $lib
}
read_verilog $::env(PROBE)
link_design withdrawn_probe
puts "link_probe: linked"
