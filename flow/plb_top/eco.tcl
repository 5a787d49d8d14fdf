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

# PARTITION TAPS
# The tree stage tunes each partition's trunk on placement parasitics, and
# the extracted trunks are faster: top-10's taps arrived 29 to 57 ps before
# their target at SS. Each round therefore reads the taps on the extracted
# wires, and while one is off its target by more than tap_tolerance it is
# tuned again there: delay buffers are added at the pin while the arrival is
# short by more than half a buffer's step, and then the last buffer before
# the pin takes the size and threshold voltage, of tap_tune_cells, that
# brings the arrival nearest the target. The sizes step by 1 to 5 ps where
# one delay buffer steps by 20 to 36 ps (trial top-8t, which stopped 0.4 to
# 18 ps early with whole buffers only).
set tap_tune_cells {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f} {
    foreach vt {R L SL} {
        set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$vt]
        if {$master ne "NULL"} {
            lappend tap_tune_cells [$master getName]
        }
    }
}
set ::tap_buffers 0

# Each partition's clock pin with its arrival and target (late, SS): the
# registers' mean latency less the partition's insertion delay at the pin's
# slew
proc tap_readings {} {
    global blackboxes
    set register_latency [dict get [clock_latency_summary clk SS] registers mean]
    set readings {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $blackboxes} {
            continue
        }
        set name [$inst getName]
        set target [expr {$register_latency - [pin_insertion_delay $name SS]}]
        lappend readings [list $name [tap_arrival $name] $target]
    }
    return $readings
}

proc eco_level_reading {} {
    global tap_tolerance
    set off {}
    foreach reading [tap_readings] {
        lassign $reading name arrival target
        puts [format "tap %s: arrival %.1f ps against %.1f ps at SS" $name $arrival $target]
        if {abs($target - $arrival) > $tap_tolerance} {
            lappend off [format "%s %+.1f ps" $name [expr {$arrival - $target}]]
        }
    }
    return [expr {[llength $off] ? "taps off: [join $off {, }]" : ""}]
}

proc tap_arrival {name} {
    return [get_property [get_pins $name/clk] arrival_max_rise]
}

# The earliest arrival that a tap reaches with the last buffer before its
# pin at any of tap_tune_cells; the buffer keeps its cell
proc tap_earliest {name} {
    global tap_tune_cells
    set iterm [[[ord::get_db_block] findInst $name] findITerm clk]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    set cell [[$driver getMaster] getName]
    set earliest [tap_arrival $name]
    foreach trial $tap_tune_cells {
        replace_cell [get_cells [$driver getName]] $trial
        set earliest [expr {min($earliest, [tap_arrival $name])}]
    }
    replace_cell [get_cells [$driver getName]] $cell
    return $earliest
}

