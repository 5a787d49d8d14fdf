source flow/kit.tcl
set block $::env(BLOCK)
set build $::env(BUILD)
source flow/$block/config.tcl
source $platform_dir/liberty_suppressions.tcl

# Hardened blocks are read from their own runs' views
proc view_dir {name} {
    return build/$name/views
}

proc read_libraries {corners} {
    global vt_list macros blackboxes
    set corner_args {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        # The kit's fast RVT view of the simple gates has a few XOR and
        # half-adder arcs that the slow view lacks. The timer keeps the arcs
        # that both have and names each of the others.
        suppress_message STA 1111
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set corner_args [list -corner $corner]
        }
        foreach lib [kit_cell_libs $corner $vt_list] {
            read_liberty {*}$corner_args $lib
        }
        foreach name $macros {
            read_liberty {*}$corner_args [kit_macro_lib $name]
        }
        foreach name $blackboxes {
            read_liberty {*}$corner_args [view_dir $name]/${name}_$corner.lib
        }
    }
}

proc read_lefs {} {
    global tech_lef vt_list macros blackboxes
    read_lef $tech_lef
    foreach lef [kit_cell_lefs $vt_list] {
        read_lef $lef
    }
    foreach name $macros {
        read_lef [kit_macro_lef $name]
    }
    foreach name $blackboxes {
        read_lef [view_dir $name]/$name.lef
    }
}

# MODE PORTS
# A level may name mode ports (flow_free_ports) that its stages leave free,
# so that one session times the paths of every mode that those ports select:
# the BIST's paths into the SRAMs, say, which the functional constraints
# switch off. Each sign-off mode holds these ports constant, so that no path
# starts at them in any mode, and the stages time none either. A timing view
# keeps the committed constraints, since it is a hand-off file. A level may
# also time its scan inputs in the stages (flow_timed_scan_inputs), whose
# paths the functional constraints declare false: shift mode times them with
# a minimum input delay of zero, so the first flop of each chain needs hold
# buffers that only a timed path gets.
# Settings that only some levels give
foreach {name default} {flow_free_ports {} repair_scan_hold 0 unit_prefixes {} unit_regions {} route_after_clean_grt 0 flow_timed_scan_inputs 0} {
    if {![info exists $name]} {
        set $name $default
    }
}

proc free_mode_ports {} {
    global flow_free_ports flow_timed_scan_inputs
    if {[info exists ::env(TIMING_VIEW)]} {
        return
    }
    foreach name $flow_free_ports {
        set port [get_ports $name]
        unset_case_analysis $port
        set_false_path -from $port
    }
    if {$flow_timed_scan_inputs} {
        unset_path_exceptions -from [get_ports scan_in*]
    }
}

# SCAN INPUT HOLD
# On a level that asks for it (repair_scan_hold): repair_timing -hold
# buffers a net at its driver, so it leaves a scan input
# whose driving flop also starts a tight functional path. Such a pin gets
# hold buffers of its own: one more on each such pin a round, for six
# rounds at most. After each round the parasitics are estimated again from
# $estimate (-placement or -global_routing), or, when it is empty, only the
# buffers' nets are, by insert_buffer.
set ::scan_hold_buffers 0
proc repair_scan_input_hold {margin estimate} {
    set start $::scan_hold_buffers
    for {set round 0} {$round < 6} {incr round} {
        # The paths are read before the netlist changes, which frees them.
        set names {}
        foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                -slack_max [expr {$margin - 0.001}]] {
            set name [get_full_name [get_property $path endpoint]]
            # A hold buffer costs up to 150 ps at SS: a pin without 200 ps
            # of setup slack is left to the report.
            if {[string match */SI $name] && [get_property [get_pins $name] slack_max] > 200} {
                lappend names $name
            }
        }
        puts "scan input hold, round $round: [llength $names] pins under the margin"
        if {![llength $names]} {
            break
        }
        foreach name $names {
            scan_hold_buffer $name
        }
        if {$estimate ne ""} {
            estimate_parasitics $estimate
        }
    }
    puts "scan input hold buffers: [expr {$::scan_hold_buffers - $start}]"
}

proc scan_hold_buffer {name} {
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_cell HB4xp67_ASAP7_75t_R -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name scan_hold_[incr ::scan_hold_buffers]
}

