source flow/kit.tcl

# INPUTS
# Each input may be given in the environment. The defaults are the files
# that the two levels' sign-off runs write.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set runs [setting FLAT_RUNS build/signoff]
set work [setting FLAT_WORK build/checks/flat/${mode}_$corner]
set top plb_top
set top_netlist [setting FLAT_TOP_NETLIST $runs/plb_top/layout/final.v]
set partition_netlist [setting FLAT_PARTITION_NETLIST $runs/plb_sweep/layout/final.v]
set top_spef [setting FLAT_TOP_SPEF $runs/plb_top/parasitics/$corner.spef]
set partition_spef [setting FLAT_PARTITION_SPEF $runs/plb_sweep/parasitics/$corner.spef]
set partitions {u_sweep0 u_sweep1 u_sweep2 u_sweep3}
set sdc constraints/plb_top.$mode.sdc

# A test case replaces one input with a wrong one.
if {[info exists ::env(FLAT_CASE)]} {
    source $::env(FLAT_CASE)
}

# Every failure ends the session with one line that names it.
proc stop {reason} {
    global mode corner
    puts "FLAT $mode $corner FAIL $reason"
    exit 1
}

if {$mode ni {func shift mbist}} {
    stop "unknown mode $mode"
}

# Setup is signed off at the slow corner and hold at the fast one.
switch $corner {
    SS { set check setup; set side max }
    FF { set check hold; set side min }
    default { stop "unknown corner $corner" }
}

# LIBRARIES
# The cells and macros of both levels, at this corner. The partition is
# read as its netlist, never as its timing view.
set flavours {}
set typical_only {}
foreach level {plb_sweep plb_top} {
    source flow/$level/config.tcl
    lappend flavours {*}$vt_list
    lappend typical_only {*}$macros
}
set flavours [lsort -unique $flavours]
set typical_only [lsort -unique $typical_only]
set libraries [kit_cell_libs $corner $flavours]
foreach name $typical_only {
    lappend libraries [kit_macro_lib $name]
}

set missing {}
foreach file [list $top_netlist $partition_netlist $top_spef $partition_spef $sdc {*}$libraries] {
    if {![file isfile $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    stop "missing files: [join $missing {, }]"
}

# The kit's clock gates condition their falling arc on the enables, which
# leaves a gate that case analysis holds open with no rising edge at its
# output. The session reads copies of the sequential libraries without that
# condition.
file mkdir $work
set views {}
foreach file $libraries {
    if {[file extension $file] eq ".lib"} {
        set stream [open $file]
        set text [read $stream]
        close $stream
        set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
        if {[regsub -all $pattern $text {\1} text]} {
            set file $work/[file tail $file]
            set stream [open $file w]
            puts -nonewline $stream $text
            close $stream
        }
    }
    lappend views $file
}
suppress_msg 1212
foreach file $views {
    read_liberty $file
}

# NETLISTS
# A warning from the reader or the linker (a port that the partition lacks,
# a cell without a view) fails the link.
sta::redirect_string_begin
set linked [catch {
    read_verilog $partition_netlist
    read_verilog $top_netlist
    link_design -no_black_boxes $top
} message]
set link_report [string trim [sta::redirect_string_end]]
if {$link_report ne ""} {
    puts $link_report
}
if {$linked} {
    stop "link: $message"
}
if {[regexp -line {^.*(Warning|Error).*$} $link_report line]} {
    stop "link: $line"
}
foreach instance $partitions {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne "plb_sweep"} {
        stop "link: no partition $instance in $top_netlist"
    }
}

# PARASITICS
# The top's own nets end at the partitions' pins, where each partition's
# nets begin. A SPEF whose names hold a slash uses another divider.
proc read_parasitics_file {file options} {
    set stream [open $file]
    set divider /
    while {[gets $stream line] >= 0 && ![string match {\*D_NET*} $line]} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $stream
    sta::set_path_divider $divider
    if {[catch {read_spef {*}$options $file} message]} {
        stop "parasitics: $file: $message"
    }
    sta::set_path_divider /
}

proc read_parasitics {} {
    global top_spef partition_spef partitions
    read_parasitics_file $top_spef {}
    foreach instance $partitions {
        read_parasitics_file $partition_spef [list -path $instance]
    }
}

read_parasitics

# CONSTRAINTS
# The committed SDC of the mode, on a built clock tree, with the sign-off
# derates applied again after it so that they do not rest on the SDC.
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
    stop "$sdc: $message"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set macro_cells [get_lib_cells [lmap name $typical_only {format */%s $name}]]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# The timer keeps each net's reduced model from the SDC's arrival queries,
# which the SDC's port loads do not reach, so the parasitics are read again.
read_parasitics

# ANNOTATION
# Every driver with a load must be annotated. Drivers of nets without loads
# (the clock tree's dummy loads, an unused port) have nothing to extract.
proc load_count {pin} {
    set count 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] is_load]} {
            incr count
        }
    }
    $pins finish
    return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || \
        ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "unannotated nets: the annotation report was not read"
}
set loaded {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> section]} {
        set section [expr {$section eq "" ? "unannotated" : "partial"}]
        continue
    }
    if {[regexp {^ (\S+)$} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            set pin [sta::find_pin [string map {\\ {}} $name]]
        }
        if {$pin eq "NULL" || $section eq "partial" || [load_count $pin] > 0} {
            lappend loaded "$name ($section)"
        }
    }
}
puts "parasitics: $unannotated drivers unannotated and $partial partly, [llength $loaded] of them with loads"
if {[llength $loaded]} {
    stop "unannotated nets: [llength $loaded] drivers with loads, [join [lrange $loaded 0 9] {, }]"
}

# SLACK
puts "\nflat $top, mode $mode, corner $corner, $check"
puts "netlists: $top_netlist, $partition_netlist"
puts "parasitics: $top_spef, $partition_spef at $partitions"
report_checks -path_delay $side -group_path_count 20 -format end
report_checks -path_delay $side -group_path_count 3 -fields {slew cap input_pin fanout} -digits 1

set worst [sta::worst_slack_cmd $side]
set total [sta::total_negative_slack_cmd $side]
if {abs($worst) > 1e-3} {
    stop "$check: no constrained path"
}
set worst_ps [expr {$worst * 1e12}]
set total_ps [expr {$total * 1e12}]
set result [expr {$worst < 0 ? "FAIL" : "PASS"}]
puts [format "FLAT %s %s %s WNS %.1f ps TNS %.1f ps %s" $mode $corner $check $worst_ps $total_ps $result]
exit [expr {$result eq "FAIL"}]
