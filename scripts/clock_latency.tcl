source flow/common.tcl
set ::clock_tree_built 1
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]

# LATENCY
# One corner a session, on the extracted wires of a stage that has them
# (the final one), else on the estimate that the stage repaired on: the
# global route's after it (5_1_grt), the placement's before (4_1_cts).
foreach corner {SS FF} {
    if {$corner eq $::env(CORNER)} {
        load_stage $stage $corner
        set_wire_rc -clock -layer $clock_wire_layer
        if {[file exists $build/$stage.spef]} {
            read_spef $build/$stage.spef
            puts "parasitics: $build/$stage.spef"
        } elseif {$stage eq "5_1_grt"} {
            set_routing_layers -signal $signal_layers -clock $clock_layers
            set_global_routing_layer_adjustment $signal_layers 0.25
            global_route
            estimate_parasitics -global_routing
            puts "parasitics: the global route's estimate"
        } elseif {$stage eq "4_1_cts"} {
            estimate_parasitics -placement
            puts "parasitics: the placement estimate"
        } else {
            error "$stage has no extraction and no estimate here"
        }
        clock_latency_report clk $corner
        if {[llength [get_ports -quiet cfg_clk]]} {
            clock_latency_report cfg_clk $corner
        }
        # PARTITION TAPS
        # Each hardened block's clock pin against the registers' mean
        # latency less the block's own insertion delay at this corner and the
        # pin's slew
        foreach name $blackboxes {
            set register_latency [dict get [clock_latency_summary clk $corner] registers mean]
            foreach inst [[ord::get_db_block] getInsts] {
                if {[[$inst getMaster] getName] ne $name} {
                    continue
                }
                set lead [pin_insertion_delay [$inst getName] $corner]
                set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
                set target [expr {$register_latency - $lead}]
                puts [format "tap %s at %s: arrival %.1f ps against %.1f ps, error %+.1f ps" \
                    [$inst getName] $corner $arrival $target [expr {$arrival - $target}]]
            }
        }
    }
}

# HOLD BUFFERS
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(hold|scan_hold)} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]} {
        incr hold_buffers
    }
}
puts "hold buffers: $hold_buffers"