# REGISTER TREE DELAY
# The far partitions' trunks cannot bring their pins earlier than about
# 200 ps at SS (top-12r: u_sweep1's at 202.5 ps with its last buffer at
# BUFx12f_SL), and the partition's registers arrive about 212 ps after the
# pin, so they arrived 25 to 31 ps after the top's registers (mean 384.7
# ps) in flat timing, and the chip's mean clock arrival, from which the
# port delays count, moved 19 ps from the top's. When a tap at its fastest
# last buffer is still later than its target by more than half of
# tap_tolerance, the register tree's root therefore takes delay buffers,
# ahead of the tree and after the taps' branches, that bring the registers'
# mean later by that much: whole buffers while short by more than half a
# step, then the last one's size nearest the aim. A later round that finds
# every tap early by more than that sizes the last one again (trial
# top-13b: one buffer aimed at +36.0 ps on the round's estimate gave
# +41.3 ps at the next extraction, the latest tap 5.6 ps early).
set ::tree_delay_buffers 0
proc delay_register_tree {amount} {
    global tap_delay_cell tap_tolerance
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    # The net that the taps branch from
    set taps [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *_tap_root]
    if {![llength $taps]} {
        error "no partition tap root"
    }
    set branch [[[$block findInst [lindex $taps 0]] findITerm A] getNet]
    set loads {}
    foreach iterm [$branch getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne "NULL" && [[$iterm getInst] getName] ni $taps} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} {
        error "no register tree on the taps' branch net [$branch getName]"
    }
    # A repeater that the design repair put on the clk port's net keeps it:
    # the delay goes behind it, so that the taps' net and its extraction
    # stay as they are.
    if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] ne "NULL"} {
        set repeater [[lindex $loads 0] getInst]
        set output {}
        foreach iterm [$repeater getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend output $iterm
            }
        }
        if {[llength $output] == 1 && [string match BUF* [[$repeater getMaster] getName]]} {
            set loads {}
            foreach iterm [[[lindex $output 0] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
        }
    }
    puts "register tree: root loads [lmap iterm $loads {[$iterm getInst] getName}]"
    # Past the delay buffers of an earlier round, the last of which is
    # sized again
    set driver ""
    while {[llength $loads] == 1 && [string match tree_delay_* [[[lindex $loads 0] getInst] getName]]} {
        set driver [[lindex $loads 0] getInst]
        set loads {}
        foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
    }
    set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    lassign [[lindex $loads 0] getAvgXY] found x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set start [dict get [clock_latency_summary clk SS] registers mean]
    set aim [expr {$start + $amount}]
    # The last buffer's cell nearest the aim
    proc size_tree_delay {driver aim} {
        global tap_tune_cells
        set best [[$driver getMaster] getName]
        set best_error [expr {abs($aim - [dict get [clock_latency_summary clk SS] registers mean])}]
        foreach cell $tap_tune_cells {
            replace_cell [get_cells [$driver getName]] $cell
            set error [expr {abs($aim - [dict get [clock_latency_summary clk SS] registers mean])}]
            if {$error < $best_error} {
                set best $cell
                set best_error $error
            }
        }
        replace_cell [get_cells [$driver getName]] $best
        return [dict get [clock_latency_summary clk SS] registers mean]
    }
    set mean $start
    if {$driver ne ""} {
        set mean [size_tree_delay $driver $aim]
    }
    set step 0.0
    set inserted 0
    while {$aim - $mean > max($tap_tolerance / 2.0, $step / 2) && $::tree_delay_buffers < 20} {
        set before $mean
        set net [[lindex $loads 0] getNet]
        insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell $tap_delay_cell \
            -location $location -buffer_name tree_delay_[incr ::tree_delay_buffers]
        set driver [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
        set mean [dict get [clock_latency_summary clk SS] registers mean]
        set step [expr {$mean - $before}]
        set inserted 1
    }
    if {$inserted} {
        set mean [size_tree_delay $driver $aim]
    }
    puts [format "register tree: %s last at the root, registers' mean %.1f to %.1f ps against %.1f ps" \
        [expr {$driver eq "" ? "no delay buffer" : "delay buffer [$driver getName] [[$driver getMaster] getName]"}] \
        $start [dict get [clock_latency_summary clk SS] registers mean] $aim]
}

proc tune_partition_taps {} {
    global tap_tolerance tap_delay_cell tap_tune_cells
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set late -1e9
    foreach reading [tap_readings] {
        lassign $reading name arrival target
        set late [expr {max($late, [tap_earliest $name] - $target)}]
    }
    if {$late > $tap_tolerance / 2.0 || ($late < -$tap_tolerance / 2.0 && \
            [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] tree_delay_*]])} {
        delay_register_tree $late
    }
    foreach reading [tap_readings] {
        lassign $reading name arrival target
        if {abs($target - $arrival) <= $tap_tolerance} {
            continue
        }
        set iterm [[$block findInst $name] findITerm clk]
        lassign [$iterm getAvgXY] found x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        # Whole delay buffers while short by more than half a step
        set step 0.0
        while {$target - $arrival > max($tap_tolerance, $step / 2)} {
            set before $arrival
            insert_buffer -net [get_nets [[$iterm getNet] getName]] -load_pins [get_pins $name/clk] \
                -buffer_cell $tap_delay_cell -location $location -buffer_name ${name}_tap_eco_[incr ::tap_buffers]
            set arrival [tap_arrival $name]
            set target [expr {[dict get [clock_latency_summary clk SS] registers mean] - [pin_insertion_delay $name SS]}]
            set step [expr {$arrival - $before}]
        }
        # The last buffer's cell, nearest the target at the slew it gives
        set register_latency [dict get [clock_latency_summary clk SS] registers mean]
        set driver [[[$iterm getNet] getFirstOutput] getInst]
        set best [[$driver getMaster] getName]
        set best_error [expr {abs($register_latency - [pin_insertion_delay $name SS] - $arrival)}]
        foreach cell $tap_tune_cells {
            replace_cell [get_cells [$driver getName]] $cell
            set error [expr {abs($register_latency - [pin_insertion_delay $name SS] - [tap_arrival $name])}]
            if {$error < $best_error} {
                set best $cell
                set best_error $error
            }
        }
        replace_cell [get_cells [$driver getName]] $best
        puts [format "tap %s: tuned to %.1f ps against %.1f ps, last buffer %s %s" $name [tap_arrival $name] \
            [expr {$register_latency - [pin_insertion_delay $name SS]}] [$driver getName] $best]
    }
}

