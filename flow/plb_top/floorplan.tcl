# UNITS
set units [unit_cells]
foreach unit [dict keys $unit_prefixes] {
    if {![dict exists $units $unit]} {
        error "no cell belongs to the unit $unit"
    }
    set unit_area($unit) [cell_area [dict get $units $unit]]
    puts [format "unit %-8s %6d cells %8.1f um2" $unit [llength [dict get $units $unit]] $unit_area($unit)]
}

# OUTLINE
# Two columns of partitions flank the spine. The column is two partitions
# high with the gap between them. Across the spine, a port band along each
# partition edge holds the top's partition-facing registers and no macro;
# between the bands stand the SRAMs, their pins facing logic channels.
set site_width 0.054
set row_height 0.27
set partition [find_macro u_sweep0]
lassign [macro_size $partition] partition_width partition_height
set column_height [snap_up [expr {2 * $partition_height + $column_gap}] $row_height]

set stage0 [find_macro *u_stage0*u_ram]
set stage1 [find_macro *u_stage1*u_ram]
set cell0 [find_macro *u_cell0*u_ram]
set cell1 [find_macro *u_cell1*u_ram]
lassign [macro_size $stage0] stage_width stage_height
lassign [macro_size $cell0] cell_width cell_height
lassign [macro_size [find_macro *u_bank0*u_ram]] bank_width bank_height

# A bank row is two facing pairs, back to back in the middle.
set bank_row_width [expr {4 * $bank_width + 2 * $pair_channel + 4 * $macro_halo}]
set spine_width [snap_up [expr {2 * $port_band + $bank_row_width}] $site_width]
set core_width [snap_up [expr {2 * ($partition_width + 2 * $macro_halo) + $spine_width}] $site_width]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $column_height}]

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
set inner_lx [expr {$spine_lx + $port_band}]
set inner_ux [expr {$spine_ux - $port_band}]

# Places a macro with its lower-left corner near (x, y), its pins on the
# tracks, and returns its top edge.
proc place_in_spine {inst x y orientation} {
    lassign [place_on_tracks $inst $x $y $orientation [expr {$orientation eq "MY" ? "up" : "down"}] up] x y
    return [expr {$y + [lindex [macro_size $inst] 1]}]
}

# Staging buffer above the binning band, pins facing each other across the
# sort logic. The cell table's two register files stand in the
# middle of that channel, one above the other, each facing one staging macro.
set stage_y [expr {$core_ly + $south_band}]
place_in_spine $stage0 [expr {$inner_lx + $macro_halo}] $stage_y MY
set stage_top [place_in_spine $stage1 [expr {$inner_ux - $macro_halo - $stage_width}] $stage_y R0]
set sort_channel [expr {($inner_ux - $inner_lx - 2 * $stage_width - $cell_width - 6 * $macro_halo) / 2}]
if {$sort_channel < $pair_channel / 2} {
    error [format "the sort channels are %.1f um wide, less than %.1f" $sort_channel [expr {$pair_channel / 2}]]
}
set middle [expr {($inner_lx + $inner_ux) / 2}]
set cell_x [expr {$middle - $cell_width / 2}]
place_in_spine $cell0 $cell_x [expr {$stage_top - $cell_height}] R0
place_in_spine $cell1 $cell_x [expr {$stage_top - 2 * $cell_height - 2 * $macro_halo}] MY

# Sorted store: two rows of four banks with the crossbar between them. In a
# row the banks stand in pairs whose pins face each other across a channel.
# The height left above the staging buffer is shared by the crossbar and the
# merger in proportion to their cells.
set free_height [expr {$core_uy - $stage_top - 2 * $macro_halo - 2 * $bank_height - 2 * $macro_halo}]
set crossbar_height [expr {$free_height * $unit_area(store) / ($unit_area(store) + $unit_area(merge))}]
set crossbar_height [expr {max($crossbar_height, $crossbar_min)}]
set bank_x [list [expr {$inner_lx + $macro_halo}] [expr {$middle - $macro_halo - $bank_width}] \
    [expr {$middle + $macro_halo}] [expr {$inner_ux - $macro_halo - $bank_width}]]
set bank_y [expr {$stage_top + 2 * $macro_halo}]
foreach row {{0 1 2 3} {4 5 6 7}} {
    foreach bank $row x $bank_x orientation {MY R0 MY R0} {
        set top [place_in_spine [find_macro *u_bank$bank*u_ram] $x $bank_y $orientation]
    }
    set bank_y [expr {$top + $crossbar_height}]
}
set merger_y [expr {$top + $macro_halo}]

# UNIT REGIONS
# The merger, the sorted store and the sort logic each get a region of the
# spine sized for their cells: the sort logic south of the banks, the store
# from the staging buffer's top to the second bank row's, the merger north of
# it. The port bands belong to every region. The regions are kept on the
# block and applied after global placement, whose region support diverged on
# this design (GPL-0305, top-6's first placement).
set regions [list \
    sort [list $spine_lx $core_ly $spine_ux [expr {$stage_top + $macro_halo}]] \
    store [list $spine_lx [expr {$stage_top + $macro_halo}] $spine_ux $merger_y] \
    merge [list $spine_lx $merger_y $spine_ux $core_uy]]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {unit box} $regions {
    lassign $box x0 y0 x1 y1
    set free [expr {($x1 - $x0) * ($y1 - $y0)}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "plb_sweep"} {
            set macro [$inst getBBox]
            set ox [expr {min($x1, double([$macro xMax]) / $dbu + $macro_halo) - max($x0, double([$macro xMin]) / $dbu - $macro_halo)}]
            set oy [expr {min($y1, double([$macro yMax]) / $dbu + $macro_halo) - max($y0, double([$macro yMin]) / $dbu - $macro_halo)}]
            if {$ox > 0 && $oy > 0} {
                set free [expr {$free - $ox * $oy}]
            }
        }
    }
    set density [expr {$unit_area($unit) * $unit_growth / $free}]
    puts [format "region %-6s (%.1f %.1f) (%.1f %.1f) um, %.0f um2 free, %.0f%% with the expected growth" \
        $unit $x0 $y0 $x1 $y1 $free [expr {100 * $density}]]
    if {$density > $region_density} {
        error [format "the %s region would be %.0f%% full, more than %.0f%%" $unit [expr {100 * $density}] [expr {100 * $region_density}]]
    }
    odb::dbStringProperty_create [ord::get_db_block] region_$unit [list $x0 $y0 $x1 $y1]
}
puts [format "spine %.2f um wide (port bands %.1f um), core %.2f x %.2f um, crossbar %.1f um, merger %.1f um" \
    $spine_width $port_band $core_width $column_height $crossbar_height [expr {$core_uy - $merger_y}]]

# HALOS AND KEEP-OUTS
# Each SRAM's halo is a hard blockage, and a half-density strip in front of
# its pin edge keeps room for its hold buffers.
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
