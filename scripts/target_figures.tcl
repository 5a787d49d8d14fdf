package require json

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set runs [setting TARGET_RUNS build/signoff]
set partition_report $runs/plb_sweep/report.json
set top_report $runs/plb_top/report.json
set bench_logs $runs/plb_top/bench

# A test case replaces one input with a wrong one.
if {[info exists ::env(TARGET_CASE)]} {
    source $::env(TARGET_CASE)
}

# ROWS
set failures 0

proc row {target limit measured state} {
    puts [format "%-36s %-16s %-44s %s" $target $limit $measured $state]
    if {$state eq "FAIL"} {
        incr ::failures
    }
}

puts [format "%-36s %-16s %-44s %s" target limit measured state]

# IR DROP
# Each level's own share (0.5% in a partition, 2.5% at the top) is the ir
# limit of its sign-off run. Here the two drops of each rail are added,
# since a partition's cells see both.
proc rail_drops {file} {
    if {![file isfile $file]} {
        error "no report $file"
    }
    set stream [open $file]
    set report [json::json2dict [read $stream]]
    close $stream
    if {![dict exists $report checks ir items]} {
        error "no ir check in $file"
    }
    set drops [dict create]
    foreach item [dict get $report checks ir items] {
        if {![regexp {^drop/(.+)$} [dict get $item name] -> rail]} {
            continue
        }
        if {![regexp {^([-+0-9.eE]+) %} [dict get $item text] -> value] || ![string is double -strict $value]} {
            error "unparsed drop of $rail in $file: [dict get $item text]"
        }
        dict set drops $rail $value
    }
    if {![dict size $drops]} {
        error "no rail in the ir check of $file"
    }
    return $drops
}

if {[catch {
    set partition_drops [rail_drops $partition_report]
    set top_drops [rail_drops $top_report]
} message]} {
    row "IR drop, partition and top" "3% a rail" "not measured: $message" FAIL
} else {
    foreach rail [lsort -unique [concat [dict keys $partition_drops] [dict keys $top_drops]]] {
        if {![dict exists $partition_drops $rail] || ![dict exists $top_drops $rail]} {
            row "IR drop $rail, partition and top" "3%" "not measured at both levels" FAIL
            continue
        }
        set partition_drop [dict get $partition_drops $rail]
        set top_drop [dict get $top_drops $rail]
        set sum [expr {$partition_drop + $top_drop}]
        row "IR drop $rail, partition and top" "3%" [format "%.3g%% + %.3g%% = %.3g%%" $partition_drop $top_drop $sum] \
            [expr {$sum <= 3.0 ? "PASS" : "FAIL"}]
    }
}

# WINDOW LOAD
# The bench prints the largest conflict-free round trip of a pass as a
# FIGURE line. Only a run that passed counts. The MBIST cycle count is a
# goal of the top's sign-off configuration, so it is judged there.
set logs [lsort [glob -nocomplain -directory $bench_logs run.*.log]]
set worst ""
set problems {}
foreach log $logs {
    set stream [open $log]
    set text [read $stream]
    close $stream
    set values [regexp -all -inline -line {^FIGURE window_load_cycles\s+(.*)$} $text]
    foreach {line value} $values {
        set value [string trim $value]
        if {![string is integer -strict $value]} {
            lappend problems "unparsed '$line' in [file tail $log]"
        } elseif {![regexp -line {^BENCH PASS$} $text] || [string match "*BENCH FAIL*" $text]} {
            lappend problems "[file tail $log] did not pass"
        } elseif {$worst eq "" || $value > [lindex $worst 0]} {
            set worst [list $value [file tail $log]]
        }
    }
}
if {![llength $logs]} {
    row "window-load round trip" "8 cycles" "not measured: no bench logs in $bench_logs" FAIL
} elseif {[llength $problems]} {
    row "window-load round trip" "8 cycles" "not measured: [join $problems {, }]" FAIL
} elseif {$worst eq ""} {
    row "window-load round trip" "8 cycles" "not measured: no FIGURE window_load_cycles line" FAIL
} else {
    lassign $worst value log
    row "window-load round trip" "8 cycles" "$value cycles ($log)" [expr {$value <= 8 ? "PASS" : "FAIL"}]
}

puts "$failures failed"
exit [expr {$failures > 0}]
