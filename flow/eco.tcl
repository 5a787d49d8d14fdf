source flow/common.tcl
set ::clock_tree_built 1
set corners {SS FF}
load_stage 5_2_route $corners

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set_dont_use $sizing_dont_use
set chip_block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# SPEF NAMES
# The timer reads a SPEF node of a net named like an instance as a pin of
# that instance, and drops it (STA-1652 on the top's SRAM clock and trunk
# nets). Such nets get a suffix.
set renamed 0
foreach net [$chip_block getNets] {
    if {[$chip_block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "nets renamed apart from instances: $renamed"

# REPAIR AND ROUTE
# Each level has its own ECO.
source flow/$block/eco.tcl

save_stage 5_3_eco
