# The partition's map names a database other than the one handed off, as a
# map left from an earlier route would.
set case_level plb_sweep
set expected_failure {bist_scan_map.txt is not from the final database}

proc edit_collected {folder} {
    set path $folder/bist_scan_map.txt
    set file [open $path]
    set text [read $file]
    close $file
    if {![regsub {sha256 [0-9a-f]{64}} $text "sha256 [string repeat 0 64]" text]} {
        error "no database hash in $path"
    }
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}
