# Paths of the engine's macro clock gates, each with the options that select it
set hard_paths {
    {macro_gate_enable {-to [get_pins u_memory.u_bank*.macro_gates*.u_macro_gate.u_icg/ENA]}}
    {macro_inputs {-to [get_cells u_memory.u_bank*.shape_128x64.u_macro*]}}
    {bank_read {-from [get_cells u_memory.u_bank*.shape_128x64.u_macro*]}}
    {engine_outputs {-to [all_outputs]}}
}
