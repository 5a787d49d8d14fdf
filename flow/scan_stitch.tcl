# SCAN CHAINS
# The level's own chains are cut from one serpentine walk over the placed
# flops, bands of scan_band um from south to north, so that a chain's flops
# are neighbours. Chains differ in length by at most one unit.
set chip_block [ord::get_db_block]
set db [ord::get_db]
set dbu [$chip_block getDbUnitsPerMicron]
set inputs [own_scan_inputs]
set chains [llength $inputs]

# Units: a synchronizer's first stage is followed by its second, so that no
# chain ends on a first stage and nothing but the second stage loads it.
set domains [dict create]
set flops 0
foreach inst [$chip_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {[string match *_sync.q* $name]} {
        continue
    }
    set unit [list $inst]
    if {[string match *_sync.meta* $name]} {
        set second [$chip_block findInst [string map {_sync.meta _sync.q} $name]]
        if {$second eq "NULL"} {
            error "no second stage for $name"
        }
        lappend unit $second
    }
    lassign [$inst getLocation] x y
    dict lappend domains [clock_root $inst] [list $unit [expr {$x / $dbu}] [expr {$y / $dbu}]]
    incr flops [llength $unit]
}

# The domain with the most flops fills the chains. The flops of another
# clock (the top's cfg_clk side) end the last chain behind a lockup latch,
# since both clocks come from one tester clock while shifting.
set main {}
dict for {root units} $domains {
    if {$main eq "" || [llength $units] > [llength [dict get $domains $main]]} {
        set main $root
    }
}
if {[dict size $domains] > 2} {
    error "flops on [dict size $domains] clocks: [dict keys $domains]"
}

proc serpentine {units band} {
    set keyed {}
    foreach unit $units {
        lassign $unit cells x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $cells $row [expr {$row % 2 ? -$x : $x}]]
    }
    return [lmap entry [lsort -real -index 2 [lsort -integer -index 1 $keyed]] {lindex $entry 0}]
}

set order [serpentine [dict get $domains $main] $scan_band]
set tail {}
dict for {root units} $domains {
    if {$root ne $main} {
        set tail [concat {*}[serpentine $units $scan_band]]
    }
}

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [expr {$flops / $chains + ($chain < $flops % $chains)}]
}
set members {}
set taken 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set wanted [lindex $lengths $chain]
    if {$chain == $chains - 1} {
        set cells [concat {*}[lrange $order $taken end]]
        set taken [llength $order]
    } else {
        set cells {}
        while {[llength $cells] < $wanted} {
            lappend cells {*}[lindex $order $taken]
            incr taken
        }
    }
    lappend members $cells
}

# Nets a cell output drives, made where the output is open
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    }
    return [$iterm getNet]
}

proc place_beside {inst other} {
    $inst setLocation {*}[$other getLocation]
    $inst setPlacementStatus PLACED
}

# STITCHING
# Each scan input gets a port buffer. The scan output's port buffer, which a
# tie held low, is moved to the chain's last flop.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# Where the RTL holds the other scan outputs low outside test mode, the own
# chains' outputs get the same AND gate.
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set test_mode_net [[$chip_block findBTerm test_mode] getNet]
for {set chain 0} {$chain < $chains} {incr chain} {
    set cells [lindex $members $chain]
    set port [$chip_block findBTerm "scan_in\[$chain\]"]
    set buffer [odb::dbInst_create $chip_block $buffer_master scan_in_${chain}_buffer]
    [$buffer findITerm A] connect [$port getNet]
    set net [odb::dbNet_create $chip_block scan_in_${chain}_buffered]
    [$buffer findITerm Y] connect $net
    place_beside $buffer [lindex $cells 0]

    set previous {}
    foreach cell $cells {
        [$cell findITerm SI] connect $net
        set net [output_net $cell QN]
        set previous $cell
    }

    if {$chain == $chains - 1 && [llength $tail]} {
        set lockup [odb::dbInst_create $chip_block $lockup_master scan_lockup_$chain]
        [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$lockup findITerm D] connect $net
        set net [odb::dbNet_create $chip_block scan_lockup_${chain}_q]
        [$lockup findITerm Q] connect $net
        place_beside $lockup $previous
        foreach cell $tail {
            [$cell findITerm SI] connect $net
            set net [output_net $cell QN]
        }
        set cells [concat $cells $tail]

        # The scan output's budget counts from clk, so the tail's last flop
        # reaches it through a second latch on the tail's own clock.
        set last [lindex $tail end]
        set terminal [odb::dbInst_create $chip_block $lockup_master scan_lockup_${chain}_out]
        [$terminal findITerm CLK] connect [[$last findITerm CLK] getNet]
        [$terminal findITerm D] connect $net
        set net [odb::dbNet_create $chip_block scan_lockup_${chain}_out_q]
        [$terminal findITerm Q] connect $net
        place_beside $terminal $last
    }

    set out_net [[$chip_block findBTerm "scan_out\[$chain\]"] getNet]
    set out_buffer [[$out_net getFirstOutput] getInst]
    set tie_net [[$out_buffer findITerm A] getNet]
    [$out_buffer findITerm A] disconnect
    if {$scan_out_gated} {
        set gate [odb::dbInst_create $chip_block $gate_master scan_out_${chain}_gate]
        [$gate findITerm A] connect $net
        [$gate findITerm B] connect $test_mode_net
        set net [odb::dbNet_create $chip_block scan_out_${chain}_gated]
        [$gate findITerm Y] connect $net
        place_beside $gate $out_buffer
    }
    [$out_buffer findITerm A] connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }
    puts "scan chain $chain: [llength $cells] flops"
}
