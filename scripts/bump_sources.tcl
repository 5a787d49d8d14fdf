source flow/common.tcl
read_db $build/2_2_pdn.odb
set chip_block [ord::get_db_block]
set dbu [$chip_block getDbUnitsPerMicron]
set die [$chip_block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# BUMP GRID
# The bumps stand on a 25 um array, the two rails alternating like a
# checkerboard, so that each rail has a bump every 50 um both ways on two
# grids offset by half a pitch in each direction. A bump is a 16 um pad, so it
# feeds its rail at every 2 um of the M9 straps of that rail under the pad.
# (One grid a rail, as top-4 had, left 50 um of the die's edges without a VSS
# bump.)
set pitch 50.0
set pad 16.0
set step 2.0
set offsets [dict create VDD {{25.0 25.0} {50.0 50.0}} VSS {{50.0 25.0} {25.0 50.0}}]
set layer M9

proc strap_boxes {net_name layer} {
    set boxes {}
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

set file [open signoff/plb_top.bumps.toml w]
puts $file "# Written by scripts/bump_sources.tcl from the top's power grid (make bumps)."
puts $file "\[power\]"
dict for {net grids} $offsets {
    set straps [strap_boxes $net $layer]
    if {![llength $straps]} {
        error "no $layer straps on $net"
    }
    set points {}
    set bumps 0
    foreach offset $grids {
        lassign $offset x0 y0
        for {set bx $x0} {$bx + $pad / 2 <= $die_width} {set bx [expr {$bx + $pitch}]} {
            for {set by $y0} {$by + $pad / 2 <= $die_height} {set by [expr {$by + $pitch}]} {
                set found 0
                foreach strap $straps {
                    lassign [lmap value $strap {expr {double($value) / $dbu}}] sx0 sy0 sx1 sy1
                    set lx [expr {max($sx0, $bx - $pad / 2)}]
                    set ux [expr {min($sx1, $bx + $pad / 2)}]
                    set ly [expr {max($sy0, $by - $pad / 2)}]
                    set uy [expr {min($sy1, $by + $pad / 2)}]
                    if {$lx >= $ux || $ly >= $uy} {
                        continue
                    }
                    set found 1
                    set cx [expr {($lx + $ux) / 2}]
                    set cy [expr {($ly + $uy) / 2}]
                    if {$ux - $lx > $uy - $ly} {
                        for {set x [expr {$lx + $step / 2}]} {$x < $ux} {set x [expr {$x + $step}]} {
                            lappend points [format {["%s", %.3f, %.3f]} $layer $x $cy]
                        }
                    } else {
                        for {set y [expr {$ly + $step / 2}]} {$y < $uy} {set y [expr {$y + $step}]} {
                            lappend points [format {["%s", %.3f, %.3f]} $layer $cx $y]
                        }
                    }
                }
                if {!$found} {
                    error [format "no %s strap of %s under the bump at %.1f, %.1f" $layer $net $bx $by]
                }
                incr bumps
            }
        }
    }
    puts "$net: $bumps bumps, [llength $points] feed points"
    puts $file "sources.$net = \["
    foreach point $points {
        puts $file "    $point,"
    }
    puts $file "\]"
}
close $file
