# The top's clock: one register tree for its flops, clock gates and SRAMs,
# and a tapped trunk for each partition, whose clock pin must lead the top's
# registers by the partition's own insertion delay.

# The registers behind a clock gate, through the buffers of its branch
proc gated_registers {gate} {
    set found {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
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

# Points every spacing um along a path of straight legs, from its start
proc trunk_points {args} {
    set spacing [lindex $args end]
    set corners [lrange $args 0 end-1]
    set points {}
    set carried 0.0
    for {set leg 0} {$leg < [llength $corners] - 1} {incr leg} {
        lassign [lindex $corners $leg] x0 y0
        lassign [lindex $corners [expr {$leg + 1}]] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        for {set along $carried} {$along < $length} {set along [expr {$along + $spacing}]} {
            set fraction [expr {$along / $length}]
            lappend points [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
        }
        set carried [expr {$along - $length}]
    }
    return $points
}

# GATES CLONED BY THEIR REGISTERS
# A clock gate that drives more registers than one of the builder's leaf
# buffers (gate_cluster_size) is cloned: its registers are split into
# compact groups of at most that many by halving the wider side of their
# box, and each group gets a clone of the gate, with the gate's enable, test
# enable and clock, placed at the middle of the group. Every gated register
# then sits one gate stage below the tree, as a free register sits one leaf
# buffer below it, and the builder balances the gates as sinks of one size.
# With one gate per FIFO entry and the builder's own subtrees below them,
# top-10's gated registers spread over 117 ps at SS against 35 ps for the
# free ones, and hops of a scan chain between two entries' registers, 5 um
# apart, took a hold buffer each (runs/hold-buffers.rst).
proc split_registers {registers size} {
    if {[llength $registers] <= $size} {
        return [list $registers]
    }
    set xs {}
    set ys {}
    foreach register $registers {
        lassign [$register getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed {}
    foreach register $registers x $xs y $ys {
        lappend keyed [list [expr {$axis ? $y : $x}] [$register getName] $register]
    }
    set sorted {}
    foreach item [lsort -real -index 0 [lsort -index 1 $keyed]] {
        lappend sorted [lindex $item 2]
    }
    # Halves of whole multiples of the size where they can be
    set count [llength $sorted]
    set groups [expr {($count + $size - 1) / $size}]
    set cut [expr {(($groups + 1) / 2) * $count / $groups}]
    return [concat [split_registers [lrange $sorted 0 $cut-1] $size] \
        [split_registers [lrange $sorted $cut end] $size]]
}

proc centre_of {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {round($sum_x / [llength $insts])}] [expr {round($sum_y / [llength $insts])}]]
}

set chip_block [ord::get_db_block]
set dbu [$chip_block getDbUnitsPerMicron]
set gates {}
foreach inst [$chip_block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set clones 0
foreach gate $gates {
    set registers [gated_registers $gate]
    if {![llength $registers]} {
        continue
    }
    set output [[$gate findITerm GCLK] getNet]
    foreach register $registers {
        if {[[$register findITerm CLK] getNet] ne $output} {
            error "[$register getName] is not on [$gate getName]'s output net"
        }
    }
    set groups [split_registers $registers $gate_cluster_size]
    $gate setLocation {*}[centre_of [lindex $groups 0]]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set name [$gate getName]_clone$index
        set clone [odb::dbInst_create $chip_block [$gate getMaster] $name]
        foreach iterm [$gate getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$clone findITerm $pin] connect [$iterm getNet]
            }
        }
        set net [odb::dbNet_create $chip_block $name]
        [$clone findITerm GCLK] connect $net
        foreach register $group {
            set clock [$register findITerm CLK]
            $clock disconnect
            $clock connect $net
        }
        $clone setLocation {*}[centre_of $group]
        $clone setPlacementStatus PLACED
        incr clones
    }
}
puts "clock gates: [llength $gates], clones: $clones, at most $gate_cluster_size registers a gate"

# SCAN ORDER BY CLOCK GATE
# The chains were cut from a serpentine walk over the placed flops, so a
# hop joins two neighbours. The merger's FIFO is placed bit by bit, and its
# neighbours belong to different entries, each behind its own gate: in
# trial top-11c the hops took 1,380 of the merger's hold buffers at global
# route, on clock gaps of +3.5 ps on average between the gates' arrivals.
# Inside each chain, the flops of one gate's group are therefore taken
# together where the walk first meets the group, in the walk's order, so
# that most hops join two flops on one gate's net and see no gap. The
# groups are compact (see above), so the hops stay short. A run of clk flops
# is reordered; the first and last flop of a chain, the synchronizers, the
# cfg_clk flops and the lockup latches keep their places. Each moved scan
# input is joined straight to its new flop's output, and a buffer that the
# design repair had put on a hop and that now drives nothing is removed.
proc gate_group {flop} {
    set net [[$flop findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return [$net getName]
    }
    return "free [$flop getName]"
}

proc movable_flop {inst} {
    return [expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match *_sync.* [$inst getName]]
        && [clock_root $inst] eq "clk"}]
}

