# One round on the extracted wires. Only the nets whose pins the repair
# changed or moved are routed again, since a full reroute of the top takes
# longer than its detailed route.

# PARASITICS
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/5_3_eco.spef
foreach corner $corners {
    read_spef -corner $corner $build/5_3_eco.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set drv_count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "ECO: setup slack %.2f ps, hold slack %.2f ps, %d slew and load violations" \
    $setup_slack $hold_slack $drv_count]

if {$setup_slack < 0 || $hold_slack < 0 || $drv_count > 0} {

    # SNAPSHOT
    remove_fillers
    set cells_before [dict create]
    foreach inst [$chip_block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    # REPAIR
    # The guides are made again from the unchanged placement, and the
    # incremental route then replaces those of the changed nets.
    global_route
    global_route -start_incremental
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

    # Unchanged cells are locked while the new and resized ones are legalized.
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
    global_route -end_incremental -allow_congestion

    # CHANGED NETS
    # Every net on a new, resized or moved cell loses its wires.
    set changed {}
    foreach inst [$chip_block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name]
                && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
    dict for {name net} $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO: [dict size $changed] nets to route again"

    # FILL
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    check_supply_pins

    # ROUTE
    detailed_route \
        -output_drc $build/reports/eco_drc.rpt \
        -output_maze $build/reports/eco_maze.log \
        -verbose 1
    puts "ECO: detailed route violations: [detailed_route_num_drvs]"
}
