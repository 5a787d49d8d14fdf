# Cells are moved to their SLVT variants until 40% of them are SLVT.
set case_level plb_sweep
set expected_failure {plb_sweep SLVT share}

proc edit_database {stage block} {
    if {$stage ne "final"} {
        return
    }
    set cells {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && ![is_physical [$inst getMaster]]} {
            lappend cells $inst
        }
    }
    set wanted [expr {int(0.4 * [llength $cells])}]
    set slvt 0
    foreach inst $cells {
        set name [[$inst getMaster] getName]
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
    foreach inst $cells {
        if {$slvt >= $wanted} {
            break
        }
        set name [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)[LR]$} $name -> stem]} {
            continue
        }
        set variant [[ord::get_db] findMaster ${stem}SL]
        if {$variant ne "NULL" && [$inst swapMaster $variant]} {
            incr slvt
        }
    }
}
