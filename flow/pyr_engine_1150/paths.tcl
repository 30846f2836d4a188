# Hard paths of the engine, each with the options that select it
set hard_paths {
    {decimate_filter {-to [registers u_decimate.*]}}
    {expand_filter {-to [registers u_expand.*]}}
    {bank_read {-from [get_cells u_memory.u_bank*.shape_128x64.u_macro*]}}
    {engine_outputs {-to [all_outputs]}}
}