proc read_constraints {} {
    global block platform_dir
    read_sdc constraints/$block.func.sdc
    free_mode_ports
    source $platform_dir/setRC.tcl
}

# The constraints again once the wires are extracted: each port delay
# counts from the register that at_mean_arrival finds nearest the mean
# clock arrival when the constraints are read, and sign-off finds it on the
# extraction. Read on a routed database without parasitics, the ECO's
# reference put the input paths 26 ps on the optimistic side in trial
# top-11j (its last reroute read setup +19.5 ps, -6.4 ps with the
# constraints read again, and sign-off -13.5 ps, pos_valid to a
# partition's radius copy). The ECO's last reading and the final stage's
# reports read them again; the rounds do not, since OpenSTA may crash once
# an input delay with a reference pin has been replaced (sign-off's
# sdc.tcl).
proc read_extracted_constraints {} {
    global block
    read_sdc constraints/$block.func.sdc
    free_mode_ports
}

proc load_stage {name corners} {
    global build
    read_libraries $corners
    read_db $build/$name.odb
    read_constraints
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}

# Unconstrained endpoints, unclocked registers, inputs without a delay and
# loops stop every stage that times the design. A level may name endpoints
# that are known to have no path yet (unconstrained_waived in its settings).
proc check_constraints {} {
    global unconstrained_waived
    set failed 0
    foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
        set objects {}
        foreach object [lrange $error 1 end] {
            set waived 0
            foreach pattern $unconstrained_waived {
                if {[string match $pattern $object]} {
                    set waived 1
                }
            }
            if {!$waived} {
                lappend objects $object
            }
        }
        puts "[lindex $error 0] ([llength $objects] not waived)"
        foreach object $objects {
            puts "  $object"
        }
        if {[llength $objects] || [llength $error] == 1} {
            set failed 1
        }
    }
    if {$failed} {
        error "check_setup found unconstrained or unclocked paths"
    }
}

# Every macro is placed and fixed, lies inside the core with its pins on the
# routing tracks, and overlaps no other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    set errors 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set llx [$box xMin]
        set lly [$box yMin]
        set urx [$box xMax]
        set ury [$box yMax]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "macro $name is not fixed ([$inst getPlacementStatus])"
            incr errors
        }
        if {$llx < [$core xMin] || $lly < [$core yMin] || $urx > [$core xMax] || $ury > [$core yMax]} {
            puts "macro $name lies outside the core"
            incr errors
        }
        set dbu [$block getDbUnitsPerMicron]
        set placed [list [expr {double($llx) / $dbu}] [expr {double($lly) / $dbu}]]
        lassign [track_origin [$inst getMaster] [$inst getOrient] {*}$placed down down] x y
        if {[[$inst getMaster] getName] in $::blackboxes} {
            set x [lindex $placed 0]
        }
        if {round($x * $dbu) != $llx || round($y * $dbu) != $lly} {
            puts "macro $name has its pins off the routing tracks"
            incr errors
        }
        foreach {other other_box} $boxes {
            lassign $other_box x0 y0 x1 y1
            if {$llx < $x1 && $x0 < $urx && $lly < $y1 && $y0 < $ury} {
                puts "macro $name overlaps $other"
                incr errors
            }
        }
        lappend boxes $name [list $llx $lly $urx $ury]
    }
    if {$errors} {
        error "$errors macro placement errors"
    }
}

# The one macro instance whose name matches the pattern
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Cell and macro area of the netlist, in um2
proc netlist_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
}

# The centre of a macro's first signal pin, from its lower-left corner, in
# the given orientation, with the pin's layer (dbu)
proc pin_offset {master orientation} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set width [$master getWidth]
        set height [$master getHeight]
        switch $orientation {
            R0 {}
            MY {set x [expr {$width - $x}]}
            MX {set y [expr {$height - $y}]}
            R180 {set x [expr {$width - $x}]; set y [expr {$height - $y}]}
            default {error "orientation $orientation is not handled"}
        }
        return [list $x $y [[$box getTechLayer] getName]]
    }
    error "[$master getName] has no signal pin"
}

# The first track of a pattern: origin and step (dbu)
proc track_pattern {layer_name axis} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    lassign [$grid getGridPattern$axis 0] origin count step
    return [list $origin $step]
}

