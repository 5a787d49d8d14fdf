source flow/common.tcl
set ::clock_tree_built 1
set corners {SS FF}
load_stage 5_2_route $corners

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set_dont_use $sizing_dont_use
set chip_block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# REPAIR AND ROUTE
# Each level has its own ECO.
source flow/$block/eco.tcl

save_stage 5_3_eco
