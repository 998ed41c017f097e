# own measurements of what sign-off does not judge, on each level's routed
# database, with logs and figures in $(MEASURE)
MEASURE = $(BUILD_DIR)/measure
TILE_MEASURE_DB ?= 6_final.odb
TOP_MEASURE_DB ?= 6_final.odb
MEASURE_CASES = tests/cases

# $(call measure,ORFS,LEVEL,SCRIPT,DATABASE,SETTINGS,SUFFIX) runs one
# script and keeps its FIGURE, NOTE and FAIL lines in LEVEL_SCRIPTSUFFIX.txt
measure = mkdir -p $(MEASURE); \
  $(1) run RUN_SCRIPT=$(CURDIR)/scripts/measure_$(3).tcl LOG_DIR=$(MEASURE) \
    RUN_LOG_NAME_STEM=$(2)_$(3)$(6) ODN_MEASURE_DB=$(4) $(5); \
  status=$$?; \
  grep -E '^(FIGURE|NOTE|FAIL)' $(MEASURE)/$(2)_$(3)$(6).log > $(MEASURE)/$(2)_$(3)$(6).txt; \
  exit $$status

# $(call measure_bad,ORFS,LEVEL,SCRIPT,DATABASE,SETTINGS,SUFFIX) runs it on
# the bad case LEVEL_bad_SCRIPT.tcl, which must fail with every line of its
# .expected file among the FAIL lines
measure_bad = mkdir -p $(MEASURE); \
  case=$(MEASURE_CASES)/$(2)_bad_$(3); \
  if $(1) run RUN_SCRIPT=$(CURDIR)/scripts/measure_$(3).tcl LOG_DIR=$(MEASURE) \
      RUN_LOG_NAME_STEM=$(2)_$(3)$(6)_bad ODN_MEASURE_DB=$(4) ODN_CHECK_CASE=$(CURDIR)/$$case.tcl $(5) \
      > /dev/null 2>&1; then \
    echo "measure_$(3) passed $$case.tcl"; exit 1; \
  fi; \
  while read -r fault; do \
    grep '^FAIL' $(MEASURE)/$(2)_$(3)$(6)_bad.log | grep -qF -- "$$fault" \
      || { echo "measure_$(3) missed: $$fault"; exit 1; }; \
  done < $$case.expected; \
  echo "measure_$(3) rejects $$case.tcl"

TILE_MEASURED = $(TILE)/results/$(TILE_MEASURE_DB)
TOP_MEASURED = $(TOP)/results/$(TOP_MEASURE_DB)

# extracted parasitics, or "placement" to estimate them for a top that is
# not routed yet
TILE_MEASURE_SPEF ?= $(TILE)/results/6_final.spef
TOP_MEASURE_SPEF ?= $(TOP)/results/6_final.spef
TILE_PARASITICS = $(filter-out placement,$(TILE_MEASURE_SPEF))
TOP_PARASITICS = $(filter-out placement,$(TOP_MEASURE_SPEF))

# utilization and die area
tile-measure-utilization: $(TILE_MEASURED)
	@$(call measure,$(TILE_ORFS),odn_tile,utilization,$(TILE_MEASURE_DB))
tile-measure-utilization-bad: $(TILE_MEASURED)
	@$(call measure_bad,$(TILE_ORFS),odn_tile,utilization,$(TILE_MEASURE_DB))
top-measure-utilization: $(TOP_MEASURED)
	@$(call measure,$(TOP_ORFS),odn_top,utilization,$(TOP_MEASURE_DB))
top-measure-utilization-bad: $(TOP_MEASURED)
	@$(call measure_bad,$(TOP_ORFS),odn_top,utilization,$(TOP_MEASURE_DB))

# SLVT share of the standard cells
tile-measure-slvt: $(TILE_MEASURED)
	@$(call measure,$(TILE_ORFS),odn_tile,slvt,$(TILE_MEASURE_DB))
tile-measure-slvt-bad: $(TILE_MEASURED)
	@$(call measure_bad,$(TILE_ORFS),odn_tile,slvt,$(TILE_MEASURE_DB))
top-measure-slvt: $(TOP_MEASURED)
	@$(call measure,$(TOP_ORFS),odn_top,slvt,$(TOP_MEASURE_DB))
top-measure-slvt-bad: $(TOP_MEASURED)
	@$(call measure_bad,$(TOP_ORFS),odn_top,slvt,$(TOP_MEASURE_DB))

# monitor keep-out: no cell, and no wire or via below M7, in the tile and
# over each tile at the top
TILE_KEEPOUT = ODN_TILE_DB=$(TILE_MEASURED)
tile-measure-keepout: $(TILE_MEASURED)
	@$(call measure,$(TILE_ORFS),odn_tile,keepout,$(TILE_MEASURE_DB))
