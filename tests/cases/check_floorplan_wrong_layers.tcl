# The partition's signals may use M7 here, one layer above its own top layer.
set signal_layers M2-M7
set expected_failure {signals route up to M7, at most M6}
