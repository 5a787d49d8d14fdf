source flow/common.tcl

# A test case replaces one setting with a wrong value.
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}

read_db $build/3_1_place.odb
set chip_block [ord::get_db_block]
set dbu [$chip_block getDbUnitsPerMicron]
set failures 0

proc check {passed what} {
    puts "[expr {$passed ? {PASS} : {FAIL}}] $what"
    if {!$passed} {
        incr ::failures
    }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc layer_number {name} {
    return [string range $name 1 end]
}

proc is_tap {master} {
    return [string match TAPCELL* [$master getName]]
}

# TARGETS
# The specification's figures for each level
set targets [dict create \
    plb_sweep {signal_top M6 supply_top M6 utilization 0.56 aspect 1.4 port_band 10.0} \
    plb_top {signal_top M7 supply_top M9 channel 10.0 column_gap 8.0 facing_registers 40.0}]
set target [dict get $targets $block]
set chain_flops 300
set chain_limit 350
set chain_balance 0.10
set slvt_limit 0.32

# SETTINGS
lassign [split $signal_layers -] lowest highest
check [expr {[layer_number $highest] <= [layer_number [dict get $target signal_top]]}] \
    "signals route up to $highest, at most [dict get $target signal_top]"
lassign [split $clock_layers -] lowest highest
check [expr {[layer_number $highest] <= [layer_number [dict get $target signal_top]]}] \
    "the clock routes up to $highest, at most [dict get $target signal_top]"
if {$block eq "plb_sweep"} {
    check [expr {$utilization == [dict get $target utilization]}] "starting utilization $utilization"
    check [expr {$aspect_ratio == [dict get $target aspect]}] "aspect ratio setting $aspect_ratio"
    check [expr {$port_band <= [dict get $target port_band]}] "port band $port_band um"
}

# The floorplan before placement, with its keep-outs
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $build/2_1_floorplan.odb

# CELLS
set core [$chip_block getCoreArea]
set die [$chip_block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set flops 0
foreach inst [$chip_block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[is_tap $master]} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    # The reset synchronizers' flops stay out of the chains.
    if {[is_register $master] && ![string match DLL* [$master getName]] && ![string match *release_n* [$inst getName]]} {
        incr flops
    }
}
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "cells %d, flops %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2" \
    $cells $flops $cell_area $macro_area $core_area]
check [expr {$slvt <= $slvt_limit * $cells}] [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# SCAN PORTS
# A level's buses carry its own chains and then its hardened blocks' chains.
set chains [expr {($flops + $chain_flops - 1) / $chain_flops}]
set block_chains 0
foreach inst [$chip_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[string match {scan_in\[*} [$mterm getName]]} {
                incr block_chains
            }
        }
    }
}
foreach bus {scan_in scan_out} {
    set width [llength [lsearch -all -glob [lmap term [$chip_block getBTerms] {$term getName}] "$bus\\\[*"]]
    check [expr {$width == $chains + $block_chains}] \
        "$bus is $width bits for $chains chains of $flops flops and $block_chains of hardened blocks"
}
if {$chains > 0} {
    check [expr {$flops <= $chain_limit * $chains}] "chains of at most $chain_limit flops"
}

# CHAINS
# Every flop on exactly one own chain, chains within the length limit and
# balanced, no chain ending on a synchronizer's first stage, and every scan
# enable driven from scan_en
set on_chains {}
set lengths {}
set bad_ends {}
foreach port [own_scan_inputs] {
    if {[catch {scan_chain $port} traced]} {
        check 0 "chain from $port: $traced"
        continue
    }
    set cells [lindex $traced 0]
    set chain_flops {}
    foreach cell $cells {
        if {[string match SDF* [[$cell getMaster] getName]]} {
            lappend chain_flops $cell
        }
    }
    lappend lengths [llength $chain_flops]
    lappend on_chains {*}$chain_flops
    if {[string match *_sync.meta* [[lindex $chain_flops end] getName]]} {
        lappend bad_ends "$port [[lindex $chain_flops end] getName]"
    }
}
set off_chains 0
foreach inst [$chip_block getInsts] {
    if {[is_register [$inst getMaster]] && ![string match DLL* [[$inst getMaster] getName]] && \
            ![string match *release_n* [$inst getName]]} {
        incr off_chains
    }
}
set off_chains [expr {$off_chains - [llength [lsort -unique $on_chains]]}]
check [expr {$off_chains == 0 && [llength $on_chains] == [llength [lsort -unique $on_chains]]}] \
    "every flop on one chain ($off_chains off the chains, [expr {[llength $on_chains] - [llength [lsort -unique $on_chains]]}] twice)"
