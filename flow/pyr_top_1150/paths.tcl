# Hard paths of the top, each with the options that select it
set hard_paths {
    {core_reset_to_arvalid {-from [get_pins u_core_reset_sync.stage2_n*/CLK] -to [get_ports m_axi_arvalid]}}
    {wready_to_write_gate {-from [get_ports m_axi_wready] -to [get_pins u_axi_write.u_data_slice.u_skid.u_gate.u_icg/ENA]}}
    {spine_to_engines {-to [get_pins u_engine*/tile_in_data*]}}
    {arbiter_priority {-to [registers *u_arbiter.eligible*]}}
    {arbiter_grant {-from [registers *u_arbiter.eligible*]}}
}
