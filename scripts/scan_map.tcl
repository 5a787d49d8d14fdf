source flow/common.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb
set chip_block [ord::get_db_block]
set dbu [$chip_block getDbUnitsPerMicron]
set file [open $build/bist_scan_map.txt w]

# BIST MAP
# Fail bits in the order of the controllers' compare inputs: 256x256
# macros, then register files, then 256x64 macros. The partitions' bits
# follow the top's, three to a partition.
set bist_order [dict create \
    plb_sweep {u_win0 u_win1 u_list} \
    plb_top {u_stage0 u_stage1 u_cell0 u_cell1 u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}]
puts $file "BIST MAP ($block, [expr {$block eq {plb_top} ? {MBIST_FAIL} : {bist_fail}}])"
puts $file [format "%-4s %-24s %-20s %s" bit instance macro "x, y (um)"]
set bit 0
foreach name [dict get $bist_order $block] {
    set inst [find_macro $name.u_ram]
    set box [$inst getBBox]
    puts $file [format "%-4d %-24s %-20s %.1f, %.1f" $bit [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    incr bit
}
foreach inst [lsort [lmap inst [$chip_block getInsts] {expr {[[$inst getMaster] isBlock] && \
        [[$inst getMaster] getName] in $blackboxes ? [$inst getName] : [continue]}}]] {
    foreach name [dict get $bist_order [[[$chip_block findInst $inst] getMaster] getName]] {
        puts $file [format "%-4d %-24s %-20s" $bit $inst/$name.u_ram fakeram_256x64]
        incr bit
    }
}

# SCAN MAP
# Chains as stitched in the database. Polarity is the number of inversions
# from the scan input modulo 2: SDFH shifts out its inverted scan input.
puts $file "\nSCAN CHAINS ($block, $stage)"
puts $file [format "%-12s %-13s %6s  %-48s %s" input output flops first last]
set chains {}
foreach port [own_scan_inputs] {
    lassign [scan_chain $port] cells output
    set flops [llength [lsearch -all -glob [lmap cell $cells {[$cell getMaster] getName}] SDF*]]
    lappend chains [list $port $output $cells]
    puts $file [format "%-12s %-13s %6d  %-48s %s" $port $output $flops \
        [string map {\\ {}} [[lindex $cells 0] getName]] [string map {\\ {}} [[lindex $cells end] getName]]]
}
foreach inst [$chip_block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $blackboxes} {
        foreach iterm [$inst getITerms] {
            if {[string match {scan_in\[*} [[$iterm getMTerm] getName]]} {
                # Back through the buffers that repair put on the way
                set net [$iterm getNet]
                set ports [lmap bterm [$net getBTerms] {$bterm getName}]
                while {![llength $ports] && [$net getFirstOutput] ne "NULL"} {
                    set driver [[$net getFirstOutput] getInst]
                    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
                        error "[$inst getName]/[[$iterm getMTerm] getName] is driven by [$driver getName], not a buffer"
                    }
                    set net [[$driver findITerm A] getNet]
                    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
                }
                puts $file [format "%-12s %-13s %6s  %s" [join $ports] "" "" "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
}
puts $file "\nEach chain: position, polarity, clock, flop or lockup latch, x, y (um)"
foreach chain $chains {
    lassign $chain port output cells
    puts $file "\n$port -> $output"
    set polarity 0
    set position 0
    foreach cell $cells {
        lassign [$cell getLocation] x y
        puts $file [format "%4d %d %-10s %-48s %.1f, %.1f" $position $polarity [clock_root $cell] \
            [string map {\\ {}} [$cell getName]] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        if {[string match SDF* [[$cell getMaster] getName]]} {
            set polarity [expr {1 - $polarity}]
        }
        incr position
    }
}
close $file
puts "wrote $build/bist_scan_map.txt"
