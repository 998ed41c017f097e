NUM_CORES ?= 4
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow

BUILD_DIR = $(abspath $(BUILD))
TOOLS := $(shell yosys -V) $(shell openroad -version)

# ORFS overwrites DONT_USE_CELLS from its platform, so it is given here.
# DFFHQx4 has no scan twin, and the scan flops and clock gates are placed by
# the flow, never chosen by synthesis or repair; only the top's slew stages
# let their setup repair size a scan flop or change its threshold
# (flow/odn_top/eco_slew.tcl).
DONT_USE_ASAP7 = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS on one level: $(call orfs,LEVEL,DONT_USE). Its steps are given as
# goals of one make, so they must run one at a time.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD_DIR)/$(1) \
  RESULTS_DIR=$(BUILD_DIR)/$(1)/results \
  LOG_DIR=$(BUILD_DIR)/$(1)/logs \
  REPORTS_DIR=$(BUILD_DIR)/$(1)/reports \
  OBJECTS_DIR=$(BUILD_DIR)/$(1)/objects \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(2)"

# a stage's own checks: $(call check_stage,LEVEL,DONT_USE,STAGE,DATABASE)
check_stage = $(call orfs,$(1),$(2)) run \
  RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl \
  RUN_LOG_NAME_STEM=check_$(3) \
  ODN_CHECK_STAGE=$(3) \
  ODN_CHECK_DB=$(4)

.PHONY: all ci
all: tile-place
ci: ci-bench tile-ci ci-early ci-fourstate mutant-proofs mutant-proofs-bad copy-proofs copy-proofs-bad mbist-control-proof mbist-control-proof-bad snapshot-proof snapshot-proof-bad
	@echo "ci: 12 passed, 0 failed"

.PHONY: FORCE
FORCE:

