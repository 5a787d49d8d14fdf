THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS = yosys

.DEFAULT_GOAL := ci-flow
.DELETE_ON_ERROR:
.PHONY: FORCE ci-flow test-check-floorplan bumps signoff test-check-constraints-plb_sweep test-check-constraints-plb_top

# A stage is redone when the hash of its inputs changes, not their dates.
# Each stamp holds the hashes of the stage's scripts and of the previous
# stage's output, and is rewritten only when that content changes.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A constraint that matches nothing is an error in every stage.
define openroad_stage
	@mkdir -p build/$(1)/logs
	@echo "$(1): $(2)"
	@BLOCK=$(1) BUILD=build/$(1) $(OPENROAD) flow/$(2).tcl > build/$(1)/logs/$(2).log 2>&1 \
	    || { tail -40 build/$(1)/logs/$(2).log; exit 1; }
	@! grep -E '\[WARNING STA-[0-9]+\].* not found' build/$(1)/logs/$(2).log
endef

FLOW_COMMON = flow/kit.tcl flow/common.tcl

# STAGES
# $(1) is the level. Its RTL list is written by its own synthesis; before the
# first one every RTL file counts.
define level_rules
$(1)_CONFIG = flow/$(1)/config.tcl
$(1)_SDC = constraints/$(1).func.sdc

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-pins $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final $(1)-gds $(1)-image $(1)-check $(1)-map

$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_1_floorplan.odb
$(1)-pdn: build/$(1)/2_2_pdn.odb
$(1)-pins: build/$(1)/2_3_pins.odb
$(1)-place: build/$(1)/3_1_place.odb
$(1)-cts: build/$(1)/4_1_cts.odb
$(1)-grt: build/$(1)/5_1_grt.odb
$(1)-route: build/$(1)/5_2_route.odb
$(1)-eco: build/$(1)/5_3_eco.odb
$(1)-final: build/$(1)/6_final.odb
$(1)-gds: build/$(1)/6_final.gds
$(1)-map: build/$(1)/bist_scan_map.txt

$(1)_SYNTH_INPUTS = flow/kit.tcl flow/synth.tcl $$($(1)_CONFIG)

