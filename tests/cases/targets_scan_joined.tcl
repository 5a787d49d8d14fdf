# The first chain's last flop drives the second chain's scan input, so the
# first chain runs through both.
set case_level plb_sweep
set expected_failure {plb_sweep scan chain length}

proc edit_database {stage block} {
    if {$stage ne "final"} {
        return
    }
    lassign [own_scan_inputs] first second
    set last [lindex [lindex [scan_chain $first] 0] end]
    set output [$last findITerm QN]
    if {$output eq "NULL"} {
        set output [$last findITerm Q]
    }
    $output disconnect
    $output connect [[$block findBTerm $second] getNet]
}
