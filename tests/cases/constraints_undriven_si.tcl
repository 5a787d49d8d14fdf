# One scan flop inside a chain loses the net on its SI pin, as a stitching
# fault would leave it.
set broken {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm SI]
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
        # The timer names the pin without the database's escapes.
        set broken [string map {\\ {}} "[$inst getName]/SI"]
        $pin disconnect
        break
    }
}
if {$broken eq {}} {
    error "no chained scan flop found"
}
puts "CASE undriven $broken"