proc scan_input {inst} {
    set pin [$inst findITerm SI]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm D]
    }
    return $pin
}

# Buffers and inverters left without a load, up the nets that fed them
proc remove_unloaded_repeaters {nets} {
    set removed 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[llength [$net getBTerms]]} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set driver [$net getFirstOutput]
        if {$loads || $driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set inst [$driver getInst]
        set above [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        if {$above ne "NULL"} {
            lappend nets $above
        }
    }
    return $removed
}

set moved 0
set same_before 0
set same_after 0
set emptied {}
foreach port [own_scan_inputs] {
    lassign [scan_chain $port] chain
    set length [llength $chain]
    # Runs of movable flops, without the chain's ends
    set runs {}
    set run {}
    for {set index 1} {$index < $length - 1} {incr index} {
        set inst [lindex $chain $index]
        if {[movable_flop $inst]} {
            lappend run $inst
        } else {
            lappend runs $run
            set run {}
        }
    }
    lappend runs $run
    foreach run $runs {
        if {[llength $run] < 3} {
            continue
        }
        set successor [lindex $chain [expr {[lsearch -exact $chain [lindex $run end]] + 1}]]
        set groups [dict create]
        foreach inst $run {
            dict lappend groups [gate_group $inst] $inst
        }
        set order {}
        set taken [dict create]
        foreach inst $run {
            set group [gate_group $inst]
            if {![dict exists $taken $group]} {
                dict set taken $group 1
                lappend order {*}[dict get $groups $group]
            }
        }
        foreach list [list $run $order] counter {same_before same_after} {
            for {set index 1} {$index < [llength $list]} {incr index} {
                set group [gate_group [lindex $list $index]]
                if {$group eq [gate_group [lindex $list [expr {$index - 1}]]] && ![string match "free *" $group]} {
                    incr $counter
                }
            }
        }
        if {$order eq $run} {
            continue
        }
        # The first flop keeps its scan input; each other one and the run's
        # successor take the output of the flop before them.
        set pins [concat [lmap inst [lrange $order 1 end] {scan_input $inst}] [list [scan_input $successor]]]
        foreach pin $pins inst $order {
            set old [$pin getNet]
            $pin disconnect
            $pin connect [[$inst findITerm QN] getNet]
            if {$old ne "NULL" && $old ne [[$inst findITerm QN] getNet]} {
                lappend emptied $old
            }
        }
        incr moved
    }
}
set removed [remove_unloaded_repeaters [lsort -unique $emptied]]
foreach port [own_scan_inputs] {
    scan_chain $port
}
puts "scan order by clock gate: $moved runs reordered, hops on one gate's net $same_before before and\
    $same_after after, $removed repeaters left without a load removed"

# SCAN OUTPUT ENABLE, SCAN ENABLE AND SCAN HOPS
# The functional constraints hold test_mode, which gates the scan outputs, by
# case analysis, so the common repair left its net alone: one buffer drove
# 36 gates over 147 x 138 um in top-6b, and 28 of them broke the slew limit
# at SS. Its net is repaired here with the port free; the constraints are
# read again below. The repair comes after the gates' clones and the new
# scan order, whose test enables and scan inputs it buffers too (scan_en is
# still free from the common design repair): in trial top-11a the clones'
# test enables joined the scan enable's repaired nets unrepaired, and 85 of
# them stayed over the slew limit at SS through three ECO rounds.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
detailed_placement

# SRAM AND PARTITION CLOCKS
set sram_clocks [detach_clock_pins $macros]
set partition_clocks [detach_clock_pins $blackboxes]