# A macro's pins are on a horizontal layer along its side edges. Each pin is
# placed on a track of that layer and on a track of the vertical layer above
# it, so that the router reaches it straight and no wire has to jog onto it.
proc track_origin {master orientation x y x_round y_round} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [pin_offset $master $orientation] pin_x pin_y layer_name
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set above [[$layer getUpperLayer] getUpperLayer]
    set origin {}
    foreach value [list $x $y] offset [list $pin_x $pin_y] round [list $x_round $y_round] \
            pattern [list [track_pattern [$above getName] X] [track_pattern $layer_name Y]] {
        lassign $pattern track step
        set steps [expr {(round($value * $dbu) + $offset - $track) / double($step)}]
        set steps [expr {$round eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
        lappend origin [expr {(int($steps) * $step + $track - $offset) / double($dbu)}]
    }
    return $origin
}

proc place_on_tracks {inst x y orientation x_round y_round} {
    lassign [track_origin [$inst getMaster] $orientation $x $y $x_round $y_round] x y
    place_fixed $inst $x $y $orientation
    return [list $x $y]
}

# Port bits whose names match the patterns, in the order of the patterns,
# buses in bit order
proc port_bits {patterns} {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        set index 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base bit
                if {$bit eq ""} {
                    set bit 0
                }
                lappend found [list $index $base $bit $name]
                break
            }
            incr index
        }
    }
    set names {}
    foreach entry [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $found]]] {
        lappend names [lindex $entry 3]
    }
    if {![llength $names]} {
        error "no port matches $patterns"
    }
    return $names
}

# Spreads the ports evenly over [from, to] along one die edge, in order, on
# the routing tracks of the layer. Positions run south to north on the east
# and west edges and west to east on the south and north edges.
proc place_edge_pins {edge layer names from to} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
    if {$edge in {east west}} {
        set pitch [expr {double([lindex [$grid getGridPatternY 0] 2]) / $dbu}]
        set offset [expr {double([lindex [$grid getGridPatternY 0] 0]) / $dbu}]
        set length [expr {4 * $pitch}]
        set size [list $length [expr {$pitch / 2}]]
    } else {
        set pitch [expr {double([lindex [$grid getGridPatternX 0] 2]) / $dbu}]
        set offset [expr {double([lindex [$grid getGridPatternX 0] 0]) / $dbu}]
        set length [expr {4 * $pitch}]
        set size [list [expr {$pitch / 2}] $length]
    }
    set count [llength $names]
    set step [snap_down [expr {($to - $from) / $count}] $pitch]
    if {$step < 2 * $pitch} {
        error "$count pins do not fit between $from and $to on the $edge edge"
    }
    set start [expr {$from + ($to - $from - $step * ($count - 1)) / 2}]
    set index 0
    foreach name $names {
        set along [expr {$offset + [snap_down [expr {$start + $index * $step - $offset}] $pitch]}]
        switch $edge {
            east  { set location [list [expr {double([$die xMax]) / $dbu - $length / 2}] $along] }
            west  { set location [list [expr {double([$die xMin]) / $dbu + $length / 2}] $along] }
            south { set location [list $along [expr {double([$die yMin]) / $dbu + $length / 2}]] }
            north { set location [list $along [expr {double([$die yMax]) / $dbu - $length / 2}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary -placed_status
        incr index
    }
}

# A blockage region, in microns, cut to the core
proc core_blockage {x0 y0 x1 y1 args} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set x0 [expr {max($x0, double([$core xMin]) / $dbu)}]
    set y0 [expr {max($y0, double([$core yMin]) / $dbu)}]
    set x1 [expr {min($x1, double([$core xMax]) / $dbu)}]
    set y1 [expr {min($y1, double([$core yMax]) / $dbu)}]
    if {$x0 < $x1 && $y0 < $y1} {
        create_blockage -region [list $x0 $y0 $x1 $y1] {*}$args
    }
}

proc is_register {master} {
    return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}

proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# The registers that hold a port, with the buffers and the one gate (a reset
# or enable term) between them and the pin: forward from an input, backward
# from an output. Returns instance handles.
proc port_register_cells {term} {
    return [boundary_cells [$term getNet] [expr {[$term getIoType] eq "INPUT"}]]
}

# The same from a net: forward to its loads or backward to its driver
proc boundary_cells {net forward} {
    set found {}
    set visited {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net gates
        if {$net eq "NULL" || [$net getName] in $visited} {
            continue
        }
        lappend visited [$net getName]
        foreach iterm [$net getITerms] {
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || $inst in $found} {
                continue
            }
            if {[is_register $master]} {
                if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
                    lappend found $inst
                }
                continue
            }
            set depth [expr {$gates + ([is_repeater $master] ? 0 : 1)}]
            if {$depth > 1} {
                continue
            }
            lappend found $inst
            foreach other [$inst getITerms] {
                if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend queue [list [$other getNet] $depth]
                }
            }
        }
    }
    return $found
}