build/$(1)/stamps/synth: FORCE
	$$(call stamp,$$(or $$(shell cat build/$(1)/rtl_files 2>/dev/null),$$(wildcard rtl/*.sv)) $$($(1)_SYNTH_INPUTS))

# The stamp is rewritten from the RTL list that synthesis found, so that the
# first run is not repeated for a shorter list.
build/$(1)/1_synth.v: build/$(1)/stamps/synth
	@mkdir -p build/$(1)/logs
	@echo "$(1): synth"
	@BLOCK=$(1) BUILD=build/$(1) $$(YOSYS) -c flow/synth.tcl > build/$(1)/logs/synth.log 2>&1 \
	    || { tail -40 build/$(1)/logs/synth.log; exit 1; }
	@sha256sum $$$$(cat build/$(1)/rtl_files) $$($(1)_SYNTH_INPUTS) > $$<
	@touch $$@

build/$(1)/stamps/floorplan: build/$(1)/1_synth.v $$($(1)_VIEWS) FORCE
	$$(call stamp,$$< $$(FLOW_COMMON) flow/floorplan.tcl flow/scan_replace.tcl flow/$(1)/floorplan.tcl $$($(1)_CONFIG) $$($(1)_SDC) $$($(1)_VIEWS))

build/$(1)/2_1_floorplan.odb: build/$(1)/stamps/floorplan
	$$(call openroad_stage,$(1),floorplan)

build/$(1)/stamps/pdn: build/$(1)/2_1_floorplan.odb FORCE
	$$(call stamp,$$< $$(FLOW_COMMON) $$($(1)_CONFIG) $$($(1)_SDC) flow/pdn.tcl flow/$(1)/pdn.tcl)

build/$(1)/2_2_pdn.odb: build/$(1)/stamps/pdn
	$$(call openroad_stage,$(1),pdn)

build/$(1)/stamps/pins: build/$(1)/2_2_pdn.odb FORCE
	$$(call stamp,$$< $$(FLOW_COMMON) $$($(1)_CONFIG) $$($(1)_SDC) flow/pins.tcl flow/$(1)/pins.tcl)

build/$(1)/2_3_pins.odb: build/$(1)/stamps/pins
	$$(call openroad_stage,$(1),pins)

build/$(1)/stamps/place: build/$(1)/2_3_pins.odb FORCE
	$$(call stamp,$$< $$(FLOW_COMMON) $$($(1)_CONFIG) $$($(1)_SDC) flow/place.tcl flow/scan_stitch.tcl $$(wildcard flow/$(1)/place.tcl))

build/$(1)/3_1_place.odb: build/$(1)/stamps/place
	$$(call openroad_stage,$(1),place)

build/$(1)/stamps/cts: build/$(1)/3_1_place.odb $$($(1)_TAP_TABLES) FORCE
	$$(call stamp,$$< $$(FLOW_COMMON) $$($(1)_CONFIG) $$($(1)_SDC) flow/cts.tcl flow/$(1)/clock.tcl $$($(1)_TAP_TABLES))

build/$(1)/4_1_cts.odb: build/$(1)/stamps/cts
	$$(call openroad_stage,$(1),cts)

build/$(1)/stamps/grt: build/$(1)/4_1_cts.odb FORCE
	$$(call stamp,$$< $$(FLOW_COMMON) $$($(1)_CONFIG) $$($(1)_SDC) flow/grt.tcl $$(wildcard flow/$(1)/grt.tcl))

build/$(1)/5_1_grt.odb: build/$(1)/stamps/grt
	$$(call openroad_stage,$(1),grt)

build/$(1)/stamps/route: build/$(1)/5_1_grt.odb FORCE
	$$(call stamp,$$< $$(FLOW_COMMON) $$($(1)_CONFIG) $$($(1)_SDC) flow/route.tcl)

build/$(1)/5_2_route.odb: build/$(1)/stamps/route
	$$(call openroad_stage,$(1),route)

build/$(1)/stamps/eco: build/$(1)/5_2_route.odb $$($(1)_TAP_TABLES) FORCE
	$$(call stamp,$$< $$(FLOW_COMMON) $$($(1)_CONFIG) $$($(1)_SDC) flow/eco.tcl flow/eco_rounds.tcl flow/eco_last.tcl flow/$(1)/eco.tcl $$($(1)_TAP_TABLES))

build/$(1)/5_3_eco.odb: build/$(1)/stamps/eco
	$$(call openroad_stage,$(1),eco)

# The final database comes from the ECO. LEVEL_FINAL_FROM=5_2_route writes
# it from the detailed route instead, for a sign-off run that shows what the
# ECO has to mend when there is no time for its full reroute.
$(1)_FINAL_FROM ?= $$(or $$($(1)_FINAL_DEFAULT),5_3_eco)

build/$(1)/stamps/final: build/$(1)/$$($(1)_FINAL_FROM).odb FORCE
	$$(call stamp,$$< $$(FLOW_COMMON) $$($(1)_CONFIG) $$($(1)_SDC) flow/final.tcl)

build/$(1)/6_final.odb: export FINAL_FROM = $$($(1)_FINAL_FROM)
build/$(1)/6_final.odb: build/$(1)/stamps/final
	$$(call openroad_stage,$(1),final)

# GDS
# The technology file names every LEF by its full path, so that the DEF's
# vias are found wherever it lies.
build/$(1)/klayout.lyt: $$(KIT_LYT) FORCE
	@mkdir -p $$(@D)
	@$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(KIT_LYT) --output $$@.new \
	    --lef-files $$(KIT_LEFS) $$($(1)_LEFS) --reference-dir $$(abspath build/$(1)) > /dev/null
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/6_final.gds: build/$(1)/6_final.odb build/$(1)/klayout.lyt $$($(1)_GDS) $$(if $$($(1)_BLOCK_GDS),$$($(1)_BLOCK_GDS) flow/merge_block_gds.py)
	@echo "$(1): gds"
	@GDS_ALLOW_EMPTY='$$($(1)_GDS_EMPTY)' klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/6_final.def \
	    -rd in_files="$$(KIT_GDS) $$($(1)_GDS)" -rd seal_file= -rd out_file=build/$(1)/6_final.tmp.gds \
	    -rd tech_file=build/$(1)/klayout.lyt -rd layer_map= \
	    -r $$(FLOW_HOME)/util/def2stream.py > build/$(1)/logs/gds.log 2>&1 \
	    || { tail -20 build/$(1)/logs/gds.log; exit 1; }
	@! grep -E '^\[(ERROR|WARNING)\]' build/$(1)/logs/gds.log | grep -v 'Matches GDS_ALLOW_EMPTY'
	@$$(if $$($(1)_BLOCK_GDS),$$(PYTHON_EXE) flow/merge_block_gds.py build/$(1)/6_final.tmp.gds $$($(1)_BLOCK_GDS) \
	    build/$(1)/6_final.tmp.gds $$(KIT_GDS) >> build/$(1)/logs/gds.log 2>&1 || { tail -5 build/$(1)/logs/gds.log; exit 1; })
	@mv build/$(1)/6_final.tmp.gds $$@

# The BIST and scan map, from the final database and the mode constraints
build/$(1)/bist_scan_map.txt: build/$(1)/6_final.odb scripts/scan_map.tcl $$(wildcard constraints/$(1).*.sdc)
	@BLOCK=$(1) BUILD=build/$(1) STAGE=6_final $$(OPENROAD) scripts/scan_map.tcl > build/$(1)/logs/scan_map.log 2>&1 \
	    || { tail -20 build/$(1)/logs/scan_map.log; exit 1; }

$(1)-image: build/$(1)/3_1_place.png

# The placed design against the floorplan and scan targets
$(1)-check: build/$(1)/3_1_place.odb
	@BLOCK=$(1) BUILD=build/$(1) $$(OPENROAD) scripts/check_floorplan.tcl > build/$(1)/logs/check_floorplan.log 2>&1; \
	    status=$$$$?; grep -E '^(PASS|FAIL)|failed$$$$' build/$(1)/logs/check_floorplan.log; exit $$$$status

build/$(1)/%.png: build/$(1)/%.odb flow/image.tcl
	@BLOCK=$(1) BUILD=build/$(1) STAGE=$$* QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-root \
	    $$(OPENROAD) flow/image.tcl > build/$(1)/logs/image.log 2>&1 || { tail -20 build/$(1)/logs/image.log; exit 1; }
endef

# The partition's views for the top, from its routed database, one corner a
# session.
plb_top_VIEWS = build/plb_sweep/views/plb_sweep.lef \
    build/plb_sweep/views/plb_sweep_SS.lib \
    build/plb_sweep/views/plb_sweep_TT.lib \
    build/plb_sweep/views/plb_sweep_FF.lib

# The partition's insertion delay against its clock pin's slew, which the
# top's taps are tuned to, is written with each timing view.
plb_top_TAP_TABLES = $(foreach corner,SS TT FF,build/plb_sweep/views/plb_sweep_$(corner).latency)

build/plb_sweep/views/plb_sweep_%.latency: build/plb_sweep/views/plb_sweep_%.lib
	@test -f $@

# KIT FILES FOR THE GDS
PYTHON_EXE ?= python3
KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LYT = $(KIT_DIR)/KLayout/asap7.lyt
KIT_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS = $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The fakerams have no layout, and the kit's GDS leaves out a few flop cells
# that the design does not use.
GDS_EMPTY = fakeram.*|fakeregfile.*|DFFHQN[VH][24].*

plb_sweep_LEFS = $(KIT_DIR)/lef/fakeram_256x64.lef
plb_sweep_GDS =
plb_top_LEFS = $(foreach name,fakeram_256x64 fakeram7_256x256 fakeregfile_128x64,$(KIT_DIR)/lef/$(name).lef) \
    $(abspath build/plb_sweep/views/plb_sweep.lef)
plb_top_GDS =

# The top streams its partition as an empty cell and then merges the
# partition's own GDS in under that name.
plb_top_BLOCK_GDS = build/plb_sweep/6_final.gds
plb_sweep_GDS_EMPTY = $(GDS_EMPTY)
plb_top_GDS_EMPTY = $(GDS_EMPTY)|plb_sweep


$(eval $(call level_rules,plb_sweep))
$(eval $(call level_rules,plb_top))

# VIEWS
# Each level's physical view and its timing views, from its routed database,
# one corner a session.
define view_rules
.PHONY: $(1)-views
$(1)-views: build/$(1)/views/$(1).lef $(foreach corner,SS TT FF,build/$(1)/views/$(1)_$(corner).lib)

build/$(1)/stamps/views: build/$(1)/6_final.odb FORCE
	$$(call stamp,$$< $$(FLOW_COMMON) flow/views.tcl constraints/$(1).func.sdc)

build/$(1)/views/$(1).lef: build/$(1)/stamps/views
	@mkdir -p $$(@D) build/$(1)/logs
	@echo "$(1): views"
	@BLOCK=$(1) BUILD=build/$(1) VIEW=lef $$(OPENROAD) flow/views.tcl \
	    > build/$(1)/logs/views.lef.log 2>&1 || { tail -40 build/$(1)/logs/views.lef.log; exit 1; }

build/$(1)/views/$(1)_%.lib: build/$(1)/stamps/views
	@mkdir -p $$(@D) build/$(1)/logs
	@echo "$(1): $$* view"
	@BLOCK=$(1) BUILD=build/$(1) VIEW=$$* TIMING_VIEW=1 $$(OPENROAD) flow/views.tcl \
	    > build/$(1)/logs/views.$$*.log 2>&1 || { tail -40 build/$(1)/logs/views.$$*.log; exit 1; }
	@! grep -E '\[WARNING STA-[0-9]+\].* not found' build/$(1)/logs/views.$$*.log
endef

$(eval $(call view_rules,plb_sweep))
$(eval $(call view_rules,plb_top))

include mk/handoff.mk

# CHECKS
# The check must fail on each deliberately wrong setting, on the item that
# the case names.
test-check-floorplan: build/plb_sweep/3_1_place.odb
	@for case in tests/cases/check_floorplan_*.tcl; do \
	    log=build/plb_sweep/logs/$$(basename $$case .tcl).log; \
	    expected=$$(sed -n 's/^set expected_failure {\(.*\)}$$/\1/p' $$case); \
	    if BLOCK=plb_sweep BUILD=build/plb_sweep CHECK_CASE=$$case $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; then \
	        echo "check_floorplan passed on $$case"; exit 1; \
	    elif ! grep -qF "FAIL $$expected" $$log; then \
	        echo "check_floorplan did not report '$$expected' on $$case"; exit 1; \
	    else \
	        echo "check_floorplan failed on $$case, as it must"; \
	    fi; \
	done

# The placement stage's constraint check must pass on the stitched netlist
# and fail on the case's undriven scan input, naming that pin.
test-check-constraints-plb_sweep test-check-constraints-plb_top: test-check-constraints-%: build/%/3_1_place.odb
	@mkdir -p build/$*/logs; log=build/$*/logs/check_constraints; \
	if ! BLOCK=$* BUILD=build/$* $(OPENROAD) scripts/check_constraints.tcl > $$log.log 2>&1; then \
	    echo "constraint check failed on $*'s placement ($$log.log)"; exit 1; \
	fi; \
	if BLOCK=$* BUILD=build/$* CHECK_CASE=tests/cases/constraints_undriven_si.tcl $(OPENROAD) scripts/check_constraints.tcl > $$log.case.log 2>&1; then \
	    echo "constraint check passed with an undriven scan input ($$log.case.log)"; exit 1; \
	fi; \
	pin=$$(sed -n 's/^CASE undriven //p' $$log.case.log); \
	if [ -z "$$pin" ] || ! grep -qxF "  $$pin" $$log.case.log; then \
	    echo "constraint check did not name the undriven scan input ($$log.case.log)"; exit 1; \
	fi; \
	echo "constraint check passed on $*'s placement and failed on $$pin left undriven, as it must"

# The partition through global placement, with the floorplan and constraint checks
ci-flow:
	$(MAKE) THREADS=$(THREADS) plb_sweep-place
	$(MAKE) THREADS=$(THREADS) plb_sweep-check
	$(MAKE) THREADS=$(THREADS) test-check-floorplan
	$(MAKE) THREADS=$(THREADS) test-check-constraints-plb_sweep

clean-%:
	rm -rf build/$*

include ci.mk mk/gatesim.mk mk/checks.mk mk/integration.mk mk/sweep_tb.mk mk/bench_cases.mk

# POWER SOURCES
# The top's bump grid, as signoff's feed points, from its power grid
bumps: build/plb_top/2_2_pdn.odb scripts/bump_sources.tcl
	@BLOCK=plb_top BUILD=build/plb_top $(OPENROAD) scripts/bump_sources.tcl > build/plb_top/logs/bumps.log 2>&1 \
	    || { tail -20 build/plb_top/logs/bumps.log; exit 1; }
	@grep -E 'bumps' build/plb_top/logs/bumps.log

# SIGN-OFF
# Both levels from their sources to GDS, the sign-off command at each level,
# the hand-off views, then the project's own checks. Every part runs, and any failure fails it.
SIGNOFF_OWN = scan-sim-plb_sweep scan-sim-plb_top xcheck-plb_sweep xcheck-plb_top targets flat-timing \
    plb_sweep-check plb_top-check clock-targets \
    test-scan-sim test-xcheck test-targets test-flat-timing test-handoff test-check-floorplan test-check-constraints-plb_top test-clock-targets

signoff:
	@status=0; \
	    $(MAKE) THREADS=$(THREADS) plb_sweep-gds plb_sweep-views plb_sweep-map || status=1; \
	    signoff run signoff/plb_sweep.toml -j $(THREADS) || status=1; \
	    $(MAKE) THREADS=$(THREADS) plb_top-gds plb_top-map bumps || status=1; \
	    signoff run signoff/plb_top.toml -j $(THREADS) || status=1; \
	    $(MAKE) THREADS=$(THREADS) handoff || status=1; \
	    for check in $(SIGNOFF_OWN); do $(MAKE) THREADS=$(THREADS) $$check || status=1; done; \
	    exit $$status
