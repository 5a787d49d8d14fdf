source flow/common.tcl
set view $::env(VIEW)
file mkdir $build/views

# PHYSICAL VIEW
# The obstructions cover every layer that the level uses (M1 to M6 in the
# partition, so the top routes over it on M7 only).
if {$view eq "lef"} {
    read_db $build/6_final.odb
    write_abstract_lef -bloat_occupied_layers $build/views/$block.lef
    exit
}

# TIMING VIEW
# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output. The mode pins are left free, and the scan
# inputs' false path of the functional constraints is dropped, so that the
# view holds the scan paths for shift mode as well as the functional ones.
set ::clock_tree_built 1
load_stage 6_final [list $view]
unset_case_analysis [get_ports {scan_en test_mode}]
unset_path_exceptions -from [get_ports scan_in*]
read_spef $build/6_final.spef
write_timing_model -library_name ${block}_$view -cell_name $block $build/views/${block}_$view.lib

# INSERTION DELAY
# The registers' mean late arrival, with the sign-off derates, against the
# clock slew at the clk pin, 0 to 150 ps, for the top's partition taps
# (Top clock structure). The view itself keeps the pin without a slew.
set stream [open $build/views/${block}_$view.latency w]
puts $stream "# $block at $view: slew at clk (ps), registers' mean late clock arrival (ps)"
puts $stream "# Written by flow/views.tcl from the routed database and its extraction."
for {set slew 0} {$slew <= 150} {incr slew 10} {
    set_input_transition $slew [get_ports clk]
    set registers [dict get [clock_latency_summary clk $view] registers]
    puts $stream [format "%d %.2f" $slew [dict get $registers mean]]
}
close $stream
