# netlist simulations
CHECKS = $(BUILD_DIR)/checks
TILE_NETLIST ?= $(BUILD)/odn_tile/views/odn_tile.v
TILE_SCAN_CHAINS ?= $(BUILD)/odn_tile/views/odn_tile_scan_chains.txt
TOP_NETLIST ?= $(BUILD)/odn_top/results/6_final.v
TOP_SCAN_CHAINS ?= $(BUILD)/odn_top/results/scan_chains.txt
SIM_TIMEOUT ?= 7200

.PHONY: scan-shift-tile scan-shift-tile-bad scan-shift-top scan-shift-top-bad
.PHONY: mbist-netlist mbist-netlist-bad

# cell models
# The kit has models for RVT only, and renamed copies stand in for the LVT
# and SLVT cells, which share their logic. Flop and latch outputs get 10 ps,
# because the zero-delay clock tree would otherwise let a flop late in the
# tree take the new value of one early in it.
KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(CHECKS)/models

$(CELL_MODELS)/models.done:
	rm -rf $(CELL_MODELS)
	mkdir -p $(CELL_MODELS)
	for flavor in R L SL; do \
	  for file in $(KIT_CELLS)/asap7sc7p5t_*_RVT_*.v $(KIT_CELLS)/empty.v; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" -e 's/^\([[:space:]]*\)buf (Q/\1buf #(0.01) (Q/' \
	      $$file > $(CELL_MODELS)/$$(basename $$file .v)_$$flavor.v || exit 1; \
	  done; \
	done
	touch $@

