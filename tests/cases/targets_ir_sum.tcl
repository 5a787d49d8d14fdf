# The top's drop on VDD is over its share, so the two levels together are
# over 3%.
set top_report tests/cases/targets_ir_sum/report.json
set expected_failure {IR drop VDD, partition and top}
