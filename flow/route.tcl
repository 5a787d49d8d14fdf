source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_1_grt {SS}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# FILL
# Every row is filled ahead of detailed routing, so the router sees the
# decap cells' rails and no wire has to move for them afterwards.
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins

# DETAILED ROUTE
# A level may require a global route without overflow (route_after_clean_grt)
# before the detailed router starts.
if {$route_after_clean_grt} {
    set markers [overflow_markers $build/reports/congestion_repaired.rpt]
    if {$markers > 0} {
        error "global route left $markers overflowing edges"
    }
}
file mkdir $build/reports
# A level may bound the router's iterations (route_end_iter), so that a
# first pass ends in a known time and its markers are counted, not mended.
set route_args {}
if {[info exists route_end_iter]} {
    lappend route_args -droute_end_iter $route_end_iter
}
detailed_route \
    -output_drc $build/reports/route_drc.rpt \
    -output_maze $build/reports/route_maze.log \
    -verbose 1 {*}$route_args

# ANTENNAS
# The kit's technology file has no antenna rules, so this reports nothing
# and stays for a kit change.
check_antennas -report_file $build/reports/antennas.rpt

puts "detailed route violations: [detailed_route_num_drvs]"

save_stage 5_2_route
