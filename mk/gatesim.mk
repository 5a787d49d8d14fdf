# GATE-LEVEL SIMULATION
# Scan shift through every chain of a level, and each level's control
# outputs after reset from unknown flops. Each runs on a level's final
# netlist unless its GATESIM_NETLIST_ variable names another, such as
# build/sim/LEVEL/3_1_place.v, which the rule below writes from the placed
# database. The chain lengths come from the level's BIST and scan map.
# GATESIM_OUT takes the logs and run folders elsewhere.
GATESIM_NETLIST_plb_sweep ?= build/plb_sweep/6_final.v
GATESIM_NETLIST_plb_top ?= build/plb_top/6_final.v
GATESIM_MAP_plb_sweep ?= build/plb_sweep/bist_scan_map.txt
GATESIM_MAP_plb_top ?= build/plb_top/bist_scan_map.txt
GATESIM_OUT ?= build/sim
GATESIM_TIME_LIMIT ?= 1200
GATESIM_SCAN = tclsh scripts/scan_shift_sim.tcl
GATESIM_XCHECK = tclsh scripts/xcheck_sim.tcl
GATESIM_XCHECK_SWEEP = tclsh scripts/xcheck_sweep_sim.tcl
GATESIM_SWEEP_INPUTS = $(GATESIM_NETLIST_plb_sweep) $(GATESIM_MAP_plb_sweep)
GATESIM_TOP_INPUTS = $(GATESIM_NETLIST_plb_top) $(GATESIM_NETLIST_plb_sweep)

.PHONY: scan-sim-plb_sweep scan-sim-plb_top xcheck-plb_sweep xcheck-plb_top test-scan-sim test-xcheck

# The final stage writes its netlist beside its database.
build/%/6_final.v: build/%/6_final.odb ;

build/sim/%/3_1_place.v: build/%/3_1_place.odb scripts/gatesim_netlist.tcl
	@mkdir -p $(@D)
	@DB=$< NETLIST=$@ openroad -no_init -no_splash -exit -threads 2 scripts/gatesim_netlist.tcl \
	    > $(@D)/gatesim_netlist.log 2>&1 || { tail -20 $(@D)/gatesim_netlist.log; exit 1; }

scan-sim-plb_sweep: $(GATESIM_SWEEP_INPUTS)
	@mkdir -p $(GATESIM_OUT)/plb_sweep
	@LEVEL=plb_sweep NETLIST=$(GATESIM_NETLIST_plb_sweep) SCAN_MAP=$(GATESIM_MAP_plb_sweep) \
	    OUT=$(GATESIM_OUT)/plb_sweep/scan TIME_LIMIT=$(GATESIM_TIME_LIMIT) \
	    $(GATESIM_SCAN) > $(GATESIM_OUT)/plb_sweep/scan.log 2>&1; \
	    status=$$?; cat $(GATESIM_OUT)/plb_sweep/scan.log; exit $$status

# The top's run takes the partition's netlist for its four copies, and the
# partition's map for the chains that pass through them.
scan-sim-plb_top: $(GATESIM_TOP_INPUTS) $(GATESIM_MAP_plb_top) $(GATESIM_MAP_plb_sweep)
	@mkdir -p $(GATESIM_OUT)/plb_top
	@LEVEL=plb_top NETLIST=$(GATESIM_NETLIST_plb_top) SCAN_MAP=$(GATESIM_MAP_plb_top) \
	    PARTITION_NETLIST=$(GATESIM_NETLIST_plb_sweep) PARTITION_SCAN_MAP=$(GATESIM_MAP_plb_sweep) \
	    OUT=$(GATESIM_OUT)/plb_top/scan TIME_LIMIT=$(GATESIM_TIME_LIMIT) \
	    $(GATESIM_SCAN) > $(GATESIM_OUT)/plb_top/scan.log 2>&1; \
	    status=$$?; cat $(GATESIM_OUT)/plb_top/scan.log; exit $$status

