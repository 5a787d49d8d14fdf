# HOLD BUFFERS BY THE PATHS THEY FIX
# One session a mode and a corner (MODE, CORNER), on a level's final
# database and its extracted wires, or on an earlier stage (STAGE) and its
# estimate. For every hold buffer (an HB cell, or an
# instance named hold or scan_hold), the worst hold path through its output
# is written as one line of OUT (tab separated):
#   buffer stage mode corner slack buffered start end start_clock end_clock
#   start_kind end_kind launch capture distance
# stage     the first of the stage databases (HOLD_STAGES) that holds it
# slack     the path's hold slack, ps
# buffered  the delay of the hold buffers on that path, ps: its slack
#           without them is about slack - buffered
# launch    the early clock arrival at the startpoint, ps: a register's or
#           SRAM's clock pin, a partition's clock pin (for an output pin,
#           which is its own startpoint) plus its insertion delay, an
#           input port's delay
# capture   the late clock arrival at the endpoint's clock pin, ps, with the
#           same convention (an output port: the path's hold requirement)
# distance  between the start and end pins, Manhattan, um
# kinds     register, si (a scan flop's scan input), sram, partition, port
# A buffer without a timed path in the mode gets a line with slack "none".
# scripts/hold_buffer_table.tcl reads the lines of every session.
source flow/common.tcl
set ::clock_tree_built 1
set mode $::env(MODE)
set corner $::env(CORNER)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set stages [expr {[info exists ::env(HOLD_STAGES)] ? $::env(HOLD_STAGES) : "4_1_cts 5_1_grt 5_3_eco"}]

read_libraries $corner
read_db $build/$stage.odb
read_sdc constraints/$block.$mode.sdc
# The extraction of a stage that has one, else the estimate that the stage
# repaired on (4_1_cts: placement, 5_1_grt: the global route)
set_wire_rc -clock -layer $clock_wire_layer
if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
} elseif {$stage eq "5_1_grt"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers 0.25
    global_route
    estimate_parasitics -global_routing
} elseif {$stage eq "4_1_cts"} {
    estimate_parasitics -placement
} else {
    error "$stage has no extraction and no estimate here"
}
set chip_block [ord::get_db_block]
set dbu [$chip_block getDbUnitsPerMicron]

proc is_hold_buffer {inst} {
    return [expr {[regexp {^(hold|scan_hold)} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}]
}

# The stage that first holds each buffer
set first_stage [dict create]
foreach name [lreverse $stages] {
    set db [odb::dbDatabase_create]
    odb::read_db $db $build/$name.odb
    foreach inst [[[$db getChip] getBlock] getInsts] {
        if {[is_hold_buffer $inst]} {
            dict set first_stage [$inst getName] $name
        }
    }
    odb::dbDatabase_destroy $db
}

# Insertion delay behind each hardened block's clock pin at this corner and
# the pin's slew, read when first needed
set insertion [dict create]

# Kind and location (um) of a path's start or end pin
proc pin_kind {pin} {
    global dbu
    if {[get_property $pin is_port]} {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list port [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] ""]
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [$iterm getAvgXY] found x y
    if {[$master isBlock]} {
        set kind [expr {[string match fake* [$master getName]] ? "sram" : "partition"}]
    } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        set kind si
    } else {
        set kind register
    }
    return [list $kind [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$master getName]]
}

# Early (launch) or late (capture) clock arrival at a clock pin
proc clock_arrival {pin early} {
    global insertion blackboxes corner
    set property [expr {$early ? "arrival_min_rise" : "arrival_max_rise"}]
    set arrival [get_property $pin $property]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] getName] in $blackboxes} {
        set name [$inst getName]
        if {![dict exists $insertion $name]} {
            dict set insertion $name [pin_insertion_delay $name $corner]
        }
        set arrival [expr {$arrival + [dict get $insertion $name]}]
    }
    return $arrival
}

set out [open $::env(OUT) w]
set count 0
# LIMIT reads the first LIMIT buffers only, for a quick look.
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 1000000}]
foreach inst [$chip_block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    incr count
    if {$count > $limit} break
    set name [$inst getName]
    set found_stage [expr {[dict exists $first_stage $name] ? [dict get $first_stage $name] : "after"}]
    set paths [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1]
    if {![llength $paths]} {
        puts $out [join [list $name $found_stage $mode $corner none] \t]
        continue
    }
    # Everything is read off the path before any other query, which frees it.
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "none" : [get_full_name $start_clock]}]
    set end_clock [expr {$end_clock eq "" ? "none" : [get_full_name $end_clock]}]
    set clock_pin [get_property $path endpoint_clock_pin]
    set steps {}
    foreach point [get_property $path points] {
        lappend steps [get_property $point pin] [get_property $point arrival]
    }
    lassign [pin_kind $start] start_kind start_x start_y
    lassign [pin_kind $end] end_kind end_x end_y

    # Launch: the first point's arrival is the clock's at a register's clock
    # pin, or the input delay at a port.
    if {$start_kind eq "port"} {
        set launch [lindex $steps 1]
    } elseif {$start_kind eq "partition"} {
        # A partition's output is its own startpoint: its clock pin's arrival
        set inst [[sta::sta_to_db_pin $start] getInst]
        set launch [clock_arrival [get_pins [$inst getName]/clk] 1]
    } else {
        set launch [clock_arrival $start 1]
    }
    if {$clock_pin ne ""} {
        set capture [clock_arrival $clock_pin 0]
    } else {
        # An output port: the hold requirement, its clock's arrival less a
        # minimum output delay of zero
        set capture [expr {[lindex $steps end] - $slack}]
    }

    # The hold buffers' share of the path's delay: each step that ends on a
    # hold buffer's pin, from the point before it
    set buffered 0.0
    set previous ""
    foreach {pin arrival} $steps {
        if {$previous ne "" && ![get_property $pin is_port]} {
            if {[is_hold_buffer [[sta::sta_to_db_pin $pin] getInst]]} {
                set buffered [expr {$buffered + $arrival - $previous}]
            }
        }
        set previous $arrival
    }
    set distance [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    puts $out [join [list $name $found_stage $mode $corner [format %.2f $slack] \
        [format %.2f $buffered] [get_full_name $start] [get_full_name $end] $start_clock $end_clock \
        $start_kind $end_kind [format %.2f $launch] \
        [format %.2f $capture] [format %.1f $distance]] \t]
}
close $out
if {!$count} {
    error "no hold buffer in $build/$stage.odb"
}
puts "hold buffers: $count, mode $mode, corner $corner, written to $::env(OUT)"
