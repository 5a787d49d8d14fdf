# The partition's run measured no drop on VDD.
set partition_report tests/cases/targets_ir_unparsed/report.json
set expected_failure {IR drop, partition and top}
