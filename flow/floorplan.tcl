source flow/common.tcl

read_libraries $corners
read_lefs
read_verilog $build/1_synth.v
link_design $top
read_constraints
check_constraints

# TIES
# Synthesis leaves one tie cell of each kind; every load gets its own.
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# PORT BUFFERS
set_dont_use $dont_use
buffer_ports -inputs -outputs

# buffer_ports leaves an output alone whose driver the functional
# constraints hold constant, such as a scan output gated by test_mode. Each
# such port gets its buffer here.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L \
            -buffer_name port_buffer_[string map {[ _ ] {}} [$bterm getName]]
        incr port_buffers
    }
}
puts "port buffers added after buffer_ports: $port_buffers"

# SCAN FLOPS
# The flops are swapped ahead of the outline, so that the starting
# utilization counts them.
source flow/scan_replace.tcl

# OUTLINE AND MACROS
source flow/$block/floorplan.tcl

# TAPS
# Rows are cut around every macro by its halo.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

check_macros
report_design_area
save_stage 2_1_floorplan
