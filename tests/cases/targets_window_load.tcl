# The workload run reports a round trip of 9 cycles.
set bench_logs tests/cases/targets_window_load
set expected_failure {window-load round trip}
