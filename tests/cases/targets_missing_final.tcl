# The final database is not there.
set case_level plb_sweep
set final_file build/checks/missing/6_final.odb
set expected_failure {plb_sweep SLVT share}