xcheck-plb_sweep: $(GATESIM_NETLIST_plb_sweep)
	@mkdir -p $(GATESIM_OUT)/plb_sweep
	@NETLIST=$(GATESIM_NETLIST_plb_sweep) OUT=$(GATESIM_OUT)/plb_sweep/xcheck TIME_LIMIT=$(GATESIM_TIME_LIMIT) \
	    $(GATESIM_XCHECK_SWEEP) > $(GATESIM_OUT)/plb_sweep/xcheck.log 2>&1; \
	    status=$$?; cat $(GATESIM_OUT)/plb_sweep/xcheck.log; exit $$status

xcheck-plb_top: $(GATESIM_TOP_INPUTS)
	@mkdir -p $(GATESIM_OUT)/plb_top
	@NETLIST=$(GATESIM_NETLIST_plb_top) PARTITION_NETLIST=$(GATESIM_NETLIST_plb_sweep) \
	    OUT=$(GATESIM_OUT)/plb_top/xcheck TIME_LIMIT=$(GATESIM_TIME_LIMIT) \
	    $(GATESIM_XCHECK) > $(GATESIM_OUT)/plb_top/xcheck.log 2>&1; \
	    status=$$?; cat $(GATESIM_OUT)/plb_top/xcheck.log; exit $$status

# CHECKS OF THE CHECKS
# Each case must make its check fail on exactly the chains or outputs that
# the case names.
test-scan-sim: $(GATESIM_SWEEP_INPUTS)
	@mkdir -p $(GATESIM_OUT)/plb_sweep
	@for case in tests/cases/scan_*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    log=$(GATESIM_OUT)/plb_sweep/$$name.log; \
	    expected=$$(sed -n 's/^set expected_failure {\(.*\)}$$/\1/p' $$case); \
	    if LEVEL=plb_sweep NETLIST=$(GATESIM_NETLIST_plb_sweep) SCAN_MAP=$(GATESIM_MAP_plb_sweep) \
	        OUT=$(GATESIM_OUT)/plb_sweep/$$name TIME_LIMIT=$(GATESIM_TIME_LIMIT) CASE=$$case \
	        $(GATESIM_SCAN) > $$log 2>&1; then \
	        echo "scan shift passed on $$case"; exit 1; \
	    elif ! grep -qxF "FAIL scan shift plb_sweep: $$expected" $$log; then \
	        tail -5 $$log; echo "scan shift did not fail on exactly '$$expected' on $$case"; exit 1; \
	    else \
	        grep -F "$$expected " $$log | grep -F FAIL; \
	        echo "scan shift failed on $$case, as it must"; \
	    fi; \
	done

# A case names its level with case_level; the top's cases have none.
test-xcheck: $(GATESIM_TOP_INPUTS)
	@mkdir -p $(GATESIM_OUT)/plb_top $(GATESIM_OUT)/plb_sweep
	@for case in tests/cases/xcheck_*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    level=$$(sed -n 's/^set case_level \(.*\)$$/\1/p' $$case); \
	    level=$${level:-plb_top}; \
	    log=$(GATESIM_OUT)/$$level/$$name.log; \
	    expected=$$(sed -n 's/^set expected_failure {\(.*\)}$$/\1/p' $$case); \
	    case $$level in \
	        plb_top) NETLIST=$(GATESIM_NETLIST_plb_top) PARTITION_NETLIST=$(GATESIM_NETLIST_plb_sweep) \
	            OUT=$(GATESIM_OUT)/plb_top/$$name TIME_LIMIT=$(GATESIM_TIME_LIMIT) CASE=$$case \
	            $(GATESIM_XCHECK) > $$log 2>&1;; \
	        plb_sweep) NETLIST=$(GATESIM_NETLIST_plb_sweep) \
	            OUT=$(GATESIM_OUT)/plb_sweep/$$name TIME_LIMIT=$(GATESIM_TIME_LIMIT) CASE=$$case \
	            $(GATESIM_XCHECK_SWEEP) > $$log 2>&1;; \
	        *) echo "unknown level $$level in $$case"; exit 1;; \
	    esac; \
	    if [ $$? -eq 0 ]; then \
	        echo "xcheck $$level passed on $$case"; exit 1; \
	    elif ! grep -qxF "FAIL xcheck $$level: $$expected" $$log; then \
	        tail -5 $$log; echo "xcheck $$level did not fail on exactly '$$expected' on $$case"; exit 1; \
	    else \
	        echo "xcheck $$level failed on $$case on $$expected, as it must"; \
	    fi; \
	done
