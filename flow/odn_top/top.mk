# top, on the tile's abstract and timing views
TOP = $(BUILD_DIR)/odn_top
ODN_TILE_VIEWS ?= $(BUILD_DIR)/odn_tile/views
TOP_ORFS = $(call orfs,odn_top,$(DONT_USE_ASAP7)) ODN_TILE_VIEWS=$(ODN_TILE_VIEWS)
TOP_SETTINGS = $(TOOLS) $(DONT_USE_ASAP7)
TOP_CONFIG = flow/odn_top/config.mk flow/odn_top/flow.sdc $(wildcard constraints/odn_top/*.sdc)
TOP_FLOW = $(TOP_CONFIG) flow/odn_top/setup.tcl flow/odn_top/check.tcl $(wildcard flow/lib/*.tcl) \
  $(wildcard $(ODN_TILE_VIEWS)/odn_tile*)
TOP_MODES = func mbist shift
TOP_CORNERS = slow fast

# each mode's constraints on a stage's database, in sessions of their own:
# $(call top_check,STAGE,DATABASE)
top_check = for mode in $(TOP_MODES); do \
  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/odn_top/check.tcl RUN_LOG_NAME_STEM=check_$(1)_$$mode \
    ODN_CHECK_STAGE=$(1) ODN_CHECK_DB=$(2) ODN_CHECK_MODE=$$mode || exit 1; \
  done

# the same checks with the stage's figures, each mode at each corner in a
# session of its own: $(call top_report,STAGE,DATABASE)
top_report = for mode in $(TOP_MODES); do for corner in $(TOP_CORNERS); do \
  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/odn_top/check.tcl RUN_LOG_NAME_STEM=check_$(1)_$${mode}_$$corner \
    CORNERS=$$corner ODN_CHECK_STAGE=$(1) ODN_CHECK_DB=$(2) ODN_CHECK_MODE=$$mode || exit 1; \
  done; done

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-eco-slew top-eco-slew-2 top-final top-images top-check-test top-ci-early top-clean

$(TOP)/synth.hash: FORCE
	@scripts/stamp.sh $@ "$(TOP_SETTINGS)" $(TOP_CONFIG) \
	  $$($(TOP_ORFS) print-VERILOG_FILES | sed 's/^VERILOG_FILES://') $(wildcard rtl/*.vh)

# synthesis alone, with the tile a black box, for CI's early sign-off run
$(TOP)/synth.v: $(TOP)/synth.hash
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	cp $(TOP)/results/1_2_yosys.v $@

# synth.v is remade only when the stamp's content changes; the flow's own
# files are stamped from the floorplan on
$(TOP)/synth.done: $(TOP)/synth.v
	$(TOP_ORFS) do-1_synth
	$(call top_check,synth,1_synth.odb)
	cp $(TOP)/synth.hash $@

$(TOP)/floorplan.hash: $(TOP)/synth.done FORCE
	@scripts/stamp.sh $@ "$$(cat $<)" $(TOP_FLOW) flow/odn_top/floorplan.tcl flow/odn_top/pdn.tcl flow/odn_top/grid_edges.tcl \
	  flow/odn_top/scan_flops.tcl

$(TOP)/floorplan.done: $(TOP)/floorplan.hash
	$(TOP_ORFS) do-floorplan
	$(call top_check,floorplan,2_floorplan.odb)
	cp $(TOP)/floorplan.hash $@

$(TOP)/place.hash: $(TOP)/floorplan.done FORCE
	@scripts/stamp.sh $@ "$$(cat $<)" $(TOP_FLOW) flow/odn_top/scan_chains.tcl flow/odn_top/supply.tcl

$(TOP)/place.done: $(TOP)/place.hash
	$(TOP_ORFS) do-place
	$(call top_report,place,3_place.odb)
	cp $(TOP)/results/3_place.odb $(TOP)/placed.odb
	cp $(TOP)/place.hash $@

$(TOP)/cts.hash: $(TOP)/place.done FORCE
	@scripts/stamp.sh $@ "$$(cat $<)" $(TOP_FLOW) flow/odn_top/pre_cts.tcl flow/odn_top/clock.tcl flow/odn_top/balance.tcl \
	  flow/odn_top/leaf_gates.tcl

$(TOP)/cts.done: $(TOP)/cts.hash
	$(TOP_ORFS) do-cts
	$(call top_report,cts,4_cts.odb)
	cp $(TOP)/cts.hash $@

# Global routing, then repair on its parasitics in a session of its own and
# a fresh global route (flow/odn_top/grt_repair.tcl). In the flow's own
# stage the incremental update after repair did not end in 35 minutes in one
# build (829 buffers on 402 nets) and stopped with GRT-0228 in a trial
# (runs/top_route.rst, runs/top_clock_trial.rst). Buffer removal is kept out
# of that repair: in its first trial it took out 144 of the slew buffers on
# the write data nets to the banks, which then reached 925 ps. Setup is
# repaired with 30 ps of margin, because the scan ports between the west edge
# and the far tiles lost about 50 ps from global to detailed routing.
TOP_GRT_SETTINGS = SKIP_INCREMENTAL_REPAIR=1
TOP_GRT_REPAIR_SETTINGS = SKIP_BUFFER_REMOVAL=1 SETUP_SLACK_MARGIN=30
$(TOP)/grt.hash: $(TOP)/cts.done FORCE
	@scripts/stamp.sh $@ "$$(cat $<) $(TOP_GRT_SETTINGS) $(TOP_GRT_REPAIR_SETTINGS)" $(TOP_FLOW) \
	  flow/odn_top/grt.tcl flow/odn_top/grt_balance.tcl flow/odn_top/grt_repair.tcl flow/odn_top/balance.tcl flow/odn_top/supply.tcl

$(TOP)/grt.done: $(TOP)/grt.hash
	$(TOP_ORFS) $(TOP_GRT_SETTINGS) do-5_1_grt
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/odn_top/grt_balance.tcl RUN_LOG_NAME_STEM=5_1_grt_balance
	$(TOP_ORFS) $(TOP_GRT_REPAIR_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/odn_top/grt_repair.tcl \
	  RUN_LOG_NAME_STEM=5_1_grt_repair
	$(call top_report,grt,5_1_grt.odb)
	cp $(TOP)/grt.hash $@

$(TOP)/route.hash: $(TOP)/grt.done FORCE
	@scripts/stamp.sh $@ "$$(cat $<)" $(TOP_FLOW)

# the routed database is checked before fill, as at the tile: the fill cells'
# supply pins are joined only in the final stage
$(TOP)/route.done: $(TOP)/route.hash
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/odn_top/check.tcl RUN_LOG_NAME_STEM=check_route_func \
	  ODN_CHECK_STAGE=route ODN_CHECK_DB=5_2_route.odb ODN_CHECK_MODE=func
	cp $(TOP)/results/5_route.odb $(TOP)/results/5_route_routed.odb
	cp $(TOP)/route.hash $@

# Slew, setup and hold repair on the routed top, timed on its own
# extraction; the design is then routed again from a fresh global route
# (odn::eco_reroute in flow/odn_top/eco_steps.tcl). It writes 5_route.odb again from
# 5_route_routed.odb (flow/odn_top/eco.tcl). On build e6 it took sign-off's
# hold misses from 81 endpoints to 2 and the slew pins from 18 to none
# (runs/top_closure.rst). A hold margin of 25 ps in place of the flow's 10
# changed 8,373 cells instead of 785 and left setup at -259.8 ps and hold at
# -18.9 ps after routing every net again (flow's figures, build e6b), so
# the stage keeps the flow's margin. Setup is repaired once more at a margin
# of ODN_ECO_SETUP_MARGIN ps on every path but the scan links, here and in
# the slew stage (odn::eco_setup_margin in flow/odn_top/eco_steps.tcl).
TOP_ECO_SETUP_MARGIN = ODN_ECO_SETUP_MARGIN=10
TOP_ECO_SETTINGS = $(TOP_ECO_SETUP_MARGIN)
$(TOP)/eco.hash: $(TOP)/route.done FORCE
	@scripts/stamp.sh $@ "$$(cat $<) $(TOP_ECO_SETTINGS)" $(TOP_FLOW) flow/odn_top/eco.tcl flow/odn_top/eco_steps.tcl

$(TOP)/eco.done: $(TOP)/eco.hash
	$(TOP_ORFS) $(TOP_ECO_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/odn_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(TOP)/results/5_route.odb $(TOP)/results/5_4_eco.odb
	cp $(TOP)/eco.hash $@

# Slew repair on the ECO's routes, timed on their extraction, and the
# design routed again (flow/odn_top/eco_slew.tcl), twice: the
# second run on the first one's routes, with a hold margin. Each writes
# 5_route.odb again, the first from 5_4_eco.odb and the second from
# 5_5_eco_slew.odb.
TOP_ECO_SLEW_SETTINGS = ODN_ECO_SLEW_INPUT=5_4_eco.odb ODN_ECO_SLEW_HOLD_MARGIN=0 $(TOP_ECO_SETUP_MARGIN)
$(TOP)/eco_slew.hash: $(TOP)/eco.done FORCE
	@scripts/stamp.sh $@ "$$(cat $<) $(TOP_ECO_SLEW_SETTINGS)" $(TOP_FLOW) flow/odn_top/eco_slew.tcl flow/odn_top/eco_steps.tcl

$(TOP)/eco_slew.done: $(TOP)/eco_slew.hash
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/odn_top/eco_slew.tcl RUN_LOG_NAME_STEM=5_5_eco_slew $(TOP_ECO_SLEW_SETTINGS)
	cp $(TOP)/results/5_route.odb $(TOP)/results/5_5_eco_slew.odb
	cp $(TOP)/eco_slew.hash $@

TOP_ECO_SLEW_2_SETTINGS = ODN_ECO_SLEW_INPUT=5_5_eco_slew.odb ODN_ECO_SLEW_HOLD_MARGIN=5 $(TOP_ECO_SETUP_MARGIN)
$(TOP)/eco_slew_2.hash: $(TOP)/eco_slew.done FORCE
	@scripts/stamp.sh $@ "$$(cat $<) $(TOP_ECO_SLEW_2_SETTINGS)" $(TOP_FLOW) flow/odn_top/eco_slew.tcl flow/odn_top/eco_steps.tcl

$(TOP)/eco_slew_2.done: $(TOP)/eco_slew_2.hash
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/odn_top/eco_slew.tcl RUN_LOG_NAME_STEM=5_6_eco_slew $(TOP_ECO_SLEW_2_SETTINGS)
	cp $(TOP)/eco_slew_2.hash $@

$(TOP)/final.hash: $(TOP)/eco_slew_2.done FORCE
	@scripts/stamp.sh $@ "$$(cat $<)" $(TOP_FLOW)

$(TOP)/final.done: $(TOP)/final.hash
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(call top_report,final,6_final.odb)
	cp $(TOP)/final.hash $@

# layout pictures of the placed and the routed top
TOP_IMAGES = $(TOP)/images
$(TOP)/images.done: $(TOP)/final.done $(TILE)/images.done scripts/layout_image.py scripts/placement_image.py
	mkdir -p $(TOP_IMAGES)
	$(TOP_ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=placed_def \
	  ODB_FILE=$(TOP)/results/3_place.odb DEF_FILE=$(TOP)/results/3_place.def
	klayout -zz -r scripts/layout_image.py -rd tech=$(TOP)/objects/klayout.lyt -rd layers=$(LAYOUT_COLOURS) \
	  -rd cells="$$($(TOP_ORFS) print-GDS_FILES | sed 's/^GDS_FILES://')" \
	  -rd layout=$(TOP)/results/3_place.def -rd image=$(TOP_IMAGES)/odn_top_placed.png
	klayout -zz -r scripts/layout_image.py -rd tech=$(TOP)/objects/klayout.lyt -rd layers=$(LAYOUT_COLOURS) \
	  -rd layout=$(TOP)/results/6_final.gds -rd image=$(TOP_IMAGES)/odn_top_routed.png
	klayout -zz -r scripts/placement_image.py -rd def=$(TOP)/results/3_place.def \
	  -rd lefs="$$($(TOP_ORFS) print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*://') views/odn_monitor.lef" \
	  -rd tile_def=$(TILE)/results/3_place.def -rd image=$(TOP_IMAGES)/odn_top_placed_full.png
	touch $@

top-images: $(TOP)/images.done

# the scan checks must reject known bad stitching on the placed top, each
# fault by name
TOP_BAD_SCAN = tests/cases/odn_top_bad_scan
top-check-test: $(TOP)/place.done
	@if $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/odn_top/check.tcl RUN_LOG_NAME_STEM=check_place_bad_scan \
	    CORNERS=slow ODN_CHECK_STAGE=place ODN_CHECK_DB=3_place.odb ODN_CHECK_MODE=func \
	    ODN_CHECK_CASE=$(CURDIR)/$(TOP_BAD_SCAN).tcl > /dev/null 2>&1; then \
	  echo "the top checks passed $(TOP_BAD_SCAN).tcl"; exit 1; fi
	@while read -r fault; do \
	  grep '^FAIL' $(TOP)/logs/check_place_bad_scan.log | grep -qF -- "$$fault" \
	    || { echo "the top checks missed: $$fault"; exit 1; }; \
	done < $(TOP_BAD_SCAN).expected
	@echo "the top checks reject $(TOP_BAD_SCAN).tcl"
top-ci-early: $(TOP)/synth.v
top-synth: $(TOP)/synth.done
top-floorplan: $(TOP)/floorplan.done
top-place: $(TOP)/place.done
top-cts: $(TOP)/cts.done
top-grt: $(TOP)/grt.done
top-route: $(TOP)/route.done
top-eco: $(TOP)/eco.done
top-eco-slew: $(TOP)/eco_slew.done
top-eco-slew-2: $(TOP)/eco_slew_2.done
top-final: $(TOP)/final.done

top-clean:
	rm -rf $(TOP)