NETLIST_MODELS = $(CELL_MODELS)/*.v tests/cases/fakeram_256x128.v tb/odn_monitor_model.sv

# scan shift: $(call scan_shift,LEVEL,NAME,GENERATOR ARGUMENTS)
SCAN_TILE_ARGUMENTS = --tile-netlist $(TILE_NETLIST) --tile-chains $(TILE_SCAN_CHAINS)
SCAN_TOP_ARGUMENTS = $(SCAN_TILE_ARGUMENTS) --top-netlist $(TOP_NETLIST) --top-chains $(TOP_SCAN_CHAINS)

scan_shift = work=$(CHECKS)/$(2); rm -rf $$work; mkdir -p $$work; \
  python3 scripts/scan_shift.py --level $(1) --out $$work $(3) > $$work/setup.log || { cat $$work/setup.log; exit 1; }; \
  iverilog -g2012 -s odn_scan_shift_tb $(if $(filter top,$(1)),-DODN_SCAN_TOP) -I $$work \
    -o $$work/shift.vvp -c $$work/netlists.f tests/scan_shift/odn_scan_shift_tb.v $(NETLIST_MODELS) \
    > $$work/compile.log 2>&1 || { grep -v 'sorry: ifnone' $$work/compile.log | head -20; \
    echo "FAIL scan shift does not compile"; exit 1; }; \
  start=$$(date +%s); \
  timeout $(SIM_TIMEOUT) vvp -n $$work/shift.vvp > $$work/shift.log 2>&1 || echo "FAIL simulation status $$?" >> $$work/shift.log; \
  grep -v 'finish called' $$work/shift.log; \
  echo "simulation time $$(($$(date +%s) - start)) s"

# the run passes only with every chain in the summary and none failing
scan_shift_passed = grep -q "^scan shift: $$(grep -c '^chain' $(CHECKS)/$(1)/setup.log) passed, 0 failed$$" \
  $(CHECKS)/$(1)/shift.log

# the bad run must fail on exactly the chains in the case's expected list
scan_shift_rejects = if $(call scan_shift_passed,$(1)); then echo "scan shift passed $(2).txt"; exit 1; fi; \
  grep '^FAIL chain' $(CHECKS)/$(1)/shift.log | cut -d ' ' -f 3 | tr -d : | sort > $(CHECKS)/$(1)/failed; \
  sort $(2).expected | diff - $(CHECKS)/$(1)/failed > /dev/null || { \
    echo "scan shift failed chains $$(echo $$(cat $(CHECKS)/$(1)/failed)), expected $$(echo $$(cat $(2).expected))"; exit 1; }; \
  echo "scan shift rejects $(2).txt"

scan-shift-tile: $(CELL_MODELS)/models.done
	@$(call scan_shift,tile,scan_shift_tile,$(SCAN_TILE_ARGUMENTS))
	@$(call scan_shift_passed,scan_shift_tile)

scan-shift-tile-bad: $(CELL_MODELS)/models.done
	@$(call scan_shift,tile,scan_shift_tile_bad,$(SCAN_TILE_ARGUMENTS) --bad tests/cases/scan_shift_tile_bad.txt)
	@$(call scan_shift_rejects,scan_shift_tile_bad,tests/cases/scan_shift_tile_bad)

scan-shift-top: $(CELL_MODELS)/models.done
	@$(call scan_shift,top,scan_shift_top,$(SCAN_TOP_ARGUMENTS))
	@$(call scan_shift_passed,scan_shift_top)

scan-shift-top-bad: $(CELL_MODELS)/models.done
	@$(call scan_shift,top,scan_shift_top_bad,$(SCAN_TOP_ARGUMENTS) --bad tests/cases/scan_shift_top_bad.txt)
	@$(call scan_shift_rejects,scan_shift_top_bad,tests/cases/scan_shift_top_bad)

# memory BIST on the top netlist with the tile's routed netlist in all eight
# places (about 25 minutes in Icarus). The stuck-cell case tests the BIST
# logic and the banks, which are the top's, so it takes the tiles from the
# RTL (about 7 minutes).
MBIST_TILES ?= $(TILE_NETLIST)
MBIST_RTL_TILES = $(addprefix rtl/,odn_tile.v odn_tile_fill.v odn_stage.v odn_xbar.v odn_tile_ctrl.v odn_clock_gate.v)
MBIST_BAD_TILES ?= $(MBIST_RTL_TILES)
MBIST_STUCK_BANK = 5

# $(call mbist,NAME,RAM MODEL,TILES,PLUSARGS)
mbist = work=$(CHECKS)/$(1); rm -rf $$work; mkdir -p $$work; \
  for file in $(TOP_NETLIST) $(3); do \
    [ -f $$file ] || { echo "FAIL $$file is missing"; exit 1; }; \
  done; \
  iverilog -g2012 -s odn_mbist_tb -I rtl -o $$work/mbist.vvp tests/mbist/odn_mbist_tb.v $(TOP_NETLIST) \
    $(3) $(filter-out tests/cases/fakeram_256x128.v,$(NETLIST_MODELS)) $(2) \
    > $$work/compile.log 2>&1 || { grep -v 'sorry: ifnone' $$work/compile.log | head -20; \
    echo "FAIL memory BIST does not compile"; exit 1; }; \
  start=$$(date +%s); \
  timeout $(SIM_TIMEOUT) vvp -n $$work/mbist.vvp $(4) > $$work/mbist.log 2>&1 || echo "FAIL simulation status $$?" >> $$work/mbist.log; \
  grep -v 'finish called' $$work/mbist.log; \
  echo "simulation time $$(($$(date +%s) - start)) s"

mbist-netlist: $(CELL_MODELS)/models.done
	@echo "memory BIST tiles: $(MBIST_TILES)"
	@$(call mbist,mbist,tests/cases/fakeram_256x128.v,$(MBIST_TILES))
	@grep -q '^mbist: 8 passed, 0 failed$$' $(CHECKS)/mbist/mbist.log

# one stuck cell in one bank, which must fail that bank alone
mbist-netlist-bad: $(CELL_MODELS)/models.done
	@echo "memory BIST tiles: $(MBIST_BAD_TILES)"
	@$(call mbist,mbist_bad,tests/cases/fakeram_256x128_stuck.v,$(MBIST_BAD_TILES),+stuck_ram=g_bank[$(MBIST_STUCK_BANK)].)
	@log=$(CHECKS)/mbist_bad/mbist.log; \
	if grep -q '^mbist: 8 passed' $$log; then echo "memory BIST passed the stuck cell"; exit 1; fi; \
	[ "$$(grep -c '^stuck cell' $$log)" = 1 ] || { echo "the stuck cell is not in exactly one bank"; exit 1; }; \
	[ "$$(grep '^FAIL bank' $$log)" = "FAIL bank $(MBIST_STUCK_BANK)" ] \
	  || { echo "memory BIST does not fail bank $(MBIST_STUCK_BANK) alone"; exit 1; }; \
	grep -q '^mbist: 7 passed, 1 failed$$' $$log || { echo "memory BIST summary is wrong"; exit 1; }; \
	echo "memory BIST rejects the stuck cell in bank $(MBIST_STUCK_BANK)"