# tile
TILE = $(BUILD_DIR)/odn_tile
TILE_ORFS = $(call orfs,odn_tile,$(DONT_USE_ASAP7))
TILE_SETTINGS = $(TOOLS) $(DONT_USE_ASAP7)
TILE_CONFIG = flow/odn_tile/config.mk flow/odn_tile/flow.sdc $(wildcard constraints/odn_tile/*.sdc) \
  views/odn_monitor.lef $(wildcard views/odn_monitor_*.lib)
TILE_FLOW = $(TILE_CONFIG) flow/odn_tile/setup.tcl $(wildcard flow/lib/*.tcl) \
  scripts/check_flow.tcl

.PHONY: tile-synth tile-floorplan tile-place tile-ci tile-check-floorplan tile-check-test tile-clean
.PHONY: tile-cts tile-grt tile-route tile-eco tile-final tile-check-routed tile-views tile-images

$(TILE)/synth.hash: FORCE
	@scripts/stamp.sh $@ "$(TILE_SETTINGS)" $(TILE_CONFIG) \
	  $$($(TILE_ORFS) print-VERILOG_FILES | sed 's/^VERILOG_FILES://') $(wildcard rtl/*.vh)

$(TILE)/synth.done: $(TILE)/synth.hash
	$(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(call check_stage,odn_tile,$(DONT_USE_ASAP7),synth,1_synth.odb)
	cp $(TILE)/synth.hash $@

$(TILE)/floorplan.hash: $(TILE)/synth.done FORCE
	@scripts/stamp.sh $@ "$$(cat $<)" $(TILE_FLOW) flow/odn_tile/floorplan.tcl flow/odn_tile/pdn.tcl \
	  flow/odn_tile/scan_flops.tcl

$(TILE)/floorplan.done: $(TILE)/floorplan.hash
	$(TILE_ORFS) do-floorplan
	$(call check_stage,odn_tile,$(DONT_USE_ASAP7),floorplan,2_floorplan.odb)
	cp $(TILE)/floorplan.hash $@

$(TILE)/place.hash: $(TILE)/floorplan.done FORCE
	@scripts/stamp.sh $@ "$$(cat $<)" $(TILE_FLOW) flow/odn_tile/supply.tcl flow/odn_tile/global_place.tcl \
	  flow/odn_tile/scan_chains.tcl

$(TILE)/place.done: $(TILE)/place.hash
	$(TILE_ORFS) do-place
	$(call check_stage,odn_tile,$(DONT_USE_ASAP7),place,3_place.odb)
	cp $(TILE)/place.hash $@

# a stage's checks and figures, each mode and corner in a session of its
# own: $(call tile_report,STAGE,DATABASE,SDC:CORNER ...). The flow's own
# mode times the scan links of the gated registers, which shift cannot.
TILE_TIMING = constraints/odn_tile/func.sdc:slow constraints/odn_tile/func.sdc:fast \
  constraints/odn_tile/shift.sdc:fast flow/odn_tile/flow.sdc:fast
tile_report = for timing in $(3); do \
  sdc=$${timing%:*}; corner=$${timing\#*:}; mode=$$(basename $$sdc .sdc); \
  $(TILE_ORFS) $(4) run RUN_SCRIPT=$(CURDIR)/flow/odn_tile/report.tcl \
    RUN_LOG_NAME_STEM=report_$(1)_$${mode}_$${corner} CORNERS=$$corner \
    ODN_CHECK_STAGE=$(1) ODN_CHECK_DB=$(2) ODN_CHECK_SDC=$(CURDIR)/$$sdc || exit 1; \
  done

$(TILE)/cts.hash: $(TILE)/place.done FORCE
	@scripts/stamp.sh $@ "$$(cat $<)" $(TILE_FLOW) flow/odn_tile/clock.tcl flow/odn_tile/report.tcl

$(TILE)/cts.done: $(TILE)/cts.hash
	$(TILE_ORFS) do-cts
	$(call tile_report,cts,4_cts.odb,$(TILE_TIMING))
	cp $(TILE)/cts.hash $@

# global route with the tile's wire correction ahead of its repair, and hold
# repaired again after it
TILE_GRT_HOOKS = flow/odn_tile/grt_rc.tcl flow/odn_tile/grt_hold.tcl
TILE_GRT_SETTINGS = PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/odn_tile/grt_rc.tcl \
  POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/odn_tile/grt_hold.tcl
$(TILE)/grt.hash: $(TILE)/cts.done FORCE
	@scripts/stamp.sh $@ "$$(cat $<) $(TILE_GRT_HOOKS)" $(TILE_FLOW) flow/odn_tile/report.tcl $(TILE_GRT_HOOKS)

$(TILE)/grt.done: $(TILE)/grt.hash
	$(TILE_ORFS) $(TILE_GRT_SETTINGS) do-5_1_grt
	$(call tile_report,grt,5_1_grt.odb,$(TILE_TIMING))
	cp $(TILE)/grt.hash $@

$(TILE)/route.hash: $(TILE)/grt.done FORCE
	@scripts/stamp.sh $@ "$$(cat $<)" $(TILE_FLOW) flow/odn_tile/report.tcl

$(TILE)/route.done: $(TILE)/route.hash
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call tile_report,route,5_2_route.odb,constraints/odn_tile/func.sdc:slow)
	cp $(TILE)/results/5_route.odb $(TILE)/results/5_route_routed.odb
	cp $(TILE)/route.hash $@

# slew and setup repair on the routed tile, with SLVT cells offered. Not in
# the chain: in three runs the detailed router, started again on the
# repaired database, stopped on a scan flop's SE pin with no access point
# (DRT-1231), and in the last one it routed every net again and counted
# 503,143 violations at 30% of its first pass (runs/tile_eco.rst).
TILE_ROUTED_ORFS = $(TILE_ORFS) ASAP7_USE_VT="RVT LVT SLVT"
$(TILE)/eco.hash: $(TILE)/route.done FORCE
	@scripts/stamp.sh $@ "$$(cat $<)" $(TILE_FLOW) flow/odn_tile/eco.tcl

$(TILE)/eco.done: $(TILE)/eco.hash
	$(TILE_ROUTED_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/odn_tile/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(TILE)/eco.hash $@

$(TILE)/final.hash: $(TILE)/route.done FORCE
	@scripts/stamp.sh $@ "$$(cat $<)" $(TILE_FLOW) flow/odn_tile/report.tcl

$(TILE)/final.done: $(TILE)/final.hash
	$(TILE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(call tile_report,final,6_final.odb,$(TILE_TIMING))
	cp $(TILE)/final.hash $@

# floorplan and scan targets on the routed tile
tile-check-routed: $(TILE)/final.done
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=floorplan_targets_routed ODN_CHECK_DB=6_final.odb ODN_SCAN=1

# views for the top, each Liberty file from a session with its corner alone.
# VIEWS_INPUT_SLEW (ps) is the data inputs' slew at which the Liberty views'
# setup constraints are taken, and each data input's max_transition in them
# (flow/views.tcl); the hand-off views use it too.
VIEWS_INPUT_SLEW = 150
TILE_VIEWS = $(TILE)/views
$(TILE)/views.hash: $(TILE)/final.done FORCE
	@scripts/stamp.sh $@ "$$(cat $<) $(VIEWS_INPUT_SLEW)" flow/views.tcl

$(TILE)/views.done: $(TILE)/views.hash
	mkdir -p $(TILE_VIEWS)
	for corner in slow typical fast; do \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner ODN_VIEWS=$(TILE_VIEWS) ODN_VIEWS_INPUT_SLEW=$(VIEWS_INPUT_SLEW) || exit 1; \
	done
	cp $(TILE)/results/6_final.gds $(TILE_VIEWS)/odn_tile.gds
	cp $(TILE)/results/6_final.v $(TILE_VIEWS)/odn_tile.v
	cp $(TILE)/results/6_final.spef $(TILE_VIEWS)/odn_tile.spef
	cp $(TILE)/results/scan_chains.txt $(TILE_VIEWS)/odn_tile_scan_chains.txt
	cp $(TILE)/views.hash $@

# layout pictures of the placed and the routed tile
TILE_IMAGES = $(TILE)/images
LAYOUT_COLOURS = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
$(TILE)/images.done: $(TILE)/final.done scripts/layout_image.py
	mkdir -p $(TILE_IMAGES)
	$(TILE_ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=placed_def \
	  ODB_FILE=$(TILE)/results/3_place.odb DEF_FILE=$(TILE)/results/3_place.def
	klayout -zz -r scripts/layout_image.py -rd tech=$(TILE)/objects/klayout.lyt -rd layers=$(LAYOUT_COLOURS) \
	  -rd cells="$$($(TILE_ORFS) print-GDS_FILES | sed 's/^GDS_FILES://')" \
	  -rd layout=$(TILE)/results/3_place.def -rd image=$(TILE_IMAGES)/odn_tile_placed.png
	klayout -zz -r scripts/layout_image.py -rd tech=$(TILE)/objects/klayout.lyt -rd layers=$(LAYOUT_COLOURS) \
	  -rd layout=$(TILE)/results/6_final.gds -rd image=$(TILE_IMAGES)/odn_tile_routed.png
	touch $@

tile-synth: $(TILE)/synth.done
tile-floorplan: $(TILE)/floorplan.done
tile-place: $(TILE)/place.done
tile-cts: $(TILE)/cts.done
tile-grt: $(TILE)/grt.done
tile-route: $(TILE)/route.done
tile-eco: $(TILE)/eco.done
tile-final: $(TILE)/final.done
tile-views: $(TILE)/views.done
tile-images: $(TILE)/images.done

# floorplan and scan targets on the placed tile; the chains are stitched
# after global placement, so they are judged too
SCAN ?= 1
TILE_CHECK_FLOORPLAN = $(TILE_ORFS) run \
  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
  ODN_CHECK_DB=3_place.odb \
  ODN_SCAN=$(SCAN)
TILE_BAD_CASE = tests/cases/odn_tile_bad_floorplan

tile-check-floorplan: $(TILE)/place.done
	$(TILE_CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=floorplan_targets

# the check must reject a known bad floorplan, each fault by name
tile-check-test: $(TILE)/place.done
	@if $(TILE_CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=floorplan_targets_bad \
	    ODN_CHECK_CASE=$(CURDIR)/$(TILE_BAD_CASE).tcl > /dev/null 2>&1; then \
	  echo "the floorplan check passed $(TILE_BAD_CASE).tcl"; exit 1; fi
	@while read -r fault; do \
	  grep '^FAIL' $(TILE)/logs/floorplan_targets_bad.log | grep -qF -- "$$fault" \
	    || { echo "the floorplan check missed: $$fault"; exit 1; }; \
	done < $(TILE_BAD_CASE).expected
	@echo "the floorplan check rejects $(TILE_BAD_CASE).tcl"

tile-ci: tile-check-floorplan tile-check-test

tile-clean:
	rm -rf $(TILE)
include flow/odn_top/top.mk
include scripts/checks.mk
include scripts/measure.mk
include scripts/formal.mk
include flow/handoff.mk

# every level to GDS, the signoff command on each, and the project's own
# checks, with a table of times and verdicts in build/signoff_summary.rst.
# TILE_NUM_CORES, if given, sets the threads of the tile's build alone.
TILE_NUM_CORES ?= $(NUM_CORES)
.PHONY: signoff
signoff:
	NUM_CORES=$(NUM_CORES) TILE_NUM_CORES=$(TILE_NUM_CORES) MAKE="$(MAKE)" scripts/signoff_all.sh

# CI: bench, coverage and mutants at both levels, early sign-off at both levels, and the
# four-state reset simulation with its bad case
CI_OUT = $(BUILD)/ci

.PHONY: ci-bench ci-early ci-fourstate fourstate fourstate-bad fourstate-netlist

ci-bench:
	signoff run signoff/odn_tile.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(CI_OUT)/odn_tile
	signoff run signoff/odn_top.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(CI_OUT)/odn_top

ci-early: $(TILE)/place.done $(TOP)/synth.v
	signoff run signoff/odn_tile.toml --early $(BUILD)/odn_tile/results/3_place.odb --out $(CI_OUT)/odn_tile.early
	signoff run signoff/odn_top.toml --early $(BUILD)/odn_top/synth.v --out $(CI_OUT)/odn_top.early

ci-fourstate: fourstate fourstate-bad

fourstate:
	scripts/fourstate.sh
	scripts/fourstate.sh --tck-stopped --level odn_top

fourstate-bad:
	scripts/fourstate.sh --bad

# the same on the final netlists of both levels
fourstate-netlist:
	scripts/fourstate.sh --netlist
	scripts/fourstate.sh --netlist --tck-stopped --level odn_top
