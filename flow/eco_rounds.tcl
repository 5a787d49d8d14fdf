# ROUNDS
# A round repairs the routed design on its extracted wires and routes every
# net again. The new wires can break slew where the old ones did not
# (route-2 of the partition: 7 pins over at SS after one round), so a
# second round follows when the first leaves anything to repair (a level
# sets eco_rounds). A routed design with nothing to repair is kept as it is.
#
# A level may also set:
#   eco_setup_target  the setup slack (ps) that a reading must show before
#                     the rounds stop; top-10 stopped at its first reading
#                     without a violation, +0.18 ps at the top and +2.6 ps
#                     in the partition
#   eco_setup_margin  the margin (ps) of the rounds' setup repair, which
#                     runs when a reading is under the target
#   eco_level_reading a procedure that returns what the level still finds
#                     to repair on a reading ("" when nothing), such as the
#                     top's partition taps
#   eco_reroute_hold  1 to give a scan input that a round's reroute moved
#                     under zero hold one more hold buffer than the repair
#                     asks for, since its estimate has just proved wrong
#   eco_last_margin   the setup (ps) above eco_setup_target that the
#                     threshold-voltage repair of the last reroute aims for
#                     (flow/eco_last.tcl)
#   eco_incremental_route
#                     0 to repair with no global route kept (see REPAIR
#                     below); 1, the default, keeps the incremental route
foreach {name default} {eco_setup_target 0 eco_setup_margin 0 eco_reroute_hold 0 eco_last_margin 0 eco_incremental_route 1} {
    if {![info exists $name]} {
        set $name $default
    }
}
if {![llength [info procs eco_level_reading]]} {
    proc eco_level_reading {} {
        return ""
    }
}

# ROUTED DATABASE
# Extraction drops the router's patches from the database (see the final
# stage). A round whose reading leaves nothing to repair stops right after
# its extraction, so a database saved then would lack them: top-9's first
# make signoff stopped after round 1's reroute, and sign-off failed 15 of 20
# routing items (12,373 Min_Area markers on M2 alone) and found 17 wires of
# the database missing from the GDS. The routed database is therefore
# written before each extraction, and the stage saves that copy when the
# rounds stop early (save_stage below).
set eco_routed $build/5_3_eco_routed.odb
set eco_stopped 0