# The top's registers at a hardened block's signal pins, with the cells
# between them and the pin, as a list of pin and cell list pairs. The clock,
# mode and scan pins are left out.
proc block_boundary_cells {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || \
                [string match scan_* $name] || $name in {clk test_mode}} {
            continue
        }
        set cells [boundary_cells [$iterm getNet] [$iterm isOutputSignal]]
        if {[llength $cells]} {
            lappend found $iterm $cells
        }
    }
    return $found
}

# MACRO CLOCKS
# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the flops around them. Their clock pins are taken off the clock
# net before the tree is built and hung on the register tree's nearest leaf
# afterwards.
proc detach_clock_pins {masters} {
    set net [[[ord::get_db_block] findBTerm clk] getNet]
    set detached {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in $masters} {
            lappend detached $iterm
        }
    }
    foreach iterm $detached {
        $iterm disconnect
    }
    return $detached
}

# A leaf for an SRAM must carry the clock itself: reached from the clk port
# through buffers and an even number of inverters, with no clock gate on the
# way. A gated leaf would stop the SRAM's clock with its registers' enable.
proc free_leaf {net} {
    set inversions 0
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [expr {$inversions % 2 == 0}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {[string match INV* [$master getName]]} {
            incr inversions
        } elseif {![string match BUF* [$master getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# The clock buffer whose free leaf net is nearest to a pin, and its distance
proc nearest_free_leaf {iterm} {
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance 1e12
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_* [$inst getName]] && ![string match *clkbuf* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        set net [$output getNet]
        set leaf 0
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getIoType] eq "INPUT" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
                set leaf 1
                break
            }
        }
        if {!$leaf || ![free_leaf $net]} {
            continue
        }
        lassign [$output getAvgXY] found bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free clock leaf for [[$iterm getInst] getName]"
    }
    return [list $best [expr {$best_distance / 1000.0}]]
}

# Each pin goes on the free leaf net whose driver is nearest to it.
proc hang_on_leaves {iterms} {
    foreach iterm $iterms {
        lassign [nearest_free_leaf $iterm] leaf distance
        set best [[$leaf findITerm Y] getNet]
        $iterm connect $best
        puts [format "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on %s, %.1f um from its driver" \
            [$best getName] $distance]
    }
}

# CLOCK LATENCY
# The clock pins of a clock, by kind, with whether a clock gate stands
# between each and the port: registers (flops only), clock gates, SRAMs and
# hardened blocks. Pins are timer objects, since the database's names of
# generated registers hold escaped brackets.
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [concat [get_pins -quiet */CLK] [get_pins -quiet */clk] [get_pins -quiet */wclk] [get_pins -quiet */rclk]] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            set kind [expr {[string match fake* $name] ? "srams" : "blocks"}]
        } elseif {[string match ICG* $name]} {
            set kind gates
        } elseif {[$master isSequential] && [regexp {^(DFF|SDF)} $name]} {
            set kind registers
        } else {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        set gated 0
        set net [$iterm getNet]
        set root ""
        while {$net ne "NULL"} {
            if {[llength [$net getBTerms]]} {
                set root [[lindex [$net getBTerms] 0] getName]
                break
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set source [$driver getInst]
            if {[string match ICG* [[$source getMaster] getName]]} {
                set gated 1
                set input [$source findITerm CLK]
            } else {
                set input [$source findITerm A]
            }
            if {$input eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
        if {$root eq $clock} {
            lappend sinks [list $kind $gated $pin]
        }
    }
    return $sinks
}

# Minimum, mean and maximum rising arrival of each kind of sink, and of the
# gated and free registers, in ps at one corner
proc clock_latency_summary {clock corner} {
    set values {}
    foreach sink [clock_sinks $clock] {
        lassign $sink kind gated pin
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e20} {
            continue
        }
        dict lappend values $kind $arrival
        if {$kind eq "registers"} {
            dict lappend values [expr {$gated ? "gated registers" : "free registers"}] $arrival
        }
    }
    set summary {}
    dict for {kind list} $values {
        set sum 0.0
        foreach value $list {
            set sum [expr {$sum + $value}]
        }
        dict set summary $kind [dict create count [llength $list] min [tcl::mathfunc::min {*}$list] \
            mean [expr {$sum / [llength $list]}] max [tcl::mathfunc::max {*}$list]]
    }
    if {![dict exists $summary registers]} {
        error "no register of $clock has a clock arrival"
    }
    return $summary
}

proc clock_latency_report {clock corner} {
    dict for {kind figures} [clock_latency_summary $clock $corner] {
        puts [format "clock %s at %s, %-16s %6d pins, latency %6.1f min %6.1f mean %6.1f max ps, spread %6.1f ps" \
            $clock $corner $kind [dict get $figures count] [dict get $figures min] [dict get $figures mean] \
            [dict get $figures max] [expr {[dict get $figures max] - [dict get $figures min]}]]
    }
}

# A hardened block's insertion delay at one corner: its registers' mean
# late arrival past its clk pin, with the sign-off derates, for the clock
# slew at that pin. Its view session tabulates it over the slew
# (flow/views.tcl), and it is interpolated between the table's rows. The
# view's own clock-tree arcs are written at no slew and without the
# derates: on top-12r's partition at SS their mean was 186.7 ps, and its
# registers' mean arrival 208.1 to 212.5 ps past the pin at the 40 to 60 ps
# that the taps slewed to, so the taps came 25 to 31 ps early in flat timing.
proc block_insertion_delay {name corner slew} {
    set file [view_dir $name]/${name}_$corner.latency
    if {![file isfile $file]} {
        error "no insertion delay table $file"
    }
    set stream [open $file]
    set rows {}
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*(#.*)?$} $line]} {
            continue
        }
        if {![regexp {^\s*([0-9.]+)\s+([0-9.]+)\s*$} $line -> row_slew delay]} {
            close $stream
            error "$file: unparsed line '$line'"
        }
        lappend rows [list $row_slew $delay]
    }
    close $stream
    foreach low [lrange $rows 0 end-1] high [lrange $rows 1 end] {
        lassign $low slew_0 delay_0
        lassign $high slew_1 delay_1
        if {$slew >= $slew_0 && $slew <= $slew_1} {
            return [expr {$delay_0 + ($delay_1 - $delay_0) * ($slew - $slew_0) / ($slew_1 - $slew_0)}]
        }
    }
    error "$file: slew $slew ps outside the table"
}

