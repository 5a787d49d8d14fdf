source scripts/gatesim.tcl

set out [env_or OUT build/sim/plb_sweep/xcheck]
set seconds [env_or TIME_LIMIT 1800]
file mkdir $out

set netlist [env_or NETLIST build/plb_sweep/6_final.v]
require_file $netlist

# BAD-INPUT CASE
# A case changes the bench's plusargs, such as the reset length.
set plusargs {}
if {[env_or CASE ""] ne ""} {
    source $::env(CASE)
    if {![info exists case_level] || $case_level ne "plb_sweep"} {
        error "[file tail $::env(CASE)] is not a case of plb_sweep"
    }
    puts "case [file tail $::env(CASE)]: $plusargs"
}

# SIMULATION
# Icarus starts every flop at X and the SRAM models' words too.
set models [cell_models $out/cells]
lappend models [check_models [list $netlist] $models $out/cells]
set memories [concat tb/plb_fault_pkg.sv [lsort [glob tb/models/*.sv]]]
if {![regexp -line {^\s*input \[(\d+):0\] scan_in;} [read_file $netlist] -> msb]} {
    error "no scan_in bus in $netlist"
}
set started [clock seconds]
run_tool $seconds $out/compile.log iverilog -g2012 -o $out/xcheck.vvp -s plb_sweep_xcheck_tb \
    -Pplb_sweep_xcheck_tb.SCAN_WIDTH=[expr {$msb + 1}] {*}$models {*}$memories $netlist tb/gate/plb_sweep_xcheck_tb.sv
set compiled [clock seconds]
set log [run_tool $seconds $out/run.log vvp -n $out/xcheck.vvp {*}$plusargs]
set finished [clock seconds]

# CHECK
puts [format "%-14s %8s %8s  %-14s %-5s %s" output samples unknown "first unknown" last result]
set outputs {win_req_valid win_row_valid lst_valid ctl_done ctl_overflow bist_done bist_fail[0] bist_fail[1] bist_fail[2]}
set failed {}
set found {}
foreach line [split $log \n] {
    if {[regexp {^xcheck (\S+) samples (\d+) unknown (\d+) first_ns (\S+) last (\S+)$} $line -> name samples unknown first last]} {
        if {$name ni $outputs || $name in $found} {
            error "unexpected output $name in $out/run.log"
        }
        lappend found $name
        if {$samples == 0} {
            error "$name was never sampled"
        }
        set result [expr {$unknown ? {FAIL} : {PASS}}]
        if {$unknown} {
            lappend failed $name
        }
        puts [format "%-14s %8d %8d  %-14s %-5s %s" $name $samples $unknown \
            [expr {$unknown ? "[format %.3f $first] ns" : "-"}] $last $result]
    } elseif {[regexp {^xcheck (buses|released) } $line]} {
        puts [string range $line 7 end]
    } elseif {[string match xcheck* $line]} {
        error "unparsed line in $out/run.log: $line"
    }
}
if {[llength $found] != [llength $outputs]} {
    error "$out/run.log reports [llength $found] of [llength $outputs] outputs"
}

puts "xcheck plb_sweep: [llength $outputs] outputs, [llength $failed] unknown after reset, compile [expr {$compiled - $started}] s, simulation [expr {$finished - $compiled}] s"
if {[llength $failed]} {
    puts "FAIL xcheck plb_sweep: [join $failed {, }]"
    exit 1
}
puts "PASS xcheck plb_sweep"
