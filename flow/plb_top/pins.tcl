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

# PORT BANDS
# The top's registers at each partition pin, with the buffer and gate before
# them, start in the port band beside the pin and are held there through
# global placement. A register shared by several partitions is left to the
# placer.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
array set owners {}
foreach name {u_sweep0 u_sweep1 u_sweep2 u_sweep3} {
    foreach {iterm cells} [block_boundary_cells [find_macro $name]] {
        foreach inst $cells {
            incr owners($inst)
        }
    }
}
foreach name {u_sweep0 u_sweep1 u_sweep2 u_sweep3} {
    set partition [find_macro $name]
    set box [$partition getBBox]
    set west [expr {[$partition getOrient] eq "R0"}]
    set edge [expr {double($west ? [$box xMax] : [$box xMin]) / $dbu}]
    set direction [expr {$west ? 1 : -1}]
    set index 0
    foreach {iterm cells} [block_boundary_cells $partition] {
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach inst $cells {
            if {$owners($inst) > 1 || [$inst getPlacementStatus] eq "FIRM"} {
                continue
            }
            if {[is_register [$inst getMaster]]} {
                set x [expr {$edge + $direction * (2 * $macro_halo + 3.0 + 2.0 * ($index % 3))}]
            } else {
                set x [expr {$edge + $direction * (2 * $macro_halo + 1.0)}]
            }
            $inst setLocation [expr {round($x * $dbu)}] $pin_y
            $inst setPlacementStatus FIRM
        }
        incr index
    }
}
