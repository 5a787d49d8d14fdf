# The 200th flop of chain 9 takes the scan input of the flop before it, so
# the chain is one flop short and shifts out the other polarity.
set case_chain {scan_in[9]}
set case_position 200
set case_edit bypass
set expected_failure {scan_in[9]}
