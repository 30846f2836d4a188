# Paths of the top's macro clock gates, each with the options that select it
set hard_paths {
    {prefetch_grant_to_gate {-to [get_pins u_prefetch.g_macro*.u_ram.u_macro_gate.u_icg/ENA]}}
    {staging_grant_to_gate {-to [get_pins u_staging.g_macro*.u_ram.u_macro_gate.u_icg/ENA]}}
    {prefetch_grant_to_macro {-to [get_cells u_prefetch.g_macro*.u_ram.u_macro]}}
    {staging_grant_to_macro {-to [get_cells u_staging.g_macro*.u_ram.u_macro]}}
    {wready_to_write_gate {-from [get_ports m_axi_wready] -to [get_pins u_axi_write.u_data_slice.u_skid.u_gate.u_icg/ENA]}}
    {spine_to_engines {-to [get_pins u_engine*/tile_in_data*]}}
}
