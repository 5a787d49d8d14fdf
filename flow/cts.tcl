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
free_mode_ports

# CLOCK BALANCE
# A level may name clocks whose registers must see the same mean latency at
# SS as clk's (balanced_clocks): the top's cfg_clk, which shift mode times
# together with clk from one tester clock. A chain of clock buffers after
# the clock's port makes up the difference, one buffer's delay at most.
proc balance_clock {clock} {
    global cts_buffer
    set port [[ord::get_db_block] findBTerm $clock]
    set root [lindex [[$port getNet] getITerms] 0]
    lassign [$root getAvgXY] found x y
    set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    estimate_parasitics -placement
    set target [mean_clock_arrival clk SS]
    set stage_delay 0
    set count 0
    while 1 {
        set arrival [mean_clock_arrival $clock SS]
        set gap [expr {$target - $arrival}]
        if {$count > 0} {
            set stage_delay [expr {($arrival - $start) / $count}]
        } else {
            set start $arrival
        }
        puts [format "%s: mean arrival %.1f ps at SS against clk's %.1f, after %d buffers" $clock $arrival $target $count]
        if {$stage_delay > 0 && $gap < $stage_delay / 2} {
            break
        }
        set batch [expr {$stage_delay > 0 ? max(1, int(floor($gap / $stage_delay))) : 1}]
        if {$count + $batch > 60} {
            error "balancing $clock needs over 60 buffers"
        }
        for {set i 0} {$i < $batch} {incr i} {
            insert_buffer -net [get_nets [[$port getNet] getName]] -buffer_cell $cts_buffer \
                -location $location -buffer_name ${clock}_balance_$count -net_name ${clock}_balance_$count
            incr count
        }
        estimate_parasitics -placement
    }
}
foreach clock $balanced_clocks {
    balance_clock $clock
}

# USEFUL SKEW AT CLOCK GATES
# The tree builder puts the clock gates on the macro tree, well ahead of the
# registers, so a gate whose enable comes late misses setup by the depth of
# its own branch. A level may let the flow delay such a gate's clock
# (skew_clock_gates): one clock buffer at a time before its CLK pin, until
# the enable meets setup with the margin, while every path launched by the
# gate's registers keeps the margin. The tree builder ignores latencies set
# on pins, hence the buffers.
proc gated_registers {gate} {
    set found {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[[$inst getMaster] isSequential]} {
                lappend found $inst
            }
        }
    }
    return $found
}

proc launch_slack {registers} {
    set worst 1e9
    foreach register $registers {
        foreach pin [get_pins -quiet [$register getName]/Q*] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc skew_clock_gate {gate margin} {
    global cts_buffer
    set name [$gate getName]
    set registers [gated_registers $gate]
    set count 0
    while 1 {
        set enable [get_property [get_pins $name/ENA] slack_max]
        set launch [launch_slack $registers]
        puts [format "%s: enable slack %.1f ps, launch slack %.1f ps, after %d buffers" \
            $name $enable $launch $count]
        if {$enable >= $margin || $launch < 2 * $margin || $count >= 10} {
            break
        }
        set clock_pin [$gate findITerm CLK]
        lassign [$clock_pin getAvgXY] found x y
        insert_buffer -net [get_nets [[$clock_pin getNet] getName]] -load_pins [get_pins $name/CLK] \
            -buffer_cell $cts_buffer -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name [string map {. _ [ _ ] _ \\ {}} $name]_skew_$count
        incr count
        estimate_parasitics -placement
    }
}

if {$skew_clock_gates} {
    estimate_parasitics -placement
    foreach gate [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$gate getMaster] getName]] && \
                [get_property [get_pins [$gate getName]/ENA] slack_max] < $setup_margin} {
            skew_clock_gate $gate $setup_margin
        }
    }
}
if {[llength $balanced_clocks] || $skew_clock_gates} {
    detailed_placement
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# The kit's hold buffers are barred by the general dont_use and freed for
# hold repair only.
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin
if {$repair_scan_hold} {
    repair_scan_input_hold $hold_margin -placement
}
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
