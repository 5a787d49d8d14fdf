source flow/common.tcl
set ::clock_tree_built 1
set corners {SS FF}
# The ECO's database, or the one that FINAL_FROM names
set from 5_3_eco
if {[info exists ::env(FINAL_FROM)] && $::env(FINAL_FROM) ne ""} {
    set from $::env(FINAL_FROM)
}
load_stage $from $corners

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the
# router's patches.
global_connect
check_supply_pins
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final.pwr.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/6_final.spef

# REPORTS
# The kit has one extraction set, read once for each corner
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}
read_extracted_constraints
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end
}
report_checks -path_delay max -corner [lindex $corners 0]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
