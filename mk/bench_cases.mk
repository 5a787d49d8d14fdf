# REGISTER-PORT BENCH CASES
# Each patch in tests/cases defeats one check of the top bench on a copy of
# the RTL. The bench must fail on it with that check's message, and pass on
# rtl/ itself with the same plusargs, so that the patch is the cause.
BENCH_CASES_OUT = build/bench_cases
BENCH_CASES_CELLS = $(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v))
BENCH_CASES_BENCH = tb/plb_fault_pkg.sv tb/plb_tb_pkg.sv tb/plb_tb.sv $(sort $(wildcard tb/models/*.sv))
BENCH_CASES_TIME_LIMIT = 300

# The bench's main process compiles to one C++ file of over 8 MB, which takes
# about five minutes at Verilator's default -Os, so the cases build at -O0.
BENCH_CASES_VERILATOR = verilator --binary --timing --assert --timescale 1ns/1ps -j 3 -Wno-fatal \
    -MAKEFLAGS OPT_FAST=-O0 --top-module plb_tb -o Vplb_tb $(BENCH_CASES_BENCH) $(BENCH_CASES_CELLS)

# Patch, plusargs and the check's message as an extended regular expression.
# No clk reset of test=reset_clk lasts over 20 ns, so the rise after a long
# reset is provoked in the long resets of test=review. test=reset_step is the
# full 50 ps sweep of the clk reset across the acknowledge, which is too slow
# for sign-off's runs, so it runs here on rtl/ and on its patch, and
# test=reset_clk keeps a 500 ps sweep.
BENCH_CASES = \
    'regs_pass_beats_kept;+test=reset_clk +seed=21;PASS_BEATS read [0-9a-f]{8} after .*, expected 000003ff$$' \
    'regs_ack_in_reset;+test=review;cfg_ack rose on the cfg_clk edge at [0-9.]+ ns while rst_n had been low for over 20 ns' \
    'regs_rst_at_cfg_bypass;+test=reset_clk +seed=21;cfg_ack rose on the cfg_clk edge at [0-9.]+ ns while rst_n was low or released after the edge before' \
    'regs_ack_stuck;+test=reset_clk +seed=21;cfg_ack not seen at 0 in a [0-9]+-cycle clk reset [0-9.]+ ns before the edge after cfg_ack rose' \
    'regs_request_split;+test=reset_step;cfg_ack did not rise within [0-9]+ cfg_clk edges of the release'

.PHONY: test-bench-cases

# A run without the bench's own verdict line, such as a crash or a time-out,
# fails the target whatever its log holds.
test-bench-cases:
	@rm -rf $(BENCH_CASES_OUT) && mkdir -p $(BENCH_CASES_OUT)/clean
	@status=0; \
	out=$(BENCH_CASES_OUT)/clean; \
	for entry in $(BENCH_CASES); do rest=$${entry#*;}; echo "$${rest%%;*}"; done | sort -u > $$out/plusargs; \
	if ! $(BENCH_CASES_VERILATOR) --Mdir $$out/obj rtl/*.sv > $$out/build.log 2>&1; then \
	    echo "bench build failed on rtl ($$out/build.log)"; status=1; \
	else \
	    while read -r plusargs; do \
	        log=$$out/$$(echo "$$plusargs" | sed 's/+test=//; s/ +seed=/_/').log; \
	        timeout $(BENCH_CASES_TIME_LIMIT) $$out/obj/Vplb_tb $$plusargs > $$log 2>&1; \
	        if [ $$? -eq 0 ] && grep -qx 'BENCH PASS' $$log; then \
	            echo "rtl: $$plusargs: BENCH PASS"; \
	        else \
	            echo "rtl: $$plusargs: no BENCH PASS ($$log)"; status=1; \
	        fi; \
	    done < $$out/plusargs; \
	fi; \
	for entry in $(BENCH_CASES); do \
	    name=$${entry%%;*}; rest=$${entry#*;}; plusargs=$${rest%%;*}; message=$${rest#*;}; \
	    out=$(BENCH_CASES_OUT)/$$name; log=$$out/run.log; \
	    mkdir -p $$out/rtl && cp rtl/*.sv $$out/rtl/; \
	    if ! patch -s -d $$out -p1 -i $(CURDIR)/tests/cases/$$name.patch > $$out/patch.log 2>&1; then \
	        echo "$$name: patch did not apply ($$out/patch.log)"; status=1; continue; \
	    fi; \
	    if ! $(BENCH_CASES_VERILATOR) --Mdir $$out/obj $$out/rtl/*.sv > $$out/build.log 2>&1; then \
	        echo "$$name: bench build failed ($$out/build.log)"; status=1; continue; \
	    fi; \
	    timeout $(BENCH_CASES_TIME_LIMIT) $$out/obj/Vplb_tb $$plusargs > $$log 2>&1; \
	    if [ $$? -eq 0 ] && grep -qx 'BENCH PASS' $$log; then \
	        echo "$$name: bench passed with $$plusargs ($$log)"; status=1; \
	    elif ! grep -q '^BENCH FAIL' $$log; then \
	        echo "$$name: bench ended without a verdict ($$log)"; status=1; \
	    elif ! grep -qE "$$message" $$log; then \
	        echo "$$name: bench failed without the check's message ($$log)"; status=1; \
	    else \
	        echo "$$name: bench failed as it must with $$plusargs: $$(grep -m1 -E "$$message" $$log)"; \
	    fi; \
	done; \
	exit $$status
