# SCAN FLOPS
# Every flop but the reset synchronizers' becomes the kit's scan flop of the
# same drive. SDFH has the plain flop's CLK, D and QN, so the functional
# connections carry over, and the chains invert at every stage. The scan
# inputs stay open until the chains are stitched after global placement.
set chip_block [ord::get_db_block]
set db [ord::get_db]
set enable_port [$chip_block findBTerm scan_en]
set enable_port_net [$enable_port getNet]

# The enable gets a buffer at its port, which already drives the clock gates'
# test enables. repair_design builds the rest of its tree.
set enable_net [odb::dbNet_create $chip_block scan_enable]
set enable_buffer [odb::dbInst_create $chip_block [$db findMaster BUFx2_ASAP7_75t_L] scan_enable_buffer]
foreach iterm [$enable_port_net getITerms] {
    $iterm disconnect
    $iterm connect $enable_net
}
[$enable_buffer findITerm A] connect $enable_port_net
[$enable_buffer findITerm Y] connect $enable_net

set replaced 0
foreach inst [$chip_block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|SDF)} [$master getName]] || [string match *release_n* [$inst getName]]} {
        continue
    }
    if {![regsub {^DFFHQN(x\d)_} [$master getName] {SDFH\1_} scan_name]} {
        error "[$inst getName] is a [$master getName], which has no scan twin"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $chip_block [$db findMaster $scan_name] $name]
    foreach pin {CLK D QN} net $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $enable_net
    incr replaced
}
puts "scan flops: $replaced replaced"
