# The partition's rst_n is never asserted, so every flop keeps its unknown
# start.
set case_level plb_sweep
set plusargs {+rst_cycles=0}
set expected_failure {win_req_valid, win_row_valid, lst_valid, ctl_done, ctl_overflow, bist_done, bist_fail[0], bist_fail[1], bist_fail[2]}
