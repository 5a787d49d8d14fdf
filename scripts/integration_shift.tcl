source flow/common.tcl
set corner $::env(CORNER)
set ::clock_tree_built 1
read_libraries [list $corner]
read_db $build/6_final.odb
read_spef $build/6_final.spef
read_sdc constraints/$block.shift.sdc

# A path's start or end as the integration notes name it: the port, or the
# instance of the pin
proc place_name {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
        return $name
    }
    return [file dirname $name]
}

proc path_line {side path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    puts [format "path %s %s %s %s %s %s %.1f" $::corner $side \
        [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}] \
        [place_name $start] [place_name $end] [get_property $path slack]]
}

# PATHS BETWEEN THE CLOCKS
# The worst path to each endpoint that one clock launches and the other
# captures, setup and hold
foreach {launch capture} {clk cfg_clk cfg_clk clk} {
    foreach side {max min} {
        foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
                -group_path_count 100000 -endpoint_path_count 1] {
            path_line $side $path
        }
    }
}
