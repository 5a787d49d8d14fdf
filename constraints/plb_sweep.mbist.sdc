source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# The BIST runs on the functional clock with scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off while the BIST runs.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The fakeram macros have a typical view only, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# PORTS
# A timing view is written without a driving cell, because the view would
# otherwise count the driver into every arc that starts at an input.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Every partition port is registered on both sides of the edge. The top's
# side of each path gets 60% of the period and the partition's side 40%.
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 562.5 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 562.5 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
