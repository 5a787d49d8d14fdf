source flow/common.tcl

# The placement stage's constraint check, on its stitched netlist. A test
# case breaks the netlist first.
load_stage 3_1_place $corners
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}
check_constraints
puts "CHECK PASS constraints of $block"
