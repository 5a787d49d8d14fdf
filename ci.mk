# LANDING CHECK
# Function checks of both levels, the partition bench and its bad input,
# the register-port checks on their bad inputs,
# the partition's flow through global placement with its floorplan check,
# and the early sign-off of both levels.
# Each signoff run has its own folder, since a run empties it.
CI_OUT = build/ci

.PHONY: ci ci-function-plb_top ci-function-plb_sweep ci-early-plb_sweep ci-early-plb_top

ci: ci-function-plb_top ci-function-plb_sweep test-sweep-done test-sweep-done-case test-bench-cases ci-early-plb_sweep ci-early-plb_top

ci-function-plb_top:
	signoff run signoff/plb_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/plb_top-function

ci-function-plb_sweep:
	signoff run signoff/plb_sweep.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/plb_sweep-function

ci-early-plb_sweep: ci-flow
	signoff run signoff/plb_sweep.toml --early build/plb_sweep/3_1_place.odb --out $(CI_OUT)/plb_sweep-early

ci-early-plb_top: plb_top-synth
	signoff run signoff/plb_top.toml --early build/plb_top/1_synth.v --out $(CI_OUT)/plb_top-early
