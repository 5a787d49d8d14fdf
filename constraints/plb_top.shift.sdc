source /opt/signoff/sdc.tcl

# CLOCKS
# Both clocks come from one 100 MHz tester clock while shifting, so they are
# timed together.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# MODE
# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers for the whole scan session.
set_case_analysis 1 [get_ports test_mode]
# The SRAM wrappers stay on their functional ports.
set_case_analysis 0 [get_ports mbist_en]

# SCAN FLOP DATA INPUTS
# While scan_en is high every scan flop loads SI, so no D input is captured.
# The kit's scan flops check D under !SE conditions, which the case value
# turns off, and once more without a condition, which the timer keeps.
set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The fakeram macros have a typical view only, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256 */fakeregfile_128x64}]

# PORT DRIVE AND LOAD
# A timing view is written without a driving cell, because the view would
# otherwise count the driver into every arc that starts at an input.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# CLK PORTS
# Position and list streams, test and BIST pins
set outside [at_mean_arrival clk]
set clk_inputs [get_ports {pos_valid pos_data* list_ready test_mode scan_en scan_in* mbist_en}]
set clk_outputs [get_ports {pos_ready list_valid list_data* scan_out* mbist_done mbist_fail}]
set_input_delay {*}$outside -max 4000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 4000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# CFG_CLK PORTS
# Register port
set outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$outside -max 4000 $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max 4000 $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# RESETS
# In test mode rst_n drives the clk-domain resets past the synchronizer. Both
# resets stay deasserted while shifting, so their paths keep a bound of one
# shift period and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# A reset held still through the shift has no hold relation to the clock.
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n likewise drives the cfg_clk-domain resets past its synchronizer.
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# A reset held still through the shift has no hold relation to the clock.
set_false_path -hold -from [get_ports cfg_rst_n]