# REGISTER TREE
# The builder's branch points are not moved off the SRAMs. Moved (its
# default), they gathered at the bank rows' edges: in top-6b level-5 buffers
# stood 100 to 135 um from their leaves, the leaves' input nets slewed
# 0.38 ns, and the free registers' latencies spread over 163 ps. Left on the
# SRAMs, they are legalized to the nearest row, and long wires are repaired
# inside the builder before it balances: on the same placement the free
# registers spread over 46 ps. (-balance_levels is obsolete in this version.)
# The builder takes the clock gates as sinks of a tree of their own, which it
# balances against the registers' tree. By default it clusters them four to
# a leaf within 243 um: trial top-11a's 331 gates arrived over 59 ps at SS
# and their leaves' wires averaged 289 um. Clustered as the registers are
# (20 to a leaf within 50 um, the builder's best register clustering on the
# same placement), trial top-11b's gates arrived over 47 ps, the registers
# over 52 ps against 65 ps, and their mean latency fell from 403 to 385 ps.
# The tree's nets get no non-default rule: with the builder's double
# spacing, the incremental global route after repair stopped on an edge
# usage of 65535 (GRT-0229, top-6a).
# The leaves drive 20 registers or fewer, about 10 to 45 fF, where the
# smaller cts_leaf_buffer is as fast as the tree's BUFx12 and takes half
# its internal power: top-11i's 364 BUFx12 leaves took 4.1 mW of its
# 6.8 mW clock network on the workload at TT, and on trial top-11j's tree
# the same leaves in BUFx6f took 2.8 mW against 4.0 (clock activity on
# every pin, placement estimate), with the registers' spread at 53.3 ps
# against 63.7.
clock_tree_synthesis -root_buf $cts_buffer -buf_list [list $cts_leaf_buffer $cts_buffer] -tree_buf $cts_buffer \
    -sink_clustering_buffer $cts_leaf_buffer -sink_clustering_enable \
    -macro_clustering_size $gate_clustering_size -macro_clustering_max_diameter $gate_clustering_diameter \
    -no_obstruction_aware -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

# ONE BUFFER BELOW EACH GATE
# The builder gives each gate's output net a small H-tree of its own, a
# BUFx12 and two below it even for 11 to 15 registers within 6 um, and then
# delays the free registers' tree by three more buffers to match the gated
# branch (release-1.1's tree: the gate's subtree 53 ps and the delay
# buffers 78 ps at SS, 1,313 subtree buffers and dummy loads in all). The
# subtree's buffers and dummy loads and the builder's delay buffers are
# taken out, each gate drives one cts_leaf_buffer, which drives its
# registers as a leaf of the registers' tree does, and each gate gets the
# size from gate_cells that brings its registers' mean arrival nearest the
# free registers' mean. Driven by the gates themselves (trial top-12a), the
# gated registers' clock pins slewed up to 108 ps at TT on the global
# route's estimate, against sign-off's 60 ps, behind ICGx1 and ICGx2, and
# to 58 ps behind ICGx5. With no delay buffer left, the global-route
# stage's step that took out late ones (trials top-11f and top-11g) is
# gone.
proc gate_subtree {gate} {
    set output [[$gate findITerm GCLK] getNet]
    set nets [list $output]
    set repeaters {}
    set sinks {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend repeaters $inst
                set below [[$inst findITerm Y] getNet]
                if {$below ne "NULL"} {
                    lappend nets $below
                }
            } elseif {[[$inst getMaster] isSequential]} {
                lappend sinks $iterm
            } else {
                error "[$inst getName] below [$gate getName] is neither a repeater nor a register"
            }
        }
    }
    return [list $output $repeaters $sinks]
}

