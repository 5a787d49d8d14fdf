# SRAM CLOCKS
set sram_clocks [detach_clock_pins $macros]

# TREE
clock_tree_synthesis -root_buf $cts_buffer -buf_list $cts_buffer -sink_clustering_enable
set_propagated_clock [all_clocks]
hang_on_leaves $sram_clocks
