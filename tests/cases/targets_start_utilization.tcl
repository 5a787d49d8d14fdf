# Every fifth cell is taken out of the starting netlist, so the outline is
# too large for it.
set case_level plb_sweep
set expected_failure {plb_sweep starting utilization}

proc edit_database {stage block} {
    if {$stage ne "start"} {
        return
    }
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [incr count] % 5 == 0} {
            odb::dbInst_destroy $inst
        }
    }
}
