# Neither reset is ever asserted, so every flop keeps its unknown start.
set plusargs {+rst_cycles=0 +cfg_rst_cycles=0}
set expected_failure {pos_ready, list_valid, mbist_done, mbist_fail, cfg_ack}
