source scripts/gatesim.tcl

# SCAN MAP
# Chain lengths come from the BIST and scan map of the level, not from the
# netlist under test, so that a chain cut or shortened in the netlist shows.
# Every SDFH shifts out its inverted scan input, so a chain inverts when it
# has an odd number of flops.
proc read_chains {map} {
    set chains {}
    set passed {}
    set details {}
    set section ""
    set chain ""
    foreach line [split [read_file $map] \n] {
        if {[string match "SCAN CHAINS *" $line]} {
            set section summary
            continue
        }
        if {[string match "Each chain:*" $line]} {
            set section details
            continue
        }
        switch $section {
            summary {
                if {[string match "input *" $line]} {
                    continue
                }
                if {[string trim $line] eq ""} {
                    set section ""
                } elseif {[regexp {^(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\d+)\s+\S+\s+\S+$} $line -> input output flops]} {
                    dict set chains $input [dict create output $output flops $flops]
                } elseif {[regexp {^(scan_in\[(\d+)\])\s+(\w+)/(scan_in\[\d+\])$} $line -> input index inst pin]} {
                    dict set passed $input [dict create output scan_out\[$index\] inst $inst pin $pin]
                } else {
                    error "unparsed line in $map: $line"
                }
            }
            details {
                if {[regexp {^(scan_in\[\d+\]) -> scan_out} $line -> chain]} {
                    dict set details $chain {}
                } elseif {[regexp {^\s*(\d+) ([01]) \S+\s+(\S+)\s+[-\d.]+, [-\d.]+$} $line -> position - name]} {
                    dict lappend details $chain $name
                } elseif {[string trim $line] ne ""} {
                    error "unparsed line in $map: $line"
                }
            }
        }
    }
    if {![dict size $chains]} {
        error "no scan chains in $map"
    }
    return [list $chains $passed $details]
}

set level [env_or LEVEL plb_sweep]
set out [env_or OUT build/sim/$level/scan]
set seconds [env_or TIME_LIMIT 1200]
file mkdir $out

set netlist [env_or NETLIST build/$level/6_final.v]
set map [env_or SCAN_MAP build/$level/bist_scan_map.txt]
require_file $netlist
lassign [read_chains $map] own passed details

# The top's scan buses carry its own chains, then the partitions' chains,
# each on the same bit of scan_in and scan_out.
set netlists [list $netlist]
set chains {}
dict for {input chain} $own {
    dict set chains $input [dict merge $chain {via ""}]
}
if {[dict size $passed]} {
    set partition_netlist [env_or PARTITION_NETLIST build/plb_sweep/6_final.v]
    set partition_map [env_or PARTITION_SCAN_MAP build/plb_sweep/bist_scan_map.txt]
    require_file $partition_netlist
    lappend netlists $partition_netlist
    set partition_chains [lindex [read_chains $partition_map] 0]
    dict for {input link} $passed {
        set pin [dict get $link pin]
        if {![dict exists $partition_chains $pin]} {
            error "[dict get $link inst]/$pin has no chain in $partition_map"
        }
        dict set chains $input [dict create output [dict get $link output] \
            flops [dict get $partition_chains $pin flops] via [dict get $link inst]/$pin]
    }
}

set count [dict size $chains]
set order [lsort -dictionary [dict keys $chains]]
for {set index 0} {$index < $count} {incr index} {
    if {[lindex $order $index] ne "scan_in\[$index\]"} {
        error "scan inputs are not scan_in\[0\] to scan_in\[[expr {$count - 1}]\]"
    }
}

# BAD-INPUT CASE
# A case names a chain, a position in it and an edit, which is made to a
# copy of the netlist: tie_low ties that flop's scan input low, bypass gives
# it the scan input of the flop before it.
if {[env_or CASE ""] ne ""} {
    source $::env(CASE)
    if {![dict exists $details $case_chain]} {
        error "the case's chain $case_chain is not in $map"
    }
    set members [dict get $details $case_chain]
    if {$case_position < 1 || $case_position >= [llength $members]} {
        error "the case's position $case_position is outside $case_chain"
    }
    set text [read_file $netlist]
    set scan_inputs {}
    foreach position [list [expr {$case_position - 1}] $case_position] {
        set name [lindex $members $position]
        set start [string first " \\$name  (" $text]
        if {$start < 0} {
            set start [string first " $name (" $text]
        }
        if {$start < 0} {
            error "instance $name is not in $netlist"
        }
        set end [string first ";" $text $start]
        if {![regexp -indices -start $start {\.SI\(([^)]*)\)} $text pin net] || [lindex $pin 0] > $end} {
            error "instance $name has no scan input in $netlist"
        }
        lappend scan_inputs [list $net [string range $text {*}$net]]
    }
    lassign [lindex $scan_inputs 1] range
    switch $case_edit {
        tie_low { set text [string replace $text {*}$range "1'b0"] }
        bypass  { set text [string replace $text {*}$range [lindex $scan_inputs 0 1]] }
        default { error "unknown case edit $case_edit" }
    }
    set netlist $out/[file tail [file rootname $netlist]]_case.v
    set file [open $netlist w]
    puts -nonewline $file $text
    close $file
    lset netlists 0 $netlist
    puts "case [file tail $::env(CASE)]: $case_edit at $case_chain position $case_position ([lindex $members $case_position])"
}

