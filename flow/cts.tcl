source flow/common.tcl
load_stage 3_1_place {SS FF}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set_dont_use $sizing_dont_use

# Clock wires are on M5, whose resistance is well below the kit's estimate.
set_wire_rc -clock -layer $clock_wire_layer

# DESIGN REPAIR
# The scan enable and the other high-fanout nets get their buffers before the
# tree is built. repair_design leaves a net under case analysis alone, so the
# enable is freed for it, until the constraints are read again below.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement

# CLOCK TREE
# Each level builds its own clock structure.
source flow/$block/clock.tcl

# TIMING REPAIR
# The port budgets count from the mean clock arrival of the built tree, so
# the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/$block.func.sdc
free_mode_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# The kit's hold buffers are barred by the general dont_use and freed for
# hold repair only.
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin
if {$repair_scan_hold} {
    repair_scan_input_hold $hold_margin -placement
}
set_dont_use $sizing_dont_use
detailed_placement
check_placement -verbose

# SUPPLIES
global_connect
check_supply_pins

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner {SS FF} {
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end
}
report_checks -path_delay max -corner SS
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage

save_stage 4_1_cts
