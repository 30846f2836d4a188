# Top-level constraints, 1.15 GHz grade

# Choose the mode's periods and test level
if {[info exists scan_shift] && $scan_shift} {
    set core_period 10000.0
    set apb_period 10000.0
    set test_level 1
} else {
    set core_period 869.6
    set apb_period 5000.0
    set test_level 0
}
set crossing_bound [expr {min($core_period, $apb_period)}]

# Create the core and APB clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Hold the test inputs at the mode's level: 0 in func, 1 in shift
set_case_analysis $test_level [get_ports scan_en]
set_case_analysis $test_level [get_ports test_mode]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the shared macros twice as much, because their Liberty is a typical view only
set shared_macros [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $shared_macros
set_timing_derate -late 1.10 -cell_delay $shared_macros

# Drive and load the boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Time the AXI, APB and interrupt ports from the mean clock arrival
# The budgets are absolute times, so at 869.6 ps every AXI and interrupt path inside the top has 73.8 ps
# less than at 943.4 ps: 444.6 ps after an AXI input delay and 399.6 ps before the interrupt's output delay.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]
set axi_inputs [get_ports m_axi_* -filter "direction == input"]
set axi_outputs [get_ports m_axi_* -filter "direction == output"]
set apb_inputs [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$core_side -max 425 $axi_inputs
set_input_delay {*}$core_side -min 0 $axi_inputs
set_output_delay {*}$core_side -max 425 $axi_outputs
set_output_delay {*}$core_side -min 0 $axi_outputs
set_input_delay {*}$apb_side -max 2000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 2000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs
set_output_delay {*}$core_side -max 470 [get_ports irq_done]
set_output_delay {*}$core_side -min 0 [get_ports irq_done]

# Give the tester a fifth of the period on the scan ports; chain 47 shifts on pclk
set scan_share 0.2
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 47} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_side -max [expr {$scan_share * $core_period}] $core_scan_in
set_input_delay {*}$core_side -min 0 $core_scan_in
set_output_delay {*}$core_side -max [expr {$scan_share * $core_period}] $core_scan_out
set_output_delay {*}$core_side -min 0 $core_scan_out
set_input_delay {*}$apb_side -max [expr {$scan_share * $apb_period}] [get_ports {scan_in[47]}]
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$apb_side -max [expr {$scan_share * $apb_period}] [get_ports {scan_out[47]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[47]}]

# Bound each reset pin to one period of its synchronizer's clock; the pins are asynchronous, so hold has no meaning
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Bound the crossings both ways to one period of the faster clock. Request and acknowledge pass two-flop
# synchronizers, and the held data is read only after the synchronized request, a period later at least.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
