# Top-level constraints of the grade's repair on global routes

source [file join [file dirname [info script]] func.sdc]

# Meet the AXI and interrupt outputs 40 ps inside their budgets. Flat timing counts an output delay from the mean
# clock arrival over every register of the block, which the engines' earlier registers set, so it reads each
# output path of the top 35 ps later than the top alone does.
set layout_margin 40
set_output_delay {*}$core_side -max [expr {425 + $layout_margin}] $axi_outputs
set_output_delay {*}$core_side -max [expr {470 + $layout_margin}] [get_ports irq_done]
