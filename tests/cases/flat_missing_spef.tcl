# The partition's parasitics are not there.
set partition_spef build/checks/missing/plb_sweep.spef
set expected_failure {missing files}
