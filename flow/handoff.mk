# hand-off views of both levels for chip integration, from the routed
# databases and the parasitics that sign-off extracted. They are written to
# HANDOFF.partial, which becomes HANDOFF only when every view and the
# manifest are in it.
HANDOFF ?= $(BUILD_DIR)/handoff
HANDOFF_WORK = $(HANDOFF).partial
HANDOFF_LOGS = $(HANDOFF_WORK)/logs
HANDOFF_PARASITICS = $(BUILD_DIR)/signoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_SPEF = slow:SS typical:TT fast:FF

# inputs of each level
handoff_inputs = $(addprefix $(BUILD_DIR)/$(1)/results/,6_final.odb 6_final.gds 6_final.v 6_final.spef) \
  $(BUILD_DIR)/$(1)/logs/6_1_merge.log signoff/$(1).toml \
  $(addprefix $(HANDOFF_PARASITICS)/$(1)/parasitics/,SS.spef TT.spef FF.spef)
HANDOFF_INPUTS = $(call handoff_inputs,odn_tile) $(call handoff_inputs,odn_top) \
  $(addprefix $(ODN_TILE_VIEWS)/odn_tile,.lef .gds _slow.lib _typical.lib _fast.lib)

# the top's flow has no typical corner, so the hand-off gives it one
TOP_HANDOFF_ORFS = $(TOP_ORFS) \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(ODN_TILE_VIEWS)/odn_tile_typical.lib'

# one level's views: $(call handoff_level,ORFS,LEVEL). Each Liberty corner
# is written in a session of its own, because with several corners loaded
# the fast model takes the slow clock-to-output times. The models are timed
# in the functional mode, where the flow's own models for the top leave the
# scan controls free.
define handoff_level
for corner in $(HANDOFF_CORNERS); do \
  $(1) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=$(2)_views_$$corner LOG_DIR=$(HANDOFF_LOGS) \
    CORNERS=$$corner ODN_VIEWS=$(HANDOFF_WORK)/$(2) ODN_VIEWS_SDC=$(CURDIR)/constraints/$(2)/func.sdc \
    ODN_VIEWS_INPUT_SLEW=$(VIEWS_INPUT_SLEW) || exit 1; \
done
$(1) run RUN_SCRIPT=$(CURDIR)/flow/lvs_netlist.tcl RUN_LOG_NAME_STEM=$(2)_lvs_netlist LOG_DIR=$(HANDOFF_LOGS) \
  ODN_LVS_NETLIST=$(HANDOFF_WORK)/$(2)/$(2)_lvs.v
cp $(BUILD_DIR)/$(2)/results/6_final.v $(HANDOFF_WORK)/$(2)/$(2).v
cp $(BUILD_DIR)/$(2)/results/6_final.gds $(HANDOFF_WORK)/$(2)/$(2).gds
for corner in $(HANDOFF_SPEF); do \
  cp $(HANDOFF_PARASITICS)/$(2)/parasitics/$${corner#*:}.spef $(HANDOFF_WORK)/$(2)/$(2)_$${corner%:*}.spef || exit 1; \
done
endef

.PHONY: handoff
handoff:
	@missing=0; \
	for input in $(HANDOFF_INPUTS); do \
	  [ -f $$input ] || { echo "handoff: $$input is missing"; missing=1; }; \
	done; \
	exit $$missing
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_LOGS)

# constraints by mode, as sign-off reads them
	scripts/handoff_sdc.py signoff/odn_tile.toml odn_tile $(HANDOFF_WORK)/odn_tile
	scripts/handoff_sdc.py signoff/odn_top.toml odn_top $(HANDOFF_WORK)/odn_top

	$(call handoff_level,$(TILE_ORFS),odn_tile)

# The top's GDS and abstract were made with the tile views in ODN_TILE_VIEWS,
# so those must be the routed tile's own, or the set would not agree.
	@cmp -s $(HANDOFF_WORK)/odn_tile/odn_tile.lef $(ODN_TILE_VIEWS)/odn_tile.lef \
	  || { echo "handoff: $(ODN_TILE_VIEWS)/odn_tile.lef, which the top was built on, differs from the routed tile's"; exit 1; }
	@cmp -s $(HANDOFF_WORK)/odn_tile/odn_tile.gds $(ODN_TILE_VIEWS)/odn_tile.gds \
	  || { echo "handoff: $(ODN_TILE_VIEWS)/odn_tile.gds, which the top merged, differs from the routed tile's"; exit 1; }

	$(call handoff_level,$(TOP_HANDOFF_ORFS),odn_top)

	scripts/handoff_manifest.py $(HANDOFF_WORK) \
	  --level odn_tile $(TILE)/results/6_final.odb $(TILE)/logs/6_1_merge.log $(HANDOFF_PARASITICS)/odn_tile/parasitics \
	  --level odn_top $(TOP)/results/6_final.odb $(TOP)/logs/6_1_merge.log $(HANDOFF_PARASITICS)/odn_top/parasitics
	mv $(HANDOFF_WORK) $(HANDOFF)
	@echo "handoff: $(HANDOFF)/MANIFEST.rst"
