set level $::env(LEVEL)
set build $::env(BUILD)
set out $::env(OUT)
set top_build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : ""}]
set modes {func shift mbist}
set corners {SS TT FF}
set budget_corners {SS FF}

proc sha256 {path} {
    return [lindex [exec sha256sum $path] 0]
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# The database hash that a generated file names in its first line
proc named_database {path} {
    set first [lindex [split [read_text $path] \n] 0]
    if {![regexp {6_final\.odb \(sha256 ([0-9a-f]{64})\)} $first -> sum]} {
        error "$path names no database in its first line"
    }
    return $sum
}

# FILES
# Destination name, source and what the file is
set files {}
dict set files $level.gds [list $build/6_final.gds \
    "layout with the kit's cells and any hardened block merged in; the fakeram macros are empty cells"]
dict set files $level.lef [list $build/views/$level.lef "abstract, pins and obstructions"]
foreach corner $corners {
    dict set files ${level}_$corner.lib [list $build/views/${level}_$corner.lib "timing model at $corner"]
}
dict set files $level.v [list $build/6_final.v "final netlist, without supply pins"]
dict set files $level.spef [list $build/6_final.spef "parasitics of the final layout, for SS, TT and FF alike"]
foreach mode $modes {
    dict set files $level.$mode.sdc [list constraints/$level.$mode.sdc "constraints of $mode mode"]
}
dict set files bist_scan_map.txt [list $build/bist_scan_map.txt "BIST fail bits, mode pins and scan chains"]
if {$top_build ne ""} {
    foreach mode $modes {
        foreach corner $budget_corners {
            dict set files $level.budgets.${mode}_$corner.txt [list $top_build/budgets/${mode}_$corner.txt \
                "the top's arrival and required times at the partition's pins, $mode mode at $corner"]
        }
    }
}

set partial $out.partial
file delete -force $partial
file mkdir $partial
set missing {}
dict for {name entry} $files {
    lassign $entry source
    if {![file exists $source] || [file size $source] == 0} {
        lappend missing $source
        continue
    }
    file copy -force $source $partial/$name
}
if {[llength $missing]} {
    puts "FAIL handoff $level: missing [join $missing {, }]"
    exit 1
}

# BAD-INPUT CASE
# A case edits the gathered files before they are checked.
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    source $::env(CASE)
    edit_collected $partial
    puts "case [file tail $::env(CASE)]: edited $partial"
}

# PROVENANCE
# The views, the map and the budgets must come from the databases that are
# handed off. The views' stamp holds the hash of the database that they
# were written from.
set failed {}
set level_sum [sha256 $build/6_final.odb]
set stamp $build/stamps/views
if {![file exists $stamp]} {
    lappend failed "no views stamp $stamp"
} elseif {![regexp -line "^$level_sum  \\S*6_final\\.odb$" [read_text $stamp]]} {
    lappend failed "the views are not from the final database"
}
if {[named_database $partial/bist_scan_map.txt] ne $level_sum} {
    lappend failed "bist_scan_map.txt is not from the final database"
}
if {$top_build ne ""} {
    set top_sum [sha256 $top_build/6_final.odb]
    foreach name [lsort [dict keys $files $level.budgets.*]] {
        if {[named_database $partial/$name] ne $top_sum} {
            lappend failed "$name is not from the top's final database"
        }
    }
}
foreach item $failed {
    puts "FAIL handoff $level: $item"
}
if {[llength $failed]} {
    exit 1
}

# MANIFEST
set commit [exec git rev-parse HEAD]
set changed [exec git status --porcelain --untracked-files=no]
set manifest [open $partial/MANIFEST w]
puts $manifest "$level hand-off, gathered by scripts/handoff_collect.tcl at commit $commit"
if {$changed ne ""} {
    puts $manifest "uncommitted changes in the working tree at gathering:"
    foreach line [split $changed \n] {
        puts $manifest "    [string trim $line]"
    }
}
puts $manifest "final database: $build/6_final.odb (sha256 $level_sum)"
if {$top_build ne ""} {
    puts $manifest "budgets from: $top_build/6_final.odb (sha256 $top_sum)"
}
puts $manifest ""
dict for {name entry} $files {
    lassign $entry source description
    puts $manifest [format "%-34s %s (from %s)" $name $description $source]
}
puts $manifest ""
puts $manifest "The kit has one extraction rule set, so one SPEF serves every corner; the\
timing models were written from it, one corner a session. The SDCs source the sign-off\
command's sdc.tcl, which counts port delays from the mean clock arrival at the registers.\
The fakeram macros have a typical view only, so the Liberty at SS and FF holds their\
typical timing: those views are estimates."
close $manifest

set names [lsort [glob -tails -directory $partial *]]
set sums [open $partial/SHA256SUMS w]
foreach name $names {
    puts $sums "[sha256 $partial/$name]  $name"
}
close $sums

file delete -force $out
file rename $partial $out
puts "PASS handoff $level: [llength $names] files and SHA256SUMS in $out"