if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    check [expr {$longest <= $chain_limit && $longest - $shortest <= $chain_balance * $longest}] \
        "[llength $lengths] chains of $shortest to $longest flops, at most $chain_limit and within [expr {round(100 * $chain_balance)}]%"
}
check [expr {![llength $bad_ends]}] "no chain ends on a synchronizer's first stage $bad_ends"

proc driving_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [[$driver getInst] getMaster]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}
set free_enables 0
foreach inst [$chip_block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
        incr free_enables
    }
}
check [expr {$free_enables == 0}] "every scan enable on scan_en ($free_enables not)"

# PINS
# Supply pins on the level's top supply layer, signals no higher than its
# top signal layer
set wrong_layer {}
foreach term [$chip_block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$term getSigType] in {POWER GROUND} ? $layer ne [dict get $target supply_top] \
                    : [layer_number $layer] > [layer_number [dict get $target signal_top]]} {
                lappend wrong_layer "[$term getName] $layer"
            }
        }
    }
}
check [expr {![llength $wrong_layer]}] \
    "supply pins on [dict get $target supply_top], signal pins at most on [dict get $target signal_top] [lrange $wrong_layer 0 3]"

# The edge of the die that a pin touches
proc pin_edge {term} {
    set die [[ord::get_db_block] getDieArea]
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return none
}

proc pin_center {term} {
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc signal_terms {} {
    set terms {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            lappend terms $term
        }
    }
    return $terms
}

