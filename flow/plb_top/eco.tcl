# ROUNDS
# Every wire is routed again in a round. Rerouting only the nets that the
# repair touched left the router with broken connections on untouched nets
# (checkConnectivity break on cfg_addr[14], then a crash, top-6b).
set eco_rounds 2
source flow/eco_rounds.tcl