# ESTIMATOR RESET
# The parasitics estimator, once set to watch the database, marks every net
# that changes outside a resizer command for a new estimate, and the next
# resizer command (insert_buffer among them) stops with EST-0104 while a
# net is marked; each resizer command stops the watching when it ends.
# Run top-19r's second round stopped so: a replace_cell of the register
# tree's delay buffer, then the tap tuning's insert_buffer. Without the
# incremental route, a round therefore starts the estimator afresh before
# it reads its extraction: a full placement estimate clears the marks, and
# one resizer command, a buffer put on a net and taken off again, stops the
# watching. The database and netlist are as before.
proc eco_estimator_reset {} {
    global chip_block
    estimate_parasitics -placement
    set load ""
    foreach inst [$chip_block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set iterm [$inst findITerm A]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getFirstOutput] ne "NULL"} {
            set load $iterm
            break
        }
    }
    if {$load eq ""} {
        error "estimator reset: no buffer input to put a buffer before"
    }
    set net [$load getNet]
    set pin [get_pins [[$load getInst] getName]/A]
    lassign [$load getAvgXY] found x y
    set dbu [$chip_block getDbUnitsPerMicron]
    insert_buffer -net [get_nets [$net getName]] -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_reset
    set added [$load getNet]
    set buffer [[$added getFirstOutput] getInst]
    if {$added eq $net || ![string match eco_reset* [$buffer getName]]} {
        error "estimator reset: no buffer was put before [$pin name]"
    }
    $load disconnect
    $load connect $net
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $added
}
for {set round 1} {$round <= $eco_rounds} {incr round} {

    # PARASITICS
    # The repairs below work on the routed wires' extracted parasitics, which
    # differ from the global route's estimate that the earlier stages repaired.
    write_db $eco_routed
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build/5_3_eco_round$round.spef
    if {!$eco_incremental_route} {
        eco_estimator_reset
    }
    foreach corner $corners {
        read_spef -corner $corner $build/5_3_eco_round$round.spef
    }
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators

    set setup_slack [sta::worst_slack -max]
    set hold_slack [sta::worst_slack -min]
    set drv_count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    # Scan inputs under zero after a reroute, read before the netlist
    # changes
    set moved {}
    if {$eco_reroute_hold && $round > 1} {
        foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
            lappend moved [get_full_name [get_property $path endpoint]]
        }
    }
    set level_reading [eco_level_reading]
    puts [format "ECO round %d: setup slack %.2f ps (target %.1f), hold slack %.2f ps, %d slew and load violations%s" \
        $round $setup_slack $eco_setup_target $hold_slack $drv_count \
        [expr {$level_reading eq "" ? "" : ", $level_reading"}]]
    if {$setup_slack >= $eco_setup_target && $hold_slack >= 0 && $drv_count == 0 && $level_reading eq ""} {
        set eco_stopped 1
        break
    }

    # SNAPSHOT
    # Cells before the repair, to find what it touched
    remove_fillers
    set cells_before [dict create]
    foreach inst [$chip_block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    # REPAIR
    # With the incremental route, the guides of the routed design are made
    # again first, from the same placement (the global router keeps no state
    # in the database), and the incremental route then replaces only those of
    # the changed nets. Without it, the repair runs with no global route, and
    # the guides of every net are made once the repaired cells are legalized.
    # In the incremental route, each buffer that the setup repair removes
    # has its two nets' routes joined at the buffer's pins, and that join
    # stops the stage with GRT-0703 when a route has no segment ending at
    # the pin's position. Slew and load get a margin, since new wires are
    # timed on an estimate until the next extraction. Setup is repaired too
    # where the extracted wires miss it.
    if {$eco_incremental_route} {
        global_route
        global_route -start_incremental
    }

    # A net that the repair changes is timed on its placement estimate (a
    # Steiner tree on the platform's wire RC) from then on, and every other
    # net keeps its extracted wires. With no source of parasitics named, the
    # timer took wire-load models for the changed nets (EST-0027), so the
    # margins below acted on wires without their load, and repaired nets came
    # out over the slew limit once extracted (top-7b: two pins at SS after a
    # third round, on nets 91 to 147 um long). The global route as the source
    # stopped the repair on its first net (RSZ-0074, a route to one of two
    # pins, on both levels).
    est::set_parasitics_src placement
    repair_design -slew_margin 10 -cap_margin 10
    if {$setup_slack < $eco_setup_target} {
        repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
    }
    unset_dont_use [get_lib_cells {HB*_ASAP7_75t_*}]
    repair_timing -hold -hold_margin $hold_margin
    # A full estimate of the parasitics leaves the estimator watching the
    # database until the next resizer command, and it marks every net that
    # changes meanwhile outside such a command (legalization, routing, a
    # replace_cell from Tcl) for a new estimate; the next resizer command,
    # insert_buffer among them, then stops with EST-0104 ("inconsistent
    # parasitics state"). Without the incremental route, the scan-input hold
    # repair therefore makes no full estimate: each hold buffer's nets are
    # estimated by insert_buffer itself, and every other net keeps its
    # extracted wires.
    if {$repair_scan_hold} {
        repair_scan_input_hold $hold_margin [expr {$eco_incremental_route ? "-global_routing" : ""}]
    }
    set extra 0
    foreach name $moved {
        if {[string match */SI $name] && [get_property [get_pins $name] slack_max] > 200} {
            scan_hold_buffer $name
            incr extra
        }
    }
    if {[llength $moved]} {
        puts "ECO round $round: $extra of [llength $moved] endpoints under zero after the reroute take one more hold buffer"
    }
    set_dont_use $sizing_dont_use

    # Cells that the repair left as they were are locked while the new and
    # resized ones are legalized, so no other cell moves off its wires.
    set locked {}
    foreach inst [$chip_block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
                && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Every signal wire is routed again on the repaired guides. Keeping the
    # unchanged nets' wires left the router with wires that no longer met
    # their pins after it had moved neighbours (checkConnectivity break, then
    # a crash). Kept with the unchanged cells locked, on the partition's
    # route-2 database, they drew new wires over the kept ones: 805,456
    # markers after the first iteration, against 7,901 from a full reroute.
    # The full route keeps the overflow that the repair's hold buffers
    # leave at the SRAM pin edges, for the detailed router to clear, as the
    # global-route stage does (flow/grt.tcl).
    if {$eco_incremental_route} {
        global_route -end_incremental
    } else {
        global_route -allow_congestion -congestion_report_file $build/reports/eco_congestion_round$round.rpt
    }
    foreach net [$chip_block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # FILL
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    check_supply_pins

    # ROUTE
    detailed_route \
        -output_drc $build/reports/eco_drc_round$round.rpt \
        -output_maze $build/reports/eco_maze_round$round.log \
        -verbose 1
    puts "ECO round $round: detailed route violations: [detailed_route_num_drvs]"
}

# A stage that stopped at a reading keeps the routed database written before
# its extraction.
if {$eco_stopped} {
    puts "ECO: the rounds stopped at round $round's reading; the stage keeps the routed database from before its extraction"
    rename save_stage save_stage_extracted
    proc save_stage {name} {
        file copy -force $::eco_routed $::build/$name.odb
    }
}

source flow/eco_last.tcl
