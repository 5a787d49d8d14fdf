# bist_start is unknown, as from a top whose bist_start register missed its
# reset, so the partition's BIST outputs turn unknown and nothing else does.
set case_level plb_sweep
set plusargs {+unknown_bist_start}
set expected_failure {bist_done, bist_fail[0], bist_fail[1], bist_fail[2]}
