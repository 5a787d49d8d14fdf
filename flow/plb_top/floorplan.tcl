# OUTLINE
# Two columns of partitions flank the spine. The column is two partitions
# high with the gap between them, and the spine is as wide as its own cells
# and SRAMs need at the starting utilization.
set site_width 0.054
set row_height 0.27
set partition [find_macro u_sweep0]
lassign [macro_size $partition] partition_width partition_height
set column_height [snap_up [expr {2 * $partition_height + $column_gap}] $row_height]

set spine_area 0.0
lassign [netlist_area] cell_area macro_area
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "plb_sweep"} {
        lassign [macro_size $inst] width height
        set macro_area [expr {$macro_area - $width * $height}]
    }
}
set spine_width [snap_up [expr {($cell_area + $macro_area) / $utilization / $column_height}] $site_width]
set core_width [snap_up [expr {2 * ($partition_width + 2 * $macro_halo) + $spine_width}] $site_width]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $column_height}]
puts [format "spine cells %.1f um2, SRAMs %.1f um2, spine %.2f um wide, core %.2f x %.2f um" \
    $cell_area $macro_area $spine_width $core_width $column_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS
# West column unmirrored and east column mirrored, so that every partition's
# pins face the spine. u_sweep0 and u_sweep2 are the south ones.
set north_y [expr {$core_uy - $partition_height}]
set east_x [expr {$core_lx + [snap_down [expr {$core_width - $partition_width}] $site_width]}]
# A partition's pins are reached along M4 from the spine, so only their
# height is put on the tracks. Its edge stays on the core's, since a sliver
# beside it is too narrow for the M6 straps.
foreach name {u_sweep0 u_sweep1 u_sweep2 u_sweep3} x [list $core_lx $core_lx $east_x $east_x] \
        y [list $core_ly $north_y $core_ly $north_y] orientation {R0 R0 MY MY} round {up down up down} {
    set inst [find_macro $name]
    lassign [track_origin [$inst getMaster] $orientation $x $y down $round] snapped_x y
    place_fixed $inst $x $y $orientation
}

# The gap between the two partitions of a column carries wires only. Its
# rows hold tap cells, so the keep-out is a partial one at 1%, which guides
# global placement and is taken off before legalization.
core_blockage $core_lx [expr {$core_ly + $partition_height}] \
    [expr {$core_lx + $partition_width + 2 * $macro_halo}] $north_y -max_density 1
core_blockage [expr {$east_x - 2 * $macro_halo}] [expr {$core_ly + $partition_height}] $core_ux $north_y \
    -max_density 1

# SPINE
set spine_lx [expr {$core_lx + $partition_width + 2 * $macro_halo}]
set spine_ux [expr {$east_x - 2 * $macro_halo}]

# Places a macro with its lower-left corner near (x, y) in the spine, its
# pins on the tracks and inside the spine, and returns its top edge.
proc place_in_spine {inst x y orientation} {
    lassign [place_on_tracks $inst $x $y $orientation [expr {$orientation eq "MY" ? "up" : "down"}] up] x y
    return [expr {$y + [lindex [macro_size $inst] 1]}]
}

# Staging buffer: side by side above the binning band at the south edge,
# pins facing each other across the input logic
set stage0 [find_macro *u_stage0*u_ram]
set stage1 [find_macro *u_stage1*u_ram]
set stage_width [lindex [macro_size $stage0] 0]
if {$spine_ux - $spine_lx - 2 * $stage_width < 2 * ($macro_halo + $pin_keepout)} {
    error "the spine is too narrow for the staging buffer"
}
set y [expr {$core_ly + $south_band}]
place_in_spine $stage0 $spine_lx $y MY
set y [place_in_spine $stage1 [expr {$spine_ux - $stage_width}] $y R0]

# Cell table: its two register files at the spine's sides, the sort control
# between them
set cell0 [find_macro *u_cell0*u_ram]
set cell1 [find_macro *u_cell1*u_ram]
set cell_width [lindex [macro_size $cell0] 0]
set y [expr {$y + 2 * $macro_halo}]
place_in_spine $cell0 $spine_lx $y MY
set y [place_in_spine $cell1 [expr {$spine_ux - $cell_width}] $y R0]

# Sorted store: two rows of four banks with the crossbar between them. In a
# row the banks stand in pairs whose pins face each other across a channel.
set bank_width [lindex [macro_size [find_macro *u_bank0*u_ram]] 0]
set pair_channel [expr {($spine_ux - $spine_lx - 4 * $bank_width - 2 * $macro_halo) / 2}]
if {$pair_channel < 2 * $macro_halo + $pin_keepout} {
    error [format "the spine is too narrow for the sorted store: %.1f um between a bank pair" $pair_channel]
}
set bank_x [list $spine_lx \
    [expr {$spine_lx + $bank_width + $pair_channel}] \
    [expr {$spine_ux - 2 * $bank_width - $pair_channel}] \
    [expr {$spine_ux - $bank_width}]]
set y [expr {$y + 2 * $macro_halo}]
foreach row {{0 1 2 3} {4 5 6 7}} {
    foreach bank $row x $bank_x orientation {MY R0 MY R0} {
        set top [place_in_spine [find_macro *u_bank$bank*u_ram] $x $y $orientation]
    }
    set y [expr {$top + $crossbar_height}]
}

# The merger's band under the list pins must be left.
if {$top + $north_band > $core_uy} {
    error [format "the spine's macros leave %.1f um at the north edge, less than %.1f" [expr {$core_uy - $top}] $north_band]
}

# HALOS AND KEEP-OUTS
# Each SRAM's halo is a hard blockage, and a half-density strip in front of
# its pin edge keeps room for its hold buffers.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "plb_sweep"} {
        continue
    }
    set box [$inst getBBox]
    set llx [expr {double([$box xMin]) / $dbu}]
    set lly [expr {double([$box yMin]) / $dbu}]
    set urx [expr {double([$box xMax]) / $dbu}]
    set ury [expr {double([$box yMax]) / $dbu}]
    core_blockage [expr {$llx - $macro_halo}] [expr {$lly - $macro_halo}] \
        [expr {$urx + $macro_halo}] [expr {$ury + $macro_halo}]
    if {[$inst getOrient] eq "R0"} {
        core_blockage [expr {$llx - $macro_halo - $pin_keepout}] $lly [expr {$llx - $macro_halo}] $ury \
            -max_density $pin_keepout_density
    } else {
        core_blockage [expr {$urx + $macro_halo}] $lly [expr {$urx + $macro_halo + $pin_keepout}] $ury \
            -max_density $pin_keepout_density
    }
}
