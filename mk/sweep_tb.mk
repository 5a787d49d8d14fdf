# PARTITION BENCH
# plb_sweep alone against the bench's model of the top's side. SWEEP_TB_RTL
# names the folder that holds the partition's sources, so that the bench can
# run on another copy of them; each folder builds into its own directory.
SWEEP_TB_RTL ?= rtl
SWEEP_TB_SEED ?= 1
SWEEP_TB_OUT = build/sweep_tb/$(subst /,-,$(SWEEP_TB_RTL))
SWEEP_TB_SOURCES = $(addprefix $(SWEEP_TB_RTL)/,plb_clock_gate.sv plb_lane.sv plb_lanes.sv plb_lenc.sv \
    plb_mbist.sv plb_sched.sv plb_sram_256x64.sv plb_sweep.sv plb_wload.sv)
SWEEP_TB_CELLS = $(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v))
SWEEP_TB_BENCH = tb/plb_fault_pkg.sv tb/plb_tb_pkg.sv tb/models/fakeram_256x64.sv tb/plb_sweep_tb.sv

.PHONY: test-sweep-done

test-sweep-done:
	@mkdir -p $(SWEEP_TB_OUT)
	@verilator --binary --timing --assert --timescale 1ns/1ps -j 3 -Wno-fatal --top-module plb_sweep_tb \
	    --Mdir $(SWEEP_TB_OUT)/obj -o Vplb_sweep_tb $(SWEEP_TB_BENCH) $(SWEEP_TB_SOURCES) $(SWEEP_TB_CELLS) \
	    > $(SWEEP_TB_OUT)/build.log 2>&1 || { tail -30 $(SWEEP_TB_OUT)/build.log; exit 1; }
	@$(SWEEP_TB_OUT)/obj/Vplb_sweep_tb +seed=$(SWEEP_TB_SEED) > $(SWEEP_TB_OUT)/run.log 2>&1; \
	    status=$$?; cat $(SWEEP_TB_OUT)/run.log; \
	    test $$status -eq 0 && grep -qx 'BENCH PASS' $(SWEEP_TB_OUT)/run.log

# The bench on the partition with done no longer waiting for the loader,
# which must fail on an answer owed at the rise of ctl_done
SWEEP_TB_CASE = build/sweep_tb/case/rtl

.PHONY: test-sweep-done-case

test-sweep-done-case:
	@rm -rf $(SWEEP_TB_CASE) && mkdir -p $(SWEEP_TB_CASE)
	@cp rtl/*.sv $(SWEEP_TB_CASE)/
	@patch -s -d $(SWEEP_TB_CASE)/.. -p1 < tests/cases/sweep_done_early.patch
	@if $(MAKE) --no-print-directory test-sweep-done SWEEP_TB_RTL=$(SWEEP_TB_CASE) > $(SWEEP_TB_CASE)/../bench.log 2>&1; then \
	    echo "partition bench passed with done not waiting for the loader ($(SWEEP_TB_CASE)/../bench.log)"; exit 1; \
	fi
	@if ! grep -q 'ctl_done rose with .* owed' $(SWEEP_TB_CASE)/../bench.log; then \
	    echo "partition bench failed without naming an answer owed ($(SWEEP_TB_CASE)/../bench.log)"; exit 1; \
	fi
	@grep -m1 'ctl_done rose with' $(SWEEP_TB_CASE)/../bench.log
	@echo "partition bench failed with done not waiting for the loader, as it must"
