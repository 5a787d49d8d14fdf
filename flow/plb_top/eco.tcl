# SLEW MARGIN
# Each round routes every wire again, and the new wires of the nets that the
# round repaired come out longer than their placement estimate: on top-7's
# two open nets the estimate read 6% and 18% under the extraction, and
# top-8's second round left 4 pins over the slew limit with the partition's
# 10% margin. At this level the rounds repair slew and load with a 25%
# margin (trial top-8m: 1 violation after the first reroute, against 30;
# trial top-9a: none after either reroute).
set eco_slew_margin 25

# ESTIMATE
# A repaired net is timed on its placement estimate until the next
# extraction. The estimate's wire resistance and capacitance are raised by
# 15% for the rounds, so that it reads no faster than the extraction of the
# long nets above.
set_wire_rc -signal -resistance [expr {1.15 * 3.23151e-2}] -capacitance [expr {1.15 * 1.73323e-1}]
# Changed clock nets are estimated on the tree's layer, as in the tree and
# global-route stages.
set_wire_rc -clock -layer $clock_wire_layer

# SETUP AFTER DESIGN REPAIR
# With the wider margin, the design repair buffered an 85-load select net in
# u_sort.u_celltab twice over on a critical path, and the round's setup
# repair, which runs only when the extraction misses setup, did not act on
# it: top-8m missed setup by 52.9 ps after its reroute. Setup is therefore
# repaired after every design repair. The reroute took 5 to 10 ps from the
# repaired paths in trial top-9a (round 3 repaired u_sort.u_celltab's
# serve_row to +10.6 ps on a 10 ps margin, and the final database read
# +1.0 ps), so the rounds' margin is 20 ps.
set eco_setup_margin 20

# PORT REGISTER CLOCK
# The specification's clocks check holds every register on a port path to
# within 5% of the period of the registers' mean clock arrival, at each
# corner, with an arrival counted as the mean of its early and late values.
# With both corners loaded, the flow reads the late arrival at SS, which
# lies about 7% further from its mean than that measure does.
# The list_data registers sit behind u_merge's output clock gate, whose
# subtree is shorter than the rest: at top-8 and at trial top-9a (the
# rounds below without this step) three of them arrived 46.6 to 47.1 ps
# before the mean at SS, against 46.9 ps. Each round delays such
# a subtree by one clock buffer at its root: the highest net above the early
# registers that reaches no other register.
set port_clock_guard 40.0          ;# ps before the mean, late arrivals at SS
set port_clock_test_ports {scan_in* scan_en test_mode mbist_en scan_out*}
set ::port_clock_buffers 0

proc port_clock_test_port {port} {
    set name [regsub {\[[0-9]+\]$} [get_full_name $port] ""]
    foreach pattern $::port_clock_test_ports {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc port_clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# The registers on clk that end a timed path from a data input or start one
# to a data output, as CLK pin names
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs] {
        if {![sta::is_clock_src [sta::get_port_pin $port]] && ![port_clock_test_port $port]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![port_clock_test_port $port]} {
            lappend outputs $port
        }
    }
    set names [dict create]
    # Each search's paths are read before the next one, which frees them.
    foreach search [list [list -from $inputs -endpoint_path_count 1] \
            [list -to $outputs -endpoint_path_count 100 -unique_paths_to_endpoint]] {
        set points {}
        foreach path [find_timing_paths -path_delay max -group_path_count 100000 {*}$search] {
            lappend points [get_property $path startpoint] [get_property $path endpoint]
        }
        foreach point $points {
            if {[get_property $point is_port]} {
                continue
            }
            set inst [[sta::sta_to_db_pin $point] getInst]
            if {[[$inst getMaster] isBlock] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
                continue
            }
            set pin [get_pins [$inst getName]/CLK]
            set clocks [get_property $pin clocks]
            if {[llength $clocks] == 1 && [get_full_name [lindex $clocks 0]] eq "clk"} {
                dict set names [$inst getName]/CLK 1
            }
        }
    }
    return [dict keys $names]
}

# The register CLK pins below a clock net, through buffers and clock gates
proc port_clock_subtree_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        } elseif {[regexp {^(BUF|ICG)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend pins {*}[port_clock_subtree_registers [$out getNet]]
                }
            }
        } else {
            # another kind of sink (a macro, a partition): never moved
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $pins
}

