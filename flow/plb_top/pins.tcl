# SOUTH EDGE
# The position stream, register port, test pins, clocks and resets face the
# particle store, within the spine's width. clk enters at the middle.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set west [find_macro u_sweep0]
set east [find_macro u_sweep2]
set spine_from [expr {double([[$west getBBox] xMax]) / $dbu + $pin_end_margin}]
set spine_to [expr {double([[$east getBBox] xMin]) / $dbu - $pin_end_margin}]
set middle [expr {($spine_from + $spine_to) / 2}]

set west_ports [port_bits {scan_in* test_mode scan_en mbist_* rst_n pos_*}]
set east_ports [port_bits {cfg_clk cfg_rst_n cfg_* scan_out*}]
place_edge_pins south $pin_layer $west_ports $spine_from [expr {$middle - 1}]
place_edge_pins south $pin_layer {clk} [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_edge_pins south $pin_layer $east_ports [expr {$middle + 1}] $spine_to

# NORTH EDGE
# The list stream faces the force pipelines.
place_edge_pins north $pin_layer [port_bits {list_*}] $spine_from $spine_to
