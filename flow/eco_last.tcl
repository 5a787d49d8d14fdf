# THE LAST REROUTE
# When the rounds run out, the last round's reroute is read as well: each
# reroute moves hold at some scan inputs by a few ps (trial top-11i: its
# third reroute left two merger scan inputs at -4.2 and -0.5 ps, and the
# database went to sign-off unread). Hold that the last reroute leaves
# under zero is repaired without new wires: a cell on the failing path
# takes a slower threshold voltage (SL, then L, then R). The kit's three
# flavors of a cell share their size, pins and wires and differ only in
# the implant, so the extraction stays valid and no net is routed again.
# A swap stands only where every path through the cell keeps the setup
# target and no slew or load limit breaks; the launching flop comes first.

proc vt_slower {master} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
        return ""
    }
    set next [dict get {SL L L R R {}} $vt]
    if {$next eq "" || [[ord::get_db] findMaster $stem$next] eq "NULL"} {
        return ""
    }
    return $stem$next
}

# The worst setup slack of the paths through an instance's outputs, in ps
proc vt_setup_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc vt_drv_count {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Endpoints under zero hold, each with the instances of its worst path from
# the startpoint on (the capture flop left out), read before the netlist
# changes
proc vt_hold_paths {} {
    set found {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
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

proc vt_hold_patch {setup_target} {
    set swaps [dict create]
    set drv [vt_drv_count]
    set tried [dict create]
    for {set pass 0} {$pass < 10} {incr pass} {
        set paths [vt_hold_paths]
        if {![llength $paths]} {
            break
        }
        set changed 0
        foreach entry $paths {
            lassign $entry pin insts
            foreach inst $insts {
                if {[get_property $pin slack_min] >= 0} {
                    break
                }
                set name [get_full_name $inst]
                set master [get_property $inst ref_name]
                set slower [vt_slower $master]
                if {$slower eq "" || [dict exists $tried $name,$slower]} {
                    continue
                }
                dict set tried $name,$slower 1
                set before [get_property $pin slack_min]
                replace_cell $inst $slower
                if {[vt_setup_slack $inst] < $setup_target || [vt_drv_count] > $drv
                        || [get_property $pin slack_min] <= $before} {
                    replace_cell $inst $master
                    continue
                }
                dict set swaps [[sta::sta_to_db_inst $inst] getName] $slower
                incr changed
                puts [format "ECO: %s %s to %s, hold at %s %.2f to %.2f ps" $name $master $slower \
                    [get_full_name $pin] $before [get_property $pin slack_min]]
            }
        }
        if {!$changed} {
            break
        }
    }
    return $swaps
}

if {!$eco_stopped} {
    write_db $eco_routed
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build/5_3_eco_last.spef
    foreach corner $corners {
        read_spef -corner $corner $build/5_3_eco_last.spef
    }
    set setup_slack [sta::worst_slack -max]
    set hold_slack [sta::worst_slack -min]
    puts [format "ECO: the last reroute reads setup %.2f ps, hold %.2f ps, %d slew and load violations" \
        $setup_slack $hold_slack [vt_drv_count]]
    set ::eco_swaps {}
    if {$hold_slack < 0} {
        set ::eco_swaps [vt_hold_patch $eco_setup_target]
        puts [format "ECO: %d cells take a slower threshold voltage; setup %.2f ps, hold %.2f ps, %d slew and load violations" \
            [dict size $::eco_swaps] [sta::worst_slack -max] [sta::worst_slack -min] [vt_drv_count]]
        report_checks -path_delay min -group_path_count 5 -format end
    }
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
