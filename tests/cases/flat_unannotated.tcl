# u_sweep3's parasitics are left out, so its nets have none.
set partitions {u_sweep0 u_sweep1 u_sweep2}
set expected_failure {unannotated nets}
