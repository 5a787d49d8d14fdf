# The link into the 100th flop of chain 5 is cut and its scan input tied low.
set case_chain {scan_in[5]}
set case_position 100
set case_edit tie_low
set expected_failure {scan_in[5]}
