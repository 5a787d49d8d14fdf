source flow/common.tcl
load_stage 2_2_pdn $corners

source flow/$block/pins.tcl

foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$term getName] is not placed"
    }
}
save_stage 2_3_pins
