# rst_n is applied as usual but cfg_rst_n never is, so only the register
# port's acknowledge stays unknown.
set plusargs {+cfg_rst_cycles=0}
set expected_failure {cfg_ack}
