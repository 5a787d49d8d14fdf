source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 937.5 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# MODE
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional mode, so the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# The SRAM wrappers take their functional ports.
set_case_analysis 0 [get_ports mbist_en]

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
set_input_delay {*}$outside -max 420 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 375 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# CFG_CLK PORTS
# Register port
set outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$outside -max 2250 $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max 2250 $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# SCAN INPUTS
# With scan_en held low every scan flop loads its functional input, so no
# scan_in bit reaches a register in this mode. The equivalence of the final
# netlist with the RTL, which reads no scan_in bit, proves it at both levels.
# The paths into the partitions remain only because their timing views keep
# the scan arcs for shift mode.
set_false_path -from [get_ports scan_in*]

# RESETS
# rst_n asserts at any time and is released through the clk synchronizer, so
# it has no input delay. Its paths keep a bound of one clk period, which the
# output budget shortens on the gating of pos_ready and list_valid: a reset
# that falls just after an edge must lower them before the next edge.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous reset has no hold relation to the clock.
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n likewise, released through the cfg_clk synchronizer and gating
# cfg_ack, bounded at one cfg_clk period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# An asynchronous reset has no hold relation to the clock.
set_false_path -hold -from [get_ports cfg_rst_n]

# CLOCK CROSSINGS
# The register port crosses between cfg_clk and clk through two-stage
# synchronizers on the request and the acknowledge. Address, data and read
# data are held from before the request or acknowledge rises until it
# falls, so every crossing path is bounded at one clk period, which keeps
# each held word settled before its synchronized qualifier is used.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# The acknowledge and read data cross back under the same bound.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