# The insertion delay behind one instance's clk pin, at its present slew
proc pin_insertion_delay {inst_name corner} {
    set inst [[ord::get_db_block] findInst $inst_name]
    set slew [get_property [get_pins $inst_name/clk] slew_max_rise]
    return [block_insertion_delay [[$inst getMaster] getName] $corner $slew]
}

# UNITS
# A level may name its units by their registers' names (unit_prefixes).
# Flat synthesis keeps a unit's name on its registers only. Every other cell
# joins the unit whose registers it drives, by a breadth-first walk back
# through the logic from all registers at once, so that a cell shared by two
# units goes to the nearer one.
proc unit_of {name} {
    global unit_prefixes
    foreach {unit patterns} $unit_prefixes {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $unit
            }
        }
    }
    return ""
}

proc unit_cells {} {
    set block [ord::get_db_block]
    array set owner {}
    set front {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            set unit [unit_of [$inst getName]]
            if {$unit ne ""} {
                set owner($inst) $unit
                lappend front $inst
            }
        }
    }
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
                    continue
                }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                set source [$driver getInst]
                set master [$source getMaster]
                if {[info exists owner($source)] || [$master isBlock] || [$master isSequential]} {
                    continue
                }
                set owner($source) $owner($inst)
                lappend next $source
            }
        }
        set front $next
    }
    set cells {}
    foreach inst [array names owner] {
        dict lappend cells $owner($inst) $inst
    }
    return $cells
}