tile-measure-keepout-bad: $(TILE_MEASURED)
	@$(call measure_bad,$(TILE_ORFS),odn_tile,keepout,$(TILE_MEASURE_DB))
top-measure-keepout: $(TOP_MEASURED) $(TILE_MEASURED)
	@$(call measure,$(TOP_ORFS),odn_top,keepout,$(TOP_MEASURE_DB),$(TILE_KEEPOUT))
top-measure-keepout-bad: $(TOP_MEASURED) $(TILE_MEASURED)
	@$(call measure_bad,$(TOP_ORFS),odn_top,keepout,$(TOP_MEASURE_DB),$(TILE_KEEPOUT))

# clock latency and skew at the slow and the fast corner, in the functional
# mode; at the top with the banks' and tiles' clock pins
TILE_CLOCKS = ODN_MEASURE_SPEF=$(TILE_MEASURE_SPEF) ODN_MEASURE_SDC=$(CURDIR)/constraints/odn_tile/func.sdc
TOP_CLOCKS = ODN_MEASURE_SPEF=$(TOP_MEASURE_SPEF) ODN_MEASURE_SDC=$(CURDIR)/constraints/odn_top/func.sdc
tile-measure-clocks: $(TILE_MEASURED) $(TILE_PARASITICS)
	@$(call measure,$(TILE_ORFS),odn_tile,clocks,$(TILE_MEASURE_DB),$(TILE_CLOCKS) CORNERS=slow,_slow)
	@$(call measure,$(TILE_ORFS),odn_tile,clocks,$(TILE_MEASURE_DB),$(TILE_CLOCKS) CORNERS=fast,_fast)
tile-measure-clocks-bad: $(TILE_MEASURED) $(TILE_PARASITICS)
	@$(call measure_bad,$(TILE_ORFS),odn_tile,clocks,$(TILE_MEASURE_DB),$(TILE_CLOCKS) CORNERS=slow,_slow)
top-measure-clocks: $(TOP_MEASURED) $(TOP_PARASITICS)
	@$(call measure,$(TOP_ORFS),odn_top,clocks,$(TOP_MEASURE_DB),$(TOP_CLOCKS) CORNERS=slow,_slow)
	@$(call measure,$(TOP_ORFS),odn_top,clocks,$(TOP_MEASURE_DB),$(TOP_CLOCKS) CORNERS=fast,_fast)
top-measure-clocks-bad: $(TOP_MEASURED) $(TOP_PARASITICS)
	@$(call measure_bad,$(TOP_ORFS),odn_top,clocks,$(TOP_MEASURE_DB),$(TOP_CLOCKS) CORNERS=slow,_slow)

# static IR drop on each rail at 1.25 times the workload's power, with a map
# of each. The tile is fed where the top's M8 straps land on it and the top
# at its bumps, and the top's run adds the tile's drop.
TILE_IR_TOP_DB ?= $(TOP)/results/$(TOP_MEASURE_DB)
TILE_POWER_TABLE ?= $(BUILD_DIR)/signoff/odn_tile/power/instances.tsv
TOP_POWER_TABLE ?= $(BUILD_DIR)/signoff/odn_top/power/instances.tsv
TILE_IR = ODN_POWER_TABLE=$(TILE_POWER_TABLE) ODN_MEASURE_OUT=$(MEASURE) ODN_TOP_DB=$(TILE_IR_TOP_DB) \
  CORNERS=typical
TOP_IR = ODN_POWER_TABLE=$(TOP_POWER_TABLE) ODN_MEASURE_OUT=$(MEASURE) \
  ODN_TOP_SOURCES=$(TOP)/results/power_sources.toml ODN_TILE_IR_FIGURES=$(MEASURE)/odn_tile_ir.txt \
  CORNERS=typical TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
tile-measure-ir: $(TILE_MEASURED) $(TILE_POWER_TABLE) $(TILE_IR_TOP_DB)
	@$(call measure,$(TILE_ORFS),odn_tile,ir,$(TILE_MEASURE_DB),$(TILE_IR))
tile-measure-ir-bad: $(TILE_MEASURED) $(TILE_POWER_TABLE) $(TILE_IR_TOP_DB)
	@$(call measure_bad,$(TILE_ORFS),odn_tile,ir,$(TILE_MEASURE_DB),$(TILE_IR))
top-measure-ir: $(TOP_MEASURED) $(TOP_POWER_TABLE) tile-measure-ir
	@$(call measure,$(TOP_ORFS),odn_top,ir,$(TOP_MEASURE_DB),$(TOP_IR))
