# Engine constraints, 1.15 GHz grade

# Choose the mode's period and test level
if {[info exists scan_shift] && $scan_shift} {
    set clock_period 10000.0
    set test_level 1
} else {
    set clock_period 869.6
    set test_level 0
}

# Create the core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the test inputs at the mode's level: 0 in func, 1 in shift
set_case_analysis $test_level [get_ports scan_en]
set_case_analysis $test_level [get_ports test_mode]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the tile-memory macros twice as much, because their Liberty is a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Drive and load the boundary like a top register beside each pin
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Give the top side 60% of the period at every port, from the mean clock arrival
# At 869.6 ps the top side has 521.8 ps and the engine side 347.8 ps, 29.5 ps less than at 943.4 ps.
source /opt/signoff/sdc.tcl
set top_share [expr {0.6 * $clock_period}]
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n tile_in_valid tile_in_data* band_out_ready scan_in*}]
set_input_delay {*}$outside -max $top_share $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $top_share [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
