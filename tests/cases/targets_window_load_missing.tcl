# The workload run prints no round-trip figure.
set bench_logs tests/cases/targets_window_load_missing
set expected_failure {window-load round trip}
