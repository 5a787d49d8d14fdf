source flow/common.tcl
set ::clock_tree_built 1
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]

# LATENCY
# One corner a session, on the extracted wires
foreach corner {SS FF} {
    if {$corner eq $::env(CORNER)} {
        load_stage $stage $corner
        read_spef $build/$stage.spef
        clock_latency_report clk $corner
        if {[llength [get_ports -quiet cfg_clk]]} {
            clock_latency_report cfg_clk $corner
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
