# HAND-OFF
# What chip integration takes of each level, gathered in build/handoff/LEVEL:
# GDS, LEF, Liberty at SS, TT and FF, the final netlist, its SPEF, the SDC of
# each mode and the BIST and scan map, with a manifest and SHA-256 sums. The
# partition's folder also holds its budgets as the top sees them: arrival and
# required times at its pins, each mode at SS and FF.
HANDOFF_LEVELS = plb_sweep plb_top
HANDOFF_OUT = build/handoff
HANDOFF_MODES = func shift mbist
HANDOFF_BUDGET_CORNERS = SS FF
HANDOFF_BUDGETS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_BUDGET_CORNERS),build/plb_top/budgets/$(mode)_$(corner).txt))
HANDOFF_COLLECT = tclsh scripts/handoff_collect.tcl

.PHONY: handoff test-handoff

# The top's map takes the partitions' macros and chains from the
# partition's own map.
build/plb_top/bist_scan_map.txt: build/plb_sweep/bist_scan_map.txt

# PARTITION BUDGETS
# One session a mode and corner, on the top's final database
build/plb_top/budgets/%.txt: build/plb_top/6_final.odb $(plb_top_VIEWS) scripts/handoff_budgets.tcl \
    $(foreach level,plb_top plb_sweep,$(foreach mode,$(HANDOFF_MODES),constraints/$(level).$(mode).sdc))
	@mkdir -p $(@D) build/plb_top/logs
	@echo "plb_top: budgets $*"
	@BLOCK=plb_top BUILD=build/plb_top MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	    $(OPENROAD) scripts/handoff_budgets.tcl > build/plb_top/logs/budgets_$*.log 2>&1 \
	    || { tail -20 build/plb_top/logs/budgets_$*.log; exit 1; }

handoff: $(foreach level,$(HANDOFF_LEVELS),$(level)-gds $(level)-views $(level)-map) $(HANDOFF_BUDGETS)
	@LEVEL=plb_sweep BUILD=build/plb_sweep TOP_BUILD=build/plb_top OUT=$(HANDOFF_OUT)/plb_sweep $(HANDOFF_COLLECT)
	@LEVEL=plb_top BUILD=build/plb_top OUT=$(HANDOFF_OUT)/plb_top $(HANDOFF_COLLECT)

# Each case edits the gathered files of a level, and the gathering must
# fail on exactly what the case names.
test-handoff: handoff
	@missed=0; for case in tests/cases/handoff_*.tcl; do \
	    level=$$(sed -n 's/^set case_level \(.*\)$$/\1/p' $$case); \
	    expected=$$(sed -n 's/^set expected_failure {\(.*\)}$$/\1/p' $$case); \
	    log=$(HANDOFF_OUT)/$$(basename $$case .tcl).log; \
	    top=$$([ "$$level" = plb_sweep ] && echo build/plb_top); \
	    LEVEL=$$level BUILD=build/$$level TOP_BUILD=$$top OUT=$(HANDOFF_OUT)/cases/$$level CASE=$$case \
	        $(HANDOFF_COLLECT) > $$log 2>&1; \
	    status=$$?; \
	    if [ -z "$$expected" ]; then \
	        echo "$$case names no expected failure"; missed=$$((missed + 1)); \
	    elif [ $$status -eq 0 ]; then \
	        echo "handoff passed on $$case"; missed=$$((missed + 1)); \
	    elif ! grep -qxF "FAIL handoff $$level: $$expected" $$log; then \
	        echo "handoff did not fail on '$$expected' with $$case, see $$log"; missed=$$((missed + 1)); \
	    else \
	        echo "handoff failed on '$$expected' with $$case, as it must"; \
	    fi; \
	done; \
	rm -rf $(HANDOFF_OUT)/cases; \
	exit $$missed
