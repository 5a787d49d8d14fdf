# SPINE EDGE
# Every port is on the east edge, which faces the spine in the unmirrored
# partition. clk is at the middle. Below it are the test, BIST, control and
# row-boundary ports, above it the crossbar and list ports.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set edge_from [expr {double([$core yMin]) / $dbu + $pin_end_margin}]
set edge_to [expr {double([$core yMax]) / $dbu - $pin_end_margin}]
set middle [expr {($edge_from + $edge_to) / 2}]

set south_ports [port_bits {test_mode scan_en scan_in* scan_out* bist_* ctl_* rst_n win_row_* win_bound*}]
set north_ports [port_bits {win_req_* win_rsp_* lst_*}]

place_edge_pins east $pin_layer $south_ports $edge_from [expr {$middle - 1}]
place_edge_pins east $pin_layer {clk} [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_edge_pins east $pin_layer $north_ports [expr {$middle + 1}] $edge_to

# PORT REGISTERS
# Each port's register, with the port buffer and gate before it, starts in
# the band beside its pin and is held there through global placement, so
# that the rest of the logic is placed around it.
set core_ux [expr {double([$core xMax]) / $dbu}]
set index 0
foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND} || [string match scan_* $name] || $name in {clk test_mode}} {
        continue
    }
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach inst [port_register_cells $term] {
        if {[$inst getPlacementStatus] eq "FIRM"} {
            continue
        }
        if {[is_register [$inst getMaster]]} {
            set x [expr {$core_ux - 3.0 - 2.0 * ($index % 3)}]
        } else {
            set x [expr {$core_ux - 1.5}]
        }
        $inst setLocation [expr {round($x * $dbu)}] $y
        $inst setPlacementStatus FIRM
    }
    incr index
}
