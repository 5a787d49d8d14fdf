# ROUNDS
# A round repairs the routed design on its extracted wires and routes every
# net again. The new wires can break slew where the old ones did not
# (route-2 of the partition: 7 pins over at SS after one round), so a
# second round follows when the first leaves anything to repair (a level
# sets eco_rounds). A routed design with nothing to repair is kept as it is.
for {set round 1} {$round <= $eco_rounds} {incr round} {

    # PARASITICS
    # The repairs below work on the routed wires' extracted parasitics, which
    # differ from the global route's estimate that the earlier stages repaired.
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build/5_3_eco_round$round.spef
    foreach corner $corners {
        read_spef -corner $corner $build/5_3_eco_round$round.spef
    }
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators

    set setup_slack [sta::worst_slack -max]
    set hold_slack [sta::worst_slack -min]
    set drv_count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts [format "ECO round %d: setup slack %.2f ps, hold slack %.2f ps, %d slew and load violations" \
        $round $setup_slack $hold_slack $drv_count]
    if {$setup_slack >= 0 && $hold_slack >= 0 && $drv_count == 0} {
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
    # The global router keeps no state in the database, so the guides of the
    # routed design are made again first, from the same placement, and the
    # incremental route then replaces only those of the changed nets. Slew and
    # load get a margin, since new wires are timed on an estimate until the
    # next extraction. Setup is repaired too where the extracted wires miss it.
    global_route
    global_route -start_incremental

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
    if {$setup_slack < 0} {
        repair_timing -setup -repair_tns 100
    }
    unset_dont_use [get_lib_cells {HB*_ASAP7_75t_*}]
    repair_timing -hold -hold_margin $hold_margin
    if {$repair_scan_hold} {
        repair_scan_input_hold $hold_margin -global_routing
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
    global_route -end_incremental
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
