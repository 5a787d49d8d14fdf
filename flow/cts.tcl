source flow/common.tcl
load_stage 3_1_place {SS FF}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set_dont_use $sizing_dont_use

# Clock wires are on M5, whose resistance is well below the kit's estimate.
set_wire_rc -clock -layer $clock_wire_layer

# DESIGN REPAIR
# The scan enable and the other high-fanout nets get their buffers before the
# tree is built. repair_design leaves a net under case analysis alone, so the
# enable is freed for it, until the constraints are read again below.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement

# MACRO CLOCKS
# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the flops around them. Their clock pins are taken off the clock
# net here and hung on the register tree's nearest leaf afterwards. The
# partitions stay on the builder's macro tree, which allows for the
# insertion delay that their timing views give.
set chip_block [ord::get_db_block]
set clock_net [[$chip_block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $macros} {
        lappend macro_clock_pins $iterm
    }
}
foreach iterm $macro_clock_pins {
    $iterm disconnect
}

# CLOCK TREE
clock_tree_synthesis -root_buf $cts_buffer -buf_list $cts_buffer -sink_clustering_enable
set_propagated_clock [all_clocks]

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

# The free leaf net whose driver is nearest to each SRAM's clock pin
foreach iterm $macro_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance 1e12
    foreach inst [$chip_block getInsts] {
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
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free clock leaf for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    puts [format "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on %s, %.1f um from its driver" \
        [$best getName] [expr {$best_distance / 1000.0}]]
}

# TIMING REPAIR
# The port budgets count from the mean clock arrival of the built tree, so
# the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/$block.func.sdc
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# The kit's hold buffers are barred by the general dont_use and freed for
# hold repair only.
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin
set_dont_use $sizing_dont_use
detailed_placement
check_placement -verbose

# SUPPLIES
global_connect
check_supply_pins

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner {SS FF} {
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end
}
report_checks -path_delay max -corner SS
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage

save_stage 4_1_cts
