# CLOCK TARGETS
# The top's clock and hold-buffer targets of the specification (Top clock
# structure), on the final database and its extracted wires at SS:
#   register latency, the mean over the top's flops
#   register latency spread, max - min over the top's flops
#   partition tap error, each partition clock pin's arrival against the
#     registers' mean latency less the partition's own insertion delay at
#     the pin's slew
#   SRAM clock pins within the registers' latency range
#   hold buffers at the top (HB cells, or instances named hold or scan_hold)
# Each row is PASS or FAIL; a row that cannot be measured fails. A test case
# (TARGET_CASE) may change the session before the measurement.
source flow/common.tcl
set ::clock_tree_built 1
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]

# The specification's limits (Top clock structure)
set latency_limit 420.0        ;# ps
set spread_limit 66.0          ;# ps
set tap_limit 10.0             ;# ps
set hold_buffer_limit 3000

source scripts/target_rows.tcl

if {[catch {
    load_stage $stage SS
    if {![file exists $build/$stage.spef]} {
        error "no extraction $build/$stage.spef"
    }
    read_spef $build/$stage.spef
} message]} {
    row "clock targets" "all" "not measured: $message" FAIL
    puts "$failures failed"
    exit 1
}
if {[info exists ::env(TARGET_CASE)]} {
    source $::env(TARGET_CASE)
}

puts [format "%-36s %-16s %-44s %s" target limit measured state]
set summary ""
target "$block register latency spread" "$spread_limit ps at SS" {
    set summary [clock_latency_summary clk SS]
    set registers [dict get $summary registers]
    set spread [expr {[dict get $registers max] - [dict get $registers min]}]
    list [format "%.1f ps (%.1f to %.1f ps, mean %.1f ps)" $spread [dict get $registers min] \
        [dict get $registers max] [dict get $registers mean]] [expr {$spread <= $spread_limit}]
}
target "$block register mean latency" "$latency_limit ps at SS" {
    set mean [dict get $summary registers mean]
    list [format "mean %.1f ps" $mean] [expr {$mean <= $latency_limit}]
}
target "$block SRAM clock pins" "register range" {
    set registers [dict get $summary registers]
    set srams [dict get $summary srams]
    list [format "%.1f to %.1f ps" [dict get $srams min] [dict get $srams max]] \
        [expr {[dict get $srams min] >= [dict get $registers min] && [dict get $srams max] <= [dict get $registers max]}]
}
foreach name $blackboxes {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $name} {
            continue
        }
        target "$block tap [$inst getName]" "$tap_limit ps at SS" {
            set lead [pin_insertion_delay [$inst getName] SS]
            set target [expr {[dict get $summary registers mean] - $lead}]
            set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
            set error [expr {$arrival - $target}]
            list [format "%+.1f ps (%.1f ps against %.1f ps)" $error $arrival $target] [expr {abs($error) <= $tap_limit}]
        }
    }
}
target "$block hold buffers" $hold_buffer_limit {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(hold|scan_hold)} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    list $count [expr {$count <= $hold_buffer_limit}]
}
puts "$failures failed"
exit [expr {$failures > 0}]