proc cell_area {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Each unit's share of its cells inside the region that the floorplan kept
# for it, and for the units that unit_regions names, a placement group that
# holds their cells there from here on. The registers at a hardened block's pins join no
# group, since they stay beside their pins.
proc unit_regions {} {
    global unit_regions
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    array set boundary {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && ![string match fake* [[$inst getMaster] getName]]} {
            foreach {iterm cells} [block_boundary_cells $inst] {
                foreach cell $cells {
                    set boundary($cell) 1
                }
            }
        }
    }
    dict for {unit insts} [unit_cells] {
        set property [odb::dbStringProperty_find $block region_$unit]
        if {$property eq "NULL"} {
            error "the floorplan kept no region for the unit $unit"
        }
        lassign [$property getValue] x0 y0 x1 y1
        set inside 0
        foreach inst $insts {
            lassign [$inst getLocation] x y
            set x [expr {double($x) / $dbu}]
            set y [expr {double($y) / $dbu}]
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                incr inside
            }
        }
        puts [format "unit %-8s %6d cells, %.1f%% inside its region" $unit [llength $insts] \
            [expr {100.0 * $inside / [llength $insts]}]]
        if {$unit in $unit_regions} {
            set region [odb::dbRegion_create $block $unit]
            odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
            set group [odb::dbGroup_create $region $unit]
            foreach inst $insts {
                if {![info exists boundary($inst)]} {
                    $group addInst $inst
                }
            }
        }
    }
}

# Overflowing edges in a global-route congestion report. The router writes
# the file only when there is overflow, and the stage deletes it first.
proc overflow_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set handle [open $file]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

# Every supply pin of every instance is on a net of its own kind. The grid
# check sees only the shapes of a net, not a pin left off it.
proc check_supply_pins {} {
    set unconnected {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $unconnected]} {
        error "[llength $unconnected] supply pins unconnected: [lrange $unconnected 0 9]"
    }
}

# The port or pin that clocks a register: back from its clock pin through
# buffers, inverters and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set gate [$driver getInst]
        set input [$gate findITerm CLK]
        if {$input eq "NULL"} {
            set input [$gate findITerm A]
        }
        if {$input eq "NULL"} {
            return [$gate getName]
        }
        set net [$input getNet]
    }
    return ""
}

# The chain from a scan input port to its scan output port, as a list of
# instances. The scan path is followed through buffers and inverters, which
# timing repair may add to it, and through the test-mode gate at its end.
proc scan_chain {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set chain {}
    while 1 {
        set next {}
        set queue [list $net]
        set seen {}
        while {[llength $queue]} {
            set queue [lassign $queue current]
            if {$current eq "NULL" || $current in $seen} {
                continue
            }
            lappend seen $current
            foreach bterm [$current getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend next [$bterm getName]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
                    lappend next $inst
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    lappend queue [[$inst findITerm Y] getNet]
                } elseif {$pin eq "A" && [string match scan_out_*_gate [$inst getName]]} {
                    lappend queue [[$inst findITerm Y] getNet]
                }
            }
        }
        if {[llength $next] != 1} {
            error "scan path from $port forks or ends after [llength $chain] cells: [llength $next] next"
        }
        set next [lindex $next 0]
        if {[string match scan_out* $next]} {
            return [list $chain $next]
        }
        if {$next in $chain} {
            error "scan path from $port loops"
        }
        lappend chain $next
        set output [$next findITerm QN]
        if {$output eq "NULL"} {
            set output [$next findITerm Q]
        }
        set net [$output getNet]
    }
}

# Scan inputs of the level's own chains, ahead of its hardened blocks' ones
proc own_scan_inputs {} {
    set block [ord::get_db_block]
    set width [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_in\[*}]]
    set block_chains 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[string match {scan_in\[*} [$mterm getName]]} {
                    incr block_chains
                }
            }
        }
    }
    set ports {}
    for {set index 0} {$index < $width - $block_chains} {incr index} {
        lappend ports "scan_in\[$index\]"
    }
    return $ports
}
