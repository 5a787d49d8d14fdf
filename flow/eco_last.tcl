# THE LAST REROUTE
# When the rounds run out, the last round's reroute is read as well: each
# reroute moves hold at some scan inputs by a few ps (trial top-11i: its
# third reroute left two merger scan inputs at -4.2 and -0.5 ps, and the
# database went to sign-off unread). What the last reroute leaves is
# repaired without new wires, by threshold voltage: a cell on a path that
# misses hold takes a slower flavor (SL, then L, then R), and a cell on a
# path under the setup target a faster one (R, then L, then SL). The kit's
# three flavors of a cell share their size, pins and wires and differ only
# in the implant, so the extraction stays valid and no net is routed again.
# A swap stands only where it improves its endpoint, every path through the
# cell keeps the other check (the setup target, or zero hold) and no slew
# or load limit breaks. On a hold path the launching flop comes first.

proc vt_step {master order} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
        return ""
    }
    set next [dict get $order $vt]
    if {$next eq "" || [[ord::get_db] findMaster $stem$next] eq "NULL"} {
        return ""
    }
    return $stem$next
}

# The worst slack (ps) of the paths through an instance's outputs
proc vt_pin_slack {inst property} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc vt_drv_count {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Endpoints under a slack, each with the instances of its worst path from
# the startpoint on (the capture flop left out), read before the netlist
# changes
proc vt_paths {delay limit} {
    set found {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max [expr {$limit - 1e-3}]] {
        set insts {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [$pin instance]
            if {[lsearch -exact $insts $inst] < 0} {
                lappend insts $inst
            }
        }
        lappend found [list [get_property $path endpoint] [lrange $insts 0 end-1]]
    }
    return $found
}

# check is hold or setup; goal the slack (ps) that an endpoint must reach;
# guard the slack that every path through a swapped cell keeps on the
# other check
proc vt_patch {check goal guard swaps} {
    if {$check eq "hold"} {
        lassign {min slack_min slack_max {SL L L R R {}}} delay own other order
    } else {
        lassign {max slack_max slack_min {R L L SL SL {}}} delay own other order
    }
    set drv [vt_drv_count]
    set tried [dict create]
    for {set pass 0} {$pass < 10} {incr pass} {
        set paths [vt_paths $delay $goal]
        if {![llength $paths]} {
            break
        }
        set changed 0
        foreach entry $paths {
            lassign $entry pin insts
            if {$check eq "setup"} {
                set insts [lreverse $insts]
            }
            foreach inst $insts {
                if {[get_property $pin $own] >= $goal} {
                    break
                }
                set name [get_full_name $inst]
                set master [get_property $inst ref_name]
                set next [vt_step $master $order]
                if {$next eq "" || [dict exists $tried $name,$next]} {
                    continue
                }
                dict set tried $name,$next 1
                set before [get_property $pin $own]
                replace_cell $inst $next
                if {[vt_pin_slack $inst $other] < $guard || [vt_drv_count] > $drv
                        || [get_property $pin $own] <= $before} {
                    replace_cell $inst $master
                    continue
                }
                dict set swaps [[sta::sta_to_db_inst $inst] getName] $next
                incr changed
                puts [format "ECO: %s %s to %s, %s at %s %.2f to %.2f ps" $name $master $next $check \
                    [get_full_name $pin] $before [get_property $pin $own]]
            }
        }
        if {!$changed} {
            break
        }
    }
    return $swaps
}

# The worst slack (ps) from the paths themselves: after swaps and their
# reversals the timer's cached worst slack read -496.7 ps where every path
# group's worst path read +6.0 ps (trial top-11l)
proc vt_worst {delay} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc vt_reading {label} {
    puts [format "ECO: %s: setup %.2f ps, hold %.2f ps, %d slew and load violations" $label \
        [vt_worst max] [vt_worst min] [vt_drv_count]]
}

if {!$eco_stopped} {
    write_db $eco_routed
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build/5_3_eco_last.spef
    foreach corner $corners {
        read_spef -corner $corner $build/5_3_eco_last.spef
    }
    read_extracted_constraints
    vt_reading "the last reroute"
    set ::eco_swaps [dict create]
    if {[vt_worst min] < 0} {
        set ::eco_swaps [vt_patch hold 0 $eco_setup_target $::eco_swaps]
    }
    set goal [expr {$eco_setup_target + $eco_last_margin}]
    if {[vt_worst max] < $goal} {
        set ::eco_swaps [vt_patch setup $goal 0 $::eco_swaps]
    }
    vt_reading "[dict size $::eco_swaps] cells in another threshold voltage"
    report_checks -path_delay min -group_path_count 5 -format end
    report_checks -path_delay max -group_path_count 5 -format end
    # The stage saves the routed database with the swaps, since the one in
    # memory has lost the router's patches to the extraction.
    rename save_stage save_stage_extracted
    proc save_stage {name} {
        set db [odb::dbDatabase_create]
        odb::read_db $db $::eco_routed
        set block [[$db getChip] getBlock]
        dict for {inst master} $::eco_swaps {
            [$block findInst $inst] swapMaster [$db findMaster $master]
        }
        odb::write_db $db $::build/$name.odb
        odb::dbDatabase_destroy $db
    }
}