top-measure-ir-bad: $(TOP_MEASURED) $(TOP_POWER_TABLE) tile-measure-ir
	@$(call measure_bad,$(TOP_ORFS),odn_top,ir,$(TOP_MEASURE_DB),$(TOP_IR))

# flat timing across the hierarchy in the functional mode, at the slow and
# the fast corner, in OpenSTA: the top's routed netlist with every tile's,
# each level's parasitics on its own instances
TOP_FLAT_NETLIST ?= 6_final.v
TILE_FLAT_NETLIST ?= $(TILE)/results/6_final.v
TOP_FLAT = ODN_ROOT=$(CURDIR) DESIGN_NAME=odn_top RESULTS_DIR=$(TOP)/results \
  ODN_TILE_NETLIST=$(TILE_FLAT_NETLIST) ODN_TILE_SPEF=$(TILE_MEASURE_SPEF) ODN_TOP_SPEF=$(TOP_MEASURE_SPEF) \
  ODN_MEASURE_SDC=$(CURDIR)/constraints/odn_top/func.sdc

# $(call measure_flat,CORNER,CASE) leaves the run's status in $$status. The
# tile's libraries of the corner hold the top's cells too, and the top adds
# the banks'
measure_flat = mkdir -p $(MEASURE); \
  libraries="$$($(TILE_ORFS) print-$(1)_LIB_FILES | sed 's/^$(1)_LIB_FILES://') \
    $$($(TOP_ORFS) print-ADDITIONAL_LIBS | sed 's/^ADDITIONAL_LIBS://')"; \
  corner=$$(echo $(1) | tr A-Z a-z); \
  stem=$(MEASURE)/odn_top_flat_$${corner}$(if $(2),_bad); \
  env $(TOP_FLAT) ODN_MEASURE_DB=$(TOP_FLAT_NETLIST) ODN_MEASURE_CORNER=$$corner ODN_FLAT_LIBS="$$libraries" \
    $(if $(2),ODN_CHECK_CASE=$(CURDIR)/$(2)) \
    sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/measure_flat.tcl > $$stem.log 2>&1; \
  status=$$?; \
  grep -E '^(FIGURE|NOTE|FAIL)' $$stem.log > $$stem.txt

TOP_FLAT_INPUTS = $(TOP)/results/$(TOP_FLAT_NETLIST) $(TILE_FLAT_NETLIST) $(TOP_PARASITICS) $(TILE_PARASITICS)
TOP_FLAT_CASE = $(MEASURE_CASES)/odn_top_bad_flat
# both corners run, and the target fails if either does
top-measure-flat: $(TOP_FLAT_INPUTS)
	@$(call measure_flat,SLOW); cat $$stem.txt; slow=$$status; \
	$(call measure_flat,FAST); cat $$stem.txt; [ $$slow -eq 0 ] && [ $$status -eq 0 ]
top-measure-flat-bad: $(TOP_FLAT_INPUTS)
	@$(call measure_flat,SLOW,$(TOP_FLAT_CASE).tcl); \
	if [ $$status -eq 0 ]; then echo "measure_flat passed $(TOP_FLAT_CASE).tcl"; exit 1; fi; \
	while read -r fault; do \
	  grep '^FAIL' $$stem.txt | grep -qF -- "$$fault" \
	    || { echo "measure_flat missed: $$fault"; exit 1; }; \
	done < $(TOP_FLAT_CASE).expected; \
	echo "measure_flat rejects $(TOP_FLAT_CASE).tcl"

# every measurement, and every one's bad case; make -k runs all of them
# past a failure
TILE_MEASURES = utilization slvt keepout clocks ir
TOP_MEASURES = utilization slvt keepout clocks ir flat
tile-measure: $(addprefix tile-measure-,$(TILE_MEASURES))
top-measure: $(addprefix top-measure-,$(TOP_MEASURES))
tile-measure-bad: $(addsuffix -bad,$(addprefix tile-measure-,$(TILE_MEASURES)))
top-measure-bad: $(addsuffix -bad,$(addprefix top-measure-,$(TOP_MEASURES)))
measure: tile-measure top-measure
measure-bad: tile-measure-bad top-measure-bad

.PHONY: measure measure-bad tile-measure top-measure tile-measure-bad top-measure-bad
.PHONY: $(addprefix tile-measure-,$(TILE_MEASURES)) $(addprefix top-measure-,$(TOP_MEASURES))
.PHONY: $(addsuffix -bad,$(addprefix tile-measure-,$(TILE_MEASURES)) $(addprefix top-measure-,$(TOP_MEASURES)))
