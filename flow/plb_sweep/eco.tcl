# ROUNDS
set eco_rounds 2
source flow/eco_rounds.tcl
