source flow/common.tcl
set stage $::env(STAGE)
set out $::env(OUT)

# Netlist and estimated parasitics of an unrouted database, in the folders
# of a sign-off run, so that flat timing can be tried before the levels are
# routed. Figures from them are estimates.
load_stage $stage {SS}
if {[string match *grt* $stage]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers 0.25
    global_route
    set estimate -global_routing
} else {
    set estimate -placement
}

# NETLIST
# Taps and fill have no timing view.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    set type [[[ord::get_db] findMaster $master] getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        lappend physical $master
    }
}
file mkdir $out/layout $out/parasitics
write_verilog -remove_cells $physical $out/layout/final.v

# PARASITICS
# The kit has one set of RC rules, so both corners get the same file.
estimate_parasitics $estimate -spef_file $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