proc flatten_gate {gate} {
    lassign [gate_subtree $gate] output repeaters sinks
    foreach inst $repeaters {
        set below [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$below ne "NULL"} {
            odb::dbNet_destroy $below
        }
    }
    foreach iterm $sinks {
        if {[$iterm getNet] ne $output} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [centre_of [lmap iterm $sinks {$iterm getInst}]] x y
    set pins [lmap iterm $sinks {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -net [get_nets [$output getName]] -load_pins $pins -buffer_cell $::cts_leaf_buffer \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name [$gate getName]_leaf
    # insert_buffer appends a number to the name
    dict set ::gate_leaves [$gate getName] [[[[lindex $sinks 0] getNet] getFirstOutput] getInst]
    return [llength $repeaters]
}

proc bypass_repeater {inst} {
    set above [[$inst findITerm A] getNet]
    set below [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$below getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $below
    foreach iterm $loads {
        $iterm connect $above
    }
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set gates {}
set gate_leaves [dict create]
set removed 0
foreach inst [$chip_block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
        incr removed [flatten_gate $inst]
    }
}
set delays 0
foreach inst [$chip_block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
        bypass_repeater $inst
        incr delays
    }
}
puts "one buffer below each gate: $removed subtree buffers and dummy loads, $delays delay buffers taken out"

# LONG GATE-TREE NETS SPLIT
# A buffer of the gates' tree whose loads are the tree's leaves (buffers
# that drive clock gates), spread over more than split_span um
# (half-perimeter of their pins' box), gets a clone: the loads are halved
# along the box's wider side by their position, the clone drives one half
# from that half's centre and the buffer moves to the other's.
# Top-15r's gates' tree had one BUFx12 (clkbuf_1_0__f_clk) driving nine of
# its leaves over 154 um of pins and 232 um of routed wire: after
# extraction its far leaves saw 198.6 ps of input slew, against 89.6 ps on
# the placement estimate that the gate sizing below balances, so the gated
# registers trailed the free ones (means 414.1 and 390.6 ps at SS) and the
# register spread was 99.8 ps against 66. Trial top-16c split that net on
# the sized tree of top-15r's database and read, after detailed routing
# and extraction, the two halves' leaves at 290.8 and 307.8 ps (300.1 and
# 351.7 ps unsplit), their input slew at 40.8 ps (187.3 ps), and a register
# spread of 61.2 ps (93.9 ps). Split before the sizing, the sizing sees the
# split tree. The gates' leaves are split the same way below.
proc split_long_net {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set driver [[$net getFirstOutput] getInst]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed {}
    foreach iterm $loads x $xs y $ys {
        lappend keyed [list [expr {$width >= $height ? $x : $y}] [[$iterm getInst] getName] $iterm]
    }
    set sorted [lmap item [lsort -real -index 0 [lsort -index 1 $keyed]] {lindex $item 2}]
    set cut [expr {[llength $sorted] / 2}]
    set kept [lrange $sorted 0 $cut-1]
    set moved [lrange $sorted $cut end]
    set name [$driver getName]_split
    for {set index 2} {[[ord::get_db_block] findInst $name] ne "NULL" || [[ord::get_db_block] findNet $name] ne "NULL"} {incr index} {
        set name [$driver getName]_split$index
    }
    set clone [odb::dbInst_create [ord::get_db_block] [$driver getMaster] $name]
    [$clone findITerm A] connect [[$driver findITerm A] getNet]
    set output [odb::dbNet_create [ord::get_db_block] $name]
    $output setSigType CLOCK
    [$clone findITerm Y] connect $output
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $output
    }
    $driver setLocation {*}[centre_of [lmap iterm $kept {$iterm getInst}]]
    $clone setLocation {*}[centre_of [lmap iterm $moved {$iterm getInst}]]
    $clone setPlacementStatus PLACED
    puts [format "split %s: %d loads over %.1f by %.1f um, %d moved to %s" [$net getName] \
        [llength $loads] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [llength $moved] $name]
    return $clone
}

proc drives_gates {buffer} {
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set long_nets {}
foreach net [$chip_block getNets] {
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![string match *clkbuf* [[$output getInst] getName]] || \
        ![string match BUF* [[[$output getInst] getMaster] getName]]} {
        continue
    }
    set xs {}
    set ys {}
    set buffers 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {![string match BUF* [[$load getMaster] getName]] || ![drives_gates $load]} {
            set buffers 0
            break
        }
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {!$buffers || [llength $xs] < 4} {
        continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span > $split_span} {
        lappend long_nets $net
    }
}
foreach net $long_nets {
    split_long_net $net
}
puts "long gate-tree nets split: [llength $long_nets]"

set ::clock_tree_built 1
read_sdc constraints/$block.func.sdc
free_mode_ports
set gate_pins [dict create]
foreach gate $gates {
    lassign [gate_subtree $gate] output repeaters sinks
    dict set gate_pins [$gate getName] [lmap iterm $sinks {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}
# Every gate and every buffer below a gate at each pair of sizes in turn,
# for the gates named; the others keep their sizes. The pair nearest the
# free registers' mean among those within the slew limit is kept, else the
# one with the least slew, and the gates left over the limit are returned.
proc size_gates {names} {
    global gate_leaf_cells gate_cells gate_leaves gate_pins gate_slew_limit chosen early free_mean
    set arrivals [dict create]
    set slews [dict create]
    foreach leaf_cell $gate_leaf_cells {
        foreach name $names {
            foreach leaf [dict get $gate_leaves $name] {
                replace_cell [get_cells [$leaf getName]] $leaf_cell
            }
        }
        foreach cell $gate_cells {
            foreach name $names {
                replace_cell [get_cells $name] $cell
            }
            estimate_parasitics -placement
            set free_mean [dict get [clock_latency_summary clk SS] {free registers} mean]
            foreach name $names {
                set worst 0.0
                foreach pin [dict get $gate_pins $name] {
                    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
                }
                dict set arrivals $name [list $cell $leaf_cell] [mean_arrival [dict get $gate_pins $name]]
                dict set slews $name [list $cell $leaf_cell] $worst
            }
        }
    }
    set over {}
    dict for {name by_pair} $arrivals {
        set best ""
        set best_error 1e9
        set least ""
        dict for {pair arrival} $by_pair {
            set slew [dict get $slews $name $pair]
            if {$slew <= $gate_slew_limit && abs($arrival - $free_mean) < $best_error} {
                set best $pair
                set best_error [expr {abs($arrival - $free_mean)}]
            }
            if {$least eq "" || $slew < [dict get $slews $name $least]} {
                set least $pair
            }
        }
        if {$best eq ""} {
            set best $least
            lappend over $name [dict get $slews $name $least]
        }
        lassign $best cell leaf_cell
        replace_cell [get_cells $name] $cell
        foreach leaf [dict get $gate_leaves $name] {
            replace_cell [get_cells [$leaf getName]] $leaf_cell
        }
        dict set chosen $name $best
        dict set early $name [expr {$free_mean - [dict get $by_pair $best]}]
    }
    return $over
}

# The worst clock slew at the pins that a buffer drives
proc leaf_slew {leaf} {
    set worst 0.0
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
        }
    }
    return $worst
}

# LEAVES SPLIT OVER THE SLEW LIMIT
# A gate whose registers' clock slew stays over gate_slew_limit at every
# pair of sizes, the largest gate and leaf among them, is held up by its
# leaf's load. Its slowest leaf is split as a long gates'-tree net is: the
# leaf's registers are halved along their box's wider side, and a clone of
# the leaf drives one half from its centre. The gates split are sized
# again, up to gate_leaf_splits times.
set chosen [dict create]
set early [dict create]
set over [size_gates [dict keys $gate_pins]]
puts [format "gates over %.0f ps at SS before the leaf splits: %d" $gate_slew_limit [expr {[llength $over] / 2}]]
for {set round 1} {$round <= $gate_leaf_splits && [llength $over]} {incr round} {
    estimate_parasitics -placement
    set names {}
    foreach {name slew} $over {
        set slowest ""
        set slowest_slew 0.0
        foreach leaf [dict get $gate_leaves $name] {
            set leaf_net [[$leaf findITerm Y] getNet]
            set loads 0
            foreach iterm [$leaf_net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads < 2} {
                continue
            }
            set leaf_worst [leaf_slew $leaf]
            if {$slowest eq "" || $leaf_worst > $slowest_slew} {
                set slowest $leaf
                set slowest_slew $leaf_worst
            }
        }
        if {$slowest eq ""} {
            continue
        }
        dict lappend gate_leaves $name [split_long_net [[$slowest findITerm Y] getNet]]
        lappend names $name
    }
    if {![llength $names]} {
        break
    }
    set over [size_gates $names]
    puts [format "leaf split round %d: %d gates split, %d still over %.0f ps at SS" \
        $round [llength $names] [expr {[llength $over] / 2}] $gate_slew_limit]
}
# A gate whose registers stay early by more than gate_delay_threshold at
# its slowest pair gets gate_delay_cell between it and its leaves.
set delayed 0
dict for {name early_by} $early {
    if {$early_by <= $gate_delay_threshold} {
        continue
    }
    set gate [$chip_block findInst $name]
    set leaves [dict get $gate_leaves $name]
    set buffer [odb::dbInst_create $chip_block [[ord::get_db] findMaster $gate_delay_cell] ${name}_delay]
    $buffer setLocation {*}[[lindex $leaves 0] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
    set net [odb::dbNet_create $chip_block ${name}_delay]
    [$buffer findITerm Y] connect $net
    foreach leaf $leaves {
        set input [$leaf findITerm A]
        $input disconnect
        $input connect $net
    }
    incr delayed
}
puts "gates with a delay buffer: $delayed"
estimate_parasitics -placement
set pairs [dict create]
dict for {name pair} $chosen {
    dict incr pairs $pair
}
puts [format "gate sizes against the free registers' mean %.1f ps: %s" $free_mean $pairs]
puts "gates whose registers' clock slew stays over $gate_slew_limit ps at SS: [expr {[llength $over] / 2}] $over"
clock_latency_report clk SS

# SRAM LEAVES
# Each SRAM clock pin gets a clock buffer of its own beside the nearest free
# leaf buffer, on that buffer's input net, so that it sees a leaf's latency
# without loading the leaf (top-6a: leaves that carried an SRAM pin were the
# latest, up to 565 ps against a 451 ps mean).
set index 0
foreach iterm $sram_clocks {
    lassign [nearest_free_leaf $iterm] leaf distance
    set buffer [odb::dbInst_create $chip_block [[ord::get_db] findMaster $cts_buffer] sram_clock_$index]
    $buffer setLocation {*}[$leaf getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    set net [odb::dbNet_create $chip_block sram_clock_$index]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on its own buffer beside %s, %.1f um away" \
        [$leaf getName] $distance]
    incr index
}

# Each partition's clock pin gets the first buffer of its trunk beside the
# clk pin before the timer estimates any wire, so that the port's net carries
# only that buffer's input, not the trunk.
set root_net [[$chip_block findBTerm clk] getNet]
lassign [[lindex [[$chip_block findBTerm clk] getBPins] 0] getBoxes] box
set root_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set root_y [expr {[$box yMax] / double($dbu) + $tap_south_offset}]
set tap_master [[ord::get_db] findMaster $cts_buffer]
foreach iterm $partition_clocks {
    set name [[$iterm getInst] getName]
    set buffer [odb::dbInst_create $chip_block $tap_master ${name}_tap_root]
    $buffer setLocation [expr {round($root_x * $dbu)}] [expr {round($root_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $root_net
    set net [odb::dbNet_create $chip_block ${name}_tap_root]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
}

# PARTITION TAPS
# A partition's clock pin leads the top's mean register latency by the
# partition's insertion delay at the pin's slew (block_insertion_delay). Its
# trunk runs from the clk pin along the south band and up the port band
# beside the partition, with a clock buffer every tap_spacing, and delay
# buffers are added at the pin while the arrival is short of the target by
# more than tap_tolerance and by more than half the last buffer's delay. The
# extracted trunks are faster than this estimate, and the ECO rounds tune
# the taps again on them.
set ::clock_tree_built 1
read_sdc constraints/$block.func.sdc
free_mode_ports
estimate_parasitics -placement
set latency [clock_latency_summary clk SS]
set register_latency [dict get $latency registers mean]
puts [format "registers' mean latency %.1f ps at SS" $register_latency]

proc tap_target {name} {
    global register_latency
    return [expr {$register_latency - [pin_insertion_delay $name SS]}]
}

foreach iterm $partition_clocks {
    set partition [$iterm getInst]
    set name [$partition getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [expr {$pin_x / double($dbu)}]
    set pin_y [expr {$pin_y / double($dbu)}]
    set band_x [expr {$pin_x + ([$partition getOrient] eq "R0" ? 1 : -1) * $tap_band_offset}]
    set points [lrange [trunk_points [list $root_x $root_y] [list $band_x $root_y] [list $band_x $pin_y] \
        [list $pin_x $pin_y] $tap_spacing] 1 end]
    set net [$iterm getNet]
    set count 1
    foreach point $points {
        insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins $name/clk] \
            -buffer_cell $cts_buffer -location $point -buffer_name ${name}_tap_$count
        set net [$iterm getNet]
        incr count
        estimate_parasitics -placement
    }
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    puts [format "%s clk: %d trunk buffers, arrival %.1f ps against %.1f" $name $count $arrival [tap_target $name]]
    set step 0
    set step_delay 0.0
    while {[tap_target $name] - $arrival > max($tap_tolerance, $step_delay / 2) && $step < 20} {
        set before $arrival
        insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins $name/clk] \
            -buffer_cell $tap_delay_cell -location [list $band_x $pin_y] -buffer_name ${name}_tap_delay_$step
        set net [$iterm getNet]
        incr step
        estimate_parasitics -placement
        set arrival [get_property [get_pins $name/clk] arrival_max_rise]
        set step_delay [expr {$arrival - $before}]
    }
    puts [format "%s clk: %d trunk and %d delay buffers, arrival %.1f ps against %.1f" \
        $name $count $step $arrival [tap_target $name]]
}
detailed_placement
estimate_parasitics -placement
clock_latency_report clk SS

# SRAM LEVEL
# An SRAM's buffer hangs on its leaf's input net, so it arrives a buffer's
# delay after that leaf's input, and an SRAM clock pin (25 fF) takes longer
# to drive than a leaf's registers. With the leaves sized to their
# registers (cts_leaf_buffer), trial top-11j's tree put four SRAM clock
# pins 3 to 10 ps past the registers' latest arrival at SS, on the
# placement estimate. An SRAM buffer that arrives later than sram_clock_guard
# before the registers' latest therefore tries larger cells on its leaf's
# net and smaller ones on the net one level above (sram_clock_cells), and
# takes the one that brings its pin nearest the registers' mean without
# making any register later (trial top-11k: the latest SRAM pin from 428.7
# to 422.7 ps, the registers' 419.1 ps unchanged). Moving every SRAM buffer
# up to two levels instead spread the registers from 53 to 70 ps in the
# same trial: the upper nets took long branches.
proc sram_pin {buffer} {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    error "[$buffer getName] drives no SRAM"
}

proc level_sram_clocks {buffers cells guard} {
    set registers [dict get [clock_latency_summary clk SS] registers]
    set mean [dict get $registers mean]
    set latest [dict get $registers max]
    set moved 0
    foreach buffer $buffers {
        set arrival [get_property [sram_pin $buffer] arrival_max_rise]
        if {$arrival <= $latest - $guard} {
            continue
        }
        set input [$buffer findITerm A]
        set leaf_net [$input getNet]
        set driver [$leaf_net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
            continue
        }
        set up [[[$driver getInst] findITerm A] getNet]
        set master [[$buffer getMaster] getName]
        set best [list $leaf_net $master $arrival]
        set best_error [expr {abs($arrival - $mean)}]
        foreach net [list $leaf_net $up] net_cells [list [dict get $cells leaf] [dict get $cells up]] {
            $input disconnect
            $input connect $net
            foreach cell $net_cells {
                # A resized buffer's nets have no parasitics until estimated.
                replace_cell [get_cells [$buffer getName]] $cell
                estimate_parasitics -placement
                set arrival [get_property [sram_pin $buffer] arrival_max_rise]
                set registers_latest [dict get [clock_latency_summary clk SS] registers max]
                if {abs($arrival - $mean) < $best_error && $registers_latest <= $latest + 0.5} {
                    set best [list $net $cell $arrival]
                    set best_error [expr {abs($arrival - $mean)}]
                }
            }
        }
        lassign $best net cell
        $input disconnect
        $input connect $net
        replace_cell [get_cells [$buffer getName]] $cell
        estimate_parasitics -placement
        if {$net eq $up} {
            incr moved
        }
        puts [format "%s: %s on %s, arrival %.1f ps at SS against the registers' mean %.1f and latest %.1f ps" \
            [$buffer getName] $cell [$net getName] [get_property [sram_pin $buffer] arrival_max_rise] $mean $latest]
    }
    puts "SRAM level: $moved of [llength $buffers] SRAM buffers one level up"
}

set sram_buffers {}
foreach inst [$chip_block getInsts] {
    if {[string match sram_clock_* [$inst getName]]} {
        lappend sram_buffers $inst
    }
}
level_sram_clocks $sram_buffers $sram_clock_cells $sram_clock_guard
clock_latency_report clk SS
