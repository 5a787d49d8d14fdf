# One of the partition's budget tables comes from another top database.
set case_level plb_sweep
set expected_failure {plb_sweep.budgets.shift_FF.txt is not from the top's final database}

proc edit_collected {folder} {
    set path $folder/plb_sweep.budgets.shift_FF.txt
    set file [open $path]
    set text [read $file]
    close $file
    if {![regsub {sha256 [0-9a-f]{64}} $text "sha256 [string repeat f 64]" text]} {
        error "no database hash in $path"
    }
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}