# THE ROUNDS' DESIGN REPAIR
# The port register clocks and the partition taps first, then design repair
# with test_mode and scan_en free and the wider slew margin, then setup.
# The functional constraints hold both ports by case analysis, and
# repair_design leaves a net under case analysis alone, so the design repair
# frees them for its own run and the scan outputs' and scan enable's nets
# are repaired on their routed wires too (top-6b: 28 of the scan outputs'
# gates over the slew limit at SS; top-11a: 85 test enables of clock gates).
# Timing repair keeps the ports held, so no scan path becomes functional.
rename repair_design repair_design_held
proc repair_design {args} {
    global eco_slew_margin eco_setup_margin
    balance_port_clocks
    tune_partition_taps
    set at [lsearch -exact $args -slew_margin]
    if {$at >= 0} {
        lset args [expr {$at + 1}] $eco_slew_margin
    }
    unset_case_analysis [get_ports {test_mode scan_en}]
    repair_design_held {*}$args
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
}

# HOLD MARGIN
# The rounds repair hold on extracted wires, and the next round's reroute
# moves it: on top-10, the endpoints that round 1 left alone (15 ps or more
# at its reading) read 2.1 ps (scan inputs) and 6.1 ps (other inputs) less
# at the final extraction at the 5th percentile, at FF
# (scripts/hold_estimate_gap.tcl, runs/hold-buffers.rst). The rounds keep
# the tree stage's 2 ps (see the level's configuration), under a scan hop's
# own 3 ps, and a later round reads and repairs what the reroute moves
# below zero. Top-10's 15 ps (from one 0.6 ps miss after a 10 ps margin in
# top-8m) added 1,361 hold buffers in its one repairing round.

# REROUTE HOLD
# In trial top-11f one scan input of the merger read -6.2 ps after round 1's
# reroute and -4.0 ps after round 2's, each time repaired to the margin on
# its estimate. A scan input that a reroute moves under zero takes one more
# hold buffer in the next round.
set eco_reroute_hold 1

# SETUP TARGET
# Top-10's rounds stopped at +0.18 ps, their first reading without a
# violation. They now stop only at +5 ps or more.
set eco_setup_target 5

# LAST REROUTE
# Sign-off picks the register that each port delay counts from at one
# corner, and the ECO at SS and FF together: on trial top-11j's last
# reroute, read again on its extraction, the ECO read the input paths
# 7.1 ps better than sign-off did, before and after their repair (-6.4
# against -13.5 ps, and +6.0 against -1.1 ps, trial top-11l). The
# threshold-voltage repair of the last reroute therefore aims 10 ps above
# the setup target.
set eco_last_margin 10

# REPAIR WITHOUT THE INCREMENTAL ROUTE
# The rounds' setup repair removes buffers, and the incremental route's
# join of a removed buffer's two routes stopped this level's first round
# with GRT-0703 (see flow/eco_rounds.tcl). The rounds here repair with no
# global route kept, and route every net's guides after the repair.
set eco_incremental_route 0

# ROUNDS
# Every wire is routed again in a round. Rerouting only the nets that the
# repair touched left the router with broken connections on untouched nets
# (checkConnectivity break on cfg_addr[14], then a crash, top-6b). A third
# round runs only when the second leaves anything to repair.
set eco_rounds 3
source flow/eco_rounds.tcl
