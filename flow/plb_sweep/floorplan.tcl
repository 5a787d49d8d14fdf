# OUTLINE
# The frozen core, portrait
set site_width 0.054
set row_height 0.27
lassign $frozen_core core_width core_height
lassign [netlist_area] cell_area macro_area
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
puts [format "cell area %.1f um2, macro area %.1f um2, core %.2f x %.2f um, starting utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# WINDOW
# The two window halves stand as one column behind the port band on the
# spine (east) edge, pins facing west to the lanes.
set window0 [find_macro *u_win0*u_ram]
set window1 [find_macro *u_win1*u_ram]
lassign [macro_size $window0] macro_width macro_height
set window_x [snap_down [expr {$core_ux - $port_band - $macro_halo - $macro_width - $core_lx}] $site_width]
set window_x [expr {$core_lx + $window_x}]
set window_y [snap_down [expr {($core_height / 2) - $macro_height}] $row_height]
set window_y [expr {$core_ly + $window_y}]
lassign [place_on_tracks $window0 $window_x $window_y R0 down down] window_x window_y
# A gap of one pin pitch keeps the lower half's top edge clear of the upper
# half's first pin, which the router could not space from it when they abut.
place_on_tracks $window1 $window_x [expr {$window_y + $macro_height + 0.288}] R0 down up

# LIST BUFFER
# The list buffer sits in the outer half, in the north-west corner, mirrored
# so that its pins face the encoder.
set list [find_macro *u_list*u_ram]
lassign [macro_size $list] list_width list_height
set list_y [snap_down [expr {$core_height - $list_height}] $row_height]
place_on_tracks $list $core_lx [expr {$core_ly + $list_y}] MY up down

# HALOS AND KEEP-OUTS
# The halo is a hard blockage, so that global placement keeps out of it too.
# A half-density strip in front of each macro's pin edge keeps room for the
# hold buffers that every SRAM input needs.
foreach inst [list $window0 $window1 $list] {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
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

