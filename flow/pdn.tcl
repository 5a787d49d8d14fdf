source flow/common.tcl
load_stage 2_1_floorplan $corners

source flow/$block/pdn.tcl
pdngen

check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
save_stage 2_2_pdn
