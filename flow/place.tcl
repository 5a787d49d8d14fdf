source flow/common.tcl
load_stage 2_3_pins $corners

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set_dont_use $sizing_dont_use

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven

# LEVEL STEPS
# A level's own steps between global placement and legalization.
if {[file exists flow/$block/place.tcl]} {
    source flow/$block/place.tcl
}

# UNIT REGIONS
if {[llength $unit_prefixes]} {
    unit_regions
}

# SCAN CHAINS
# The scan inputs are open until here, so the constraints are checked once
# the chains are stitched.
source flow/scan_stitch.tcl
check_constraints

# LEGALIZATION
# Cells that the pin stage placed beside their pins are free again.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# Partial keep-outs guide global placement only. The legalizer's check takes
# a tap cell under one for a cell out of its row.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}
# Global placement can leave a cell over a macro, and the legalizer's default
# reach of 500 sites and 100 rows (27 um) failed on one flop in top-3's first
# placement. Cells over a macro are listed, and a level may widen the reach
# (legalize_displacement, in um).
set chip_block [ord::get_db_block]
set dbu [$chip_block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$chip_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
foreach inst [$chip_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macro_boxes {
        if {$x > [$macro xMin] && $x < [$macro xMax] && $y > [$macro yMin] && $y < [$macro yMax]} {
            puts [format "over a macro before legalization: %s at (%.2f, %.2f)" [$inst getName] \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
}
if {[info exists legalize_displacement]} {
    detailed_placement -max_displacement $legalize_displacement
} else {
    detailed_placement
}
check_placement -verbose

# SUPPLIES
# Buffers added since the grid was built get their supply pins here, and
# every placed cell must reach the grid.
global_connect
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_design_area
report_cell_usage

save_stage 3_1_place