proc balance_port_clocks {} {
    global port_clock_guard cts_buffer
    set block [ord::get_db_block]
    set sum 0.0
    set count 0
    foreach sink [clock_sinks clk] {
        lassign $sink kind gated pin
        if {$kind eq "registers"} {
            set sum [expr {$sum + [port_clock_arrival $pin]}]
            incr count
        }
    }
    set mean [expr {$sum / $count}]
    set early [dict create]
    set ports [port_registers]
    foreach name $ports {
        set arrival [port_clock_arrival [get_pins $name]]
        if {$arrival < $mean - $port_clock_guard} {
            dict set early $name $arrival
        }
    }
    puts [format "port registers: %d of %d more than %.1f ps before the registers' mean of %.1f ps" \
        [dict size $early] [llength $ports] $port_clock_guard $mean]
    # Roots: from each early register, up through buffers and clock gates
    # while the net above reaches early registers only
    set roots [dict create]
    dict for {name arrival} $early {
        lassign [split $name /] inst_name
        set net [[[$block findInst $inst_name] findITerm CLK] getNet]
        while 1 {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
                break
            }
            set above [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
            set all_early 1
            foreach pin [port_clock_subtree_registers $above] {
                if {![dict exists $early $pin]} {
                    set all_early 0
                    break
                }
            }
            if {!$all_early} {
                break
            }
            set net $above
        }
        dict set roots [$net getName] 1
    }
    foreach name [dict keys $roots] {
        set net [$block findNet $name]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        lassign [[$net getFirstOutput] getAvgXY] found x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -net [get_nets $name] -load_pins $loads -buffer_cell $cts_buffer \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name port_clock_[incr ::port_clock_buffers]
        puts [format "port registers: a clock buffer on %s, ahead of %d loads and %d registers" \
            $name [llength $loads] [llength [port_clock_subtree_registers $net]]]
    }
}

# THE ROUNDS' DESIGN REPAIR
# The port register clocks first, then design repair with test_mode free
# and the wider slew margin, then setup. The functional constraints hold
# test_mode by case analysis, and repair_design leaves a net under case
# analysis alone, so the design repair frees the port for its own run and
# the scan outputs' enable net is repaired on its routed wires too (top-6b:
# 28 of its gates over the slew limit at SS). Timing repair keeps the port
# held, so no scan path becomes functional.
rename repair_design repair_design_held
proc repair_design {args} {
    global eco_slew_margin eco_setup_margin
    balance_port_clocks
    set at [lsearch -exact $args -slew_margin]
    if {$at >= 0} {
        lset args [expr {$at + 1}] $eco_slew_margin
    }
    unset_case_analysis [get_ports test_mode]
    repair_design_held {*}$args
    set_case_analysis 0 [get_ports test_mode]
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
}

# HOLD MARGIN
# The reroute moves hold by a few picoseconds too: top-8m missed hold by
# 0.6 ps at FF on a scan input after a 10 ps margin. The rounds keep 15 ps.
set hold_margin 15

# ROUTED DATABASE
# Extraction drops the router's patches from the database (see the final
# stage). A round whose reading leaves nothing to repair stops right after
# its extraction, so the database that the stage then saved had lost them:
# top-9's first make signoff stopped after round 1's reroute, and sign-off
# failed 15 of 20 routing items (12,373 Min_Area markers on M2 alone) and
# found 17 wires of the database missing from the GDS. The routed database is written before
# each extraction, and when the rounds stop early the stage keeps that copy.
rename extract_parasitics extract_parasitics_held
proc extract_parasitics {args} {
    write_db $::build/5_3_eco_routed.odb
    extract_parasitics_held {*}$args
}

# ROUNDS
# Every wire is routed again in a round. Rerouting only the nets that the
# repair touched left the router with broken connections on untouched nets
# (checkConnectivity break on cfg_addr[14], then a crash, top-6b). A third
# round runs only when the second leaves anything to repair.
set eco_rounds 3
source flow/eco_rounds.tcl

# A round that stopped early leaves its number in round; after the last
# round's reroute it is eco_rounds + 1.
rename extract_parasitics {}
rename extract_parasitics_held extract_parasitics
if {$round <= $eco_rounds} {
    puts "ECO: the rounds stopped at round $round's reading; the stage keeps the routed database from before its extraction"
    rename save_stage save_stage_extracted
    proc save_stage {name} {
        file copy -force $::build/5_3_eco_routed.odb $::build/$name.odb
    }
}
