# The top's netlist stands in for the partition's, so plb_sweep has no
# definition.
set partition_netlist $top_netlist
set expected_failure {link}