# Macro box in microns, widened by a margin
proc macro_box {inst {margin 0}} {
    set box [$inst getBBox]
    return [list [expr {[microns [$box xMin]] - $margin}] [expr {[microns [$box yMin]] - $margin}] \
        [expr {[microns [$box xMax]] + $margin}] [expr {[microns [$box yMax]] + $margin}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

# The macro edge that holds its signal pins
proc pin_side {inst} {
    set side [dict get {R0 west MY east MX west R180 east} [$inst getOrient]]
    return $side
}

# MACROS
check [expr {![catch {check_macros} message]}] "macros placed, fixed, on the grid and apart"

# HALOS AND KEEP-OUTS
# No row and no cell within the halo of a macro, and a partial keep-out in
# front of its pin edge
set macros {}
foreach inst [$chip_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set halo_box [macro_box $inst [expr {$macro_halo - 0.01}]]
    set rows 0
    foreach row [$chip_block getRows] {
        set box [$row getBBox]
        set row_box [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        if {[overlaps $row_box $halo_box]} {
            incr rows
        }
    }
    set intruders 0
    foreach cell [$chip_block getInsts] {
        if {[[$cell getMaster] isBlock]} {
            continue
        }
        # Global placement is not legal yet: count cells by their centres.
        set box [$cell getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[overlaps [list $x $y $x $y] $halo_box]} {
            incr intruders
        }
    }
    check [expr {$rows == 0 && $intruders == 0}] \
        "[$inst getName]: halo of $macro_halo um free ($rows rows, $intruders cells)"
    if {[[$inst getMaster] getName] in $blackboxes} {
        continue
    }
    lassign [macro_box $inst $macro_halo] x0 y0 x1 y1
    if {[pin_side $inst] eq "west"} {
        set strip [list [expr {$x0 - 0.5 * $pin_keepout}] $y0 $x0 $y1]
    } else {
        set strip [list $x1 $y0 [expr {$x1 + 0.5 * $pin_keepout}] $y1]
    }
    set kept 0
    foreach blockage [[[$start_db getChip] getBlock] getBlockages] {
        set box [$blockage getBBox]
        set region [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        if {[overlaps $region $strip] && [$blockage getMaxDensity] <= $pin_keepout_density} {
            set kept 1
        }
    }
    check $kept "[$inst getName]: keep-out of $pin_keepout_density% density in front of its [pin_side $inst] pin edge"
}

# PARTITION
if {$block eq "plb_sweep"} {
    set core_lx [microns [$core xMin]]
    set core_ux [microns [$core xMax]]
    set core_width [microns [$core dx]]
    set core_height [microns [$core dy]]
    set aspect [expr {$core_height / $core_width}]
    check [expr {abs($aspect - [dict get $target aspect]) <= 0.05}] \
        [format "core %.2f x %.2f um, portrait %.2f:1" $core_width $core_height $aspect]

    # The floorplan stage's own netlist gives the starting utilization.
    set start_area 0.0
    foreach inst [[[$start_db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        if {![is_tap $master]} {
            set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    set start_utilization [expr {$start_area / $core_area}]
    check [expr {abs($start_utilization - [dict get $target utilization]) <= 0.01}] \
        [format "starting utilization %.1f%%" [expr {100 * $start_utilization}]]
    check [expr {$placed_utilization <= 0.70}] \
        [format "placed utilization %.1f%%, at most 70%%" [expr {100 * $placed_utilization}]]

    # Windows: one column behind the port band, pins facing west to the lanes
    set window0 [find_macro *u_win0*u_ram]
    set window1 [find_macro *u_win1*u_ram]
    foreach inst [list $window0 $window1] {
        lassign [macro_box $inst] x0 y0 x1 y1
        check [expr {[pin_side $inst] eq "west"}] "[$inst getName]: pins face the lanes ([$inst getOrient])"
        check [expr {$x1 <= $core_ux - $port_band && $x1 >= $core_ux - $port_band - $macro_halo - 0.2}] \
            [format "[$inst getName]: east edge %.2f um from the spine edge" [expr {$core_ux - $x1}]]
    }
    lassign [macro_box $window0] a0 b0 a1 b1
    lassign [macro_box $window1] c0 d0 c1 d1
    check [expr {$a0 == $c0 && abs($d0 - $b1) < 0.3}] \
        [format "window halves in one column, %.2f um tall" [expr {max($b1, $d1) - min($b0, $d0)}]]

    # List buffer: outer half, pins facing the logic
    set list [find_macro *u_list*u_ram]
    lassign [macro_box $list] x0 y0 x1 y1
    check [expr {($x0 + $x1) / 2 < ($core_lx + $core_ux) / 2}] "[$list getName] in the outer half"
    check [expr {[pin_side $list] eq "east"}] "[$list getName]: pins face the encoder ([$list getOrient])"

    # Pins: all on the spine edge, clk at its middle
    set off_edge {}
    foreach term [signal_terms] {
        if {[pin_edge $term] ne "east"} {
            lappend off_edge [$term getName]
        }
    }
    check [expr {![llength $off_edge]}] "every port on the spine (east) edge [lrange $off_edge 0 4]"
    set clk_y [lindex [pin_center [$chip_block findBTerm clk]] 1]
    set middle [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2}]
    check [expr {abs($clk_y - $middle) <= 1.0}] [format "clk pin %.2f um from the middle of the edge" [expr {abs($clk_y - $middle)}]]

    # Boundary registers: every port but clk and the scan ports is registered
    # within the port band of its pin, through port buffers at most.
    set far {}
    set registered 0
    foreach term [signal_terms] {
        set name [$term getName]
        if {$name eq "clk" || [string match scan_* $name] || $name eq "test_mode"} {
            continue
        }
        set registers {}
        foreach inst [port_register_cells $term] {
            if {[is_register [$inst getMaster]]} {
                lappend registers $inst
            }
        }
        if {![llength $registers]} {
            continue
        }
        incr registered
        lassign [pin_center $term] px py
        foreach inst $registers {
            set box [$inst getBBox]
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            set distance [expr {hypot($x - $px, $y - $py)}]
            if {$distance > $port_band} {
                lappend far [format "%s %.1f" [$inst getName] $distance]
            }
        }
    }
    check [expr {![llength $far]}] \
        "$registered ports registered within $port_band um of their pins ([llength $far] registers further: [lrange $far 0 3])"
}

# TOP
if {$block eq "plb_top"} {
    # The spine's utilization leaves the partitions out.
    set partition_area 0.0
    foreach inst $macros {
        if {[[$inst getMaster] getName] in $blackboxes} {
            set partition_area [expr {$partition_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
        }
    }
    set spine_utilization [expr {($cell_area + $macro_area - $partition_area) / ($core_area - $partition_area)}]
    check [expr {$spine_utilization <= 0.70}] \
        [format "placed spine utilization %.1f%%, at most 70%%" [expr {100 * $spine_utilization}]]

    # Partitions: west column unmirrored, east column MY, u_sweep0 and 2 south
    foreach index {0 1 2 3} {
        set part($index) [find_macro u_sweep$index]
        set bounds($index) [macro_box $part($index)]
    }
    foreach index {0 1} {
        check [expr {[$part($index) getOrient] eq "R0"}] "u_sweep$index unmirrored in the west column"
    }
    foreach index {2 3} {
        check [expr {[$part($index) getOrient] eq "MY"}] "u_sweep$index placed MY in the east column"
    }
    foreach {south north} {0 1 2 3} {
        set gap [expr {[lindex $bounds($north) 1] - [lindex $bounds($south) 3]}]
        check [expr {abs($gap - [dict get $target column_gap]) <= 0.5 && [lindex $bounds($south) 0] == [lindex $bounds($north) 0]}] \
            [format "u_sweep$south south of u_sweep$north, %.2f um apart" $gap]
    }
    # Outline: the die is the two partition columns, the spine between them
    # and the channels. The spine is as wide as a bank row (four banks, two
    # channels between facing pin edges and the halos) and a port band on
    # each side, and no SRAM stands in a port band.
    set bank_width [lindex [macro_size [find_macro *u_bank0*]] 0]
    set derived_spine [expr {2 * $port_band + 4 * $bank_width + 2 * $pair_channel + 4 * $macro_halo}]
    set spine_x0 [expr {[lindex $bounds(0) 2] + 2 * $macro_halo}]
    set spine_x1 [expr {[lindex $bounds(2) 0] - 2 * $macro_halo}]
    set spine_width [expr {$spine_x1 - $spine_x0}]
    check [expr {abs($spine_width - $derived_spine) <= 0.5}] \
        [format "spine %.1f um wide, derived %.1f um from the bank row and the port bands" $spine_width $derived_spine]
    set in_band {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] ni $blackboxes} {
            lassign [macro_box $inst] x0 y0 x1 y1
            if {$x0 < $spine_x0 + $port_band || $x1 > $spine_x1 - $port_band} {
                lappend in_band [$inst getName]
            }
        }
    }
    check [expr {![llength $in_band]}] "no SRAM in a $port_band um port band ($in_band)"
    set west_channel [expr {[lindex $bounds(0) 0] - [microns [$die xMin]]}]
    set spine_west_channel [expr {$spine_x0 - [lindex $bounds(0) 2]}]
    set spine_east_channel [expr {[lindex $bounds(2) 0] - $spine_x1}]
    set east_channel [expr {[microns [$die xMax]] - [lindex $bounds(2) 2]}]
    set south_channel [expr {[lindex $bounds(0) 1] - [microns [$die yMin]]}]
    set north_channel [expr {[microns [$die yMax]] - [lindex $bounds(1) 3]}]
    foreach side {west east south north spine_west spine_east} {
        set channel [set ${side}_channel]
        check [expr {$channel <= [dict get $target channel]}] [format "%s channel %.2f um" [string map {_ " "} $side] $channel]
    }
    lassign [macro_size $part(0)] partition_width partition_height
    set expected_width [expr {2 * $partition_width + $derived_spine + \
        $west_channel + $spine_west_channel + $spine_east_channel + $east_channel}]
    set expected_height [expr {2 * $partition_height + [dict get $target column_gap] + $south_channel + $north_channel}]
    set die_width [microns [$die dx]]
    set die_height [microns [$die dy]]
    check [expr {abs($die_width - $expected_width) <= 0.5 && abs($die_height - $expected_height) <= 0.5}] \
        [format "die %.1f x %.1f um against %.1f x %.1f um from the partitions, spine and channels" \
            $die_width $die_height $expected_width $expected_height]

    # The top's registers at each partition pin stand within the plan's
    # distance of the partition's edge.
    set far {}
    set facing 0
    foreach index {0 1 2 3} {
        set edge [expr {$index < 2 ? [lindex $bounds($index) 2] : [lindex $bounds($index) 0]}]
        foreach {iterm cells} [block_boundary_cells $part($index)] {
            foreach inst $cells {
                if {![is_register [$inst getMaster]]} {
                    continue
                }
                incr facing
                lassign [macro_box $inst] x0 y0 x1 y1
                set distance [expr {max(abs($x0 - $edge), abs($x1 - $edge))}]
                if {$distance > [dict get $target facing_registers]} {
                    lappend far [format "%s %.1f" [$inst getName] $distance]
                }
            }
        }
    }
    check [expr {$facing > 0 && ![llength $far]}] [format "%d partition-facing registers within %.0f um of their partition (%d further: %s)" \
        $facing [dict get $target facing_registers] [llength $far] [lrange $far 0 3]]

    # Pins: stream in, register port and test pins south, list out north
    set wrong {}
    foreach term [signal_terms] {
        set name [$term getName]
        set edge [expr {[string match list_* $name] ? "north" : "south"}]
        if {[pin_edge $term] ne $edge} {
            lappend wrong $name
        }
    }
    check [expr {![llength $wrong]}] "list pins north, all others south [lrange $wrong 0 4]"
}

puts "$failures failed"
if {$failures} {
    exit 1
}