# STIMULUS
# Chain c gets 64 bits of 0011 at phase c, which give each pair of
# neighbouring flops all four value pairs, then zeros with a single one at
# bit 72 + c, which sets the chain's length and tells it from every other
# chain.
set pattern_length [expr {64 + 16 + $count}]
proc stimulus_bit {chain cycle} {
    if {$cycle < 64} {
        return [expr {(($cycle + $chain) >> 1) & 1}]
    }
    return [expr {$cycle == 72 + $chain}]
}

set longest 0
dict for {input chain} $chains {
    set longest [expr {max($longest, [dict get $chain flops])}]
}
set cycles [expr {$longest + $pattern_length}]
set file [open $out/stimulus.txt w]
for {set cycle 0} {$cycle < $cycles} {incr cycle} {
    set word ""
    for {set chain [expr {$count - 1}]} {$chain >= 0} {incr chain -1} {
        append word [stimulus_bit $chain $cycle]
    }
    puts $file $word
}
close $file

# SIMULATION
set models [cell_models $out/cells]
lappend models [check_models $netlists $models $out/cells]
set memories [concat tb/plb_fault_pkg.sv [lsort [glob tb/models/*.sv]]]
set defines [expr {$level eq "plb_top" ? {-DPLB_TOP} : {}}]
run_tool $seconds $out/compile.log iverilog -g2012 -o $out/scan.vvp -s plb_scan_tb \
    -Pplb_scan_tb.CHAINS=$count -Pplb_scan_tb.CYCLES=$cycles {*}$defines \
    {*}$models {*}$memories {*}$netlists tb/gate/plb_scan_tb.sv
file delete $out/response.txt
set started [clock seconds]
run_tool $seconds $out/run.log vvp -n $out/scan.vvp +stimulus=$out/stimulus.txt +response=$out/response.txt
set elapsed [expr {[clock seconds] - $started}]

set response [split [string trimright [read_file $out/response.txt] \n] \n]
if {[llength $response] != $cycles} {
    error "the response has [llength $response] cycles, not $cycles"
}
foreach word $response {
    if {[string length $word] != $count} {
        error "a response word is not $count bits wide: $word"
    }
}

# CHECK
# From the cycle in which the pattern reaches the end of the chain, every
# output bit must be the pattern's bit, inverted for an odd chain.
proc observed {output cycle} {
    global response count
    return [string index [lindex $response $cycle] [expr {$count - 1 - $output}]]
}

proc shifted_copy {chain output} {
    global cycles pattern_length
    for {set delay 1} {$delay + $pattern_length <= $cycles} {incr delay} {
        foreach polarity {0 1} {
            set match 1
            for {set cycle $delay} {$cycle < $cycles && $match} {incr cycle} {
                set match [expr {[observed $output $cycle] eq [expr {[stimulus_bit $chain [expr {$cycle - $delay}]] ^ $polarity}]}]
            }
            if {$match} {
                return [list $delay $polarity]
            }
        }
    }
    return {}
}

puts [format "%-12s %-13s %6s  %-9s %-6s %s" chain output flops polarity result note]
set failed {}
foreach input $order {
    set chain [dict get $chains $input]
    set flops [dict get $chain flops]
    set polarity [expr {$flops % 2}]
    regexp {\[(\d+)\]} $input -> index
    regexp {\[(\d+)\]} [dict get $chain output] -> output
    if {$output >= $count} {
        error "$input ends at [dict get $chain output], outside the scan bus"
    }
    set errors 0
    set first_error ""
    for {set cycle $flops} {$cycle < $cycles} {incr cycle} {
        set expected [expr {[stimulus_bit $index [expr {$cycle - $flops}]] ^ $polarity}]
        if {[observed $output $cycle] ne $expected} {
            incr errors
            if {$first_error eq ""} {
                set first_error $cycle
            }
        }
    }
    set note [dict get $chain via]
    if {$errors} {
        lappend failed $input
        set copy [shifted_copy $index $output]
        if {[llength $copy]} {
            lassign $copy delay inverted
            set found "shifts through $delay flops, [expr {$inverted ? {inverted} : {true}}]"
        } else {
            set values {}
            for {set cycle $flops} {$cycle < $cycles} {incr cycle} {
                lappend values [observed $output $cycle]
            }
            set values [lsort -unique $values]
            set found [expr {[llength $values] == 1 ? "stuck at $values" : "no shifted copy of the pattern"}]
        }
        set note [string trim "$note $errors bits wrong from cycle $first_error, $found"]
    }
    puts [format "%-12s %-13s %6d  %-9s %-6s %s" $input [dict get $chain output] $flops \
        [expr {$polarity ? {inverted} : {true}}] [expr {$errors ? {FAIL} : {PASS}}] $note]
}

puts "scan shift $level: $count chains, [expr {$count - [llength $failed]}] pass, [llength $failed] fail, $cycles cycles, simulation $elapsed s"
if {[llength $failed]} {
    puts "FAIL scan shift $level: [join $failed {, }]"
    exit 1
}
puts "PASS scan shift $level"
