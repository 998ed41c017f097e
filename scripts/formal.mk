# mutant proofs of odn_ahb
FORMAL = $(BUILD_DIR)/formal
FORMAL_SBY = tests/cases/formal/odn_ahb_mutants.sby
FORMAL_PROOFS = mutant_98 mutant_100
FORMAL_BAD = mutant_98_bad mutant_100_bad mutant_100_every_cycle

# configuration copy of odn_ahb against its registers, by core_clk speed
COPY_SBY = tests/cases/formal/odn_ahb_copy.sby
COPY_PROOFS = nominal_lanes stretched_lanes slower_lanes
COPY_BAD = stopped_control nominal_every_write

# memory BIST bank choice across the tck crossing
MBIST_CONTROL_SBY = tests/cases/formal/odn_mbist_control.sby
MBIST_CONTROL_PROOFS = mbist_control
MBIST_CONTROL_BAD = mbist_control_direct_choice

# configuration snapshot of odn_ahb held while the core may copy it
SNAPSHOT_SBY = tests/cases/formal/odn_ahb_snapshot.sby
SNAPSHOT_PROOFS = snapshot
SNAPSHOT_BAD = snapshot_mutant_98 snapshot_mutant_100

.PHONY: mutant-proofs mutant-proofs-bad copy-proofs copy-proofs-bad mbist-control-proof mbist-control-proof-bad
.PHONY: snapshot-proof snapshot-proof-bad

# $(call formal,TASKS,VERDICT,SBY[,MUTANTS]): each task must end in VERDICT,
# and a FAIL counts only with a counterexample trace. A timeout, an error or
# an unknown result never matches. MUTANTS names the copies to write, all of
# them when it is empty.
formal = mkdir -p $(FORMAL); \
  python3 scripts/formal_mutants.py --out $(FORMAL)/mutants $(4) > $(FORMAL)/mutants.log || { cat $(FORMAL)/mutants.log; exit 1; }; \
  matched=0; missed=0; \
  for task in $(1); do \
    rm -rf $(FORMAL)/$$task; \
    ODN_FORMAL_MUTANTS=$(FORMAL)/mutants sby -f -d $(FORMAL)/$$task $(3) $$task > $(FORMAL)/$$task.log 2>&1; \
    grep -h 'summary: engine_0 \|summary:   failed\|DONE (' $(FORMAL)/$$task.log | sed 's/^SBY [0-9:]* //'; \
    verdict=$$(cut -d ' ' -f 1 $(FORMAL)/$$task/status 2>/dev/null); \
    seconds=$$(sed -n 's/.*Elapsed clock time .*(\([0-9]*\))$$/\1/p' $(FORMAL)/$$task.log); \
    if [ "$$verdict" = $(2) ] && { [ $(2) = PASS ] || [ -f $(FORMAL)/$$task/engine_0/trace.vcd ]; }; then \
      echo "$$task: $$verdict in $$seconds s"; matched=$$((matched + 1)); \
    else \
      echo "FAIL $$task: $${verdict:-ERROR} in $${seconds:-?} s, expected $(2)"; missed=$$((missed + 1)); \
    fi; \
  done

mutant-proofs:
	@$(call formal,$(FORMAL_PROOFS),PASS,$(FORMAL_SBY)); \
	echo "mutant proofs: $$matched passed, $$missed failed"; \
	[ $$missed -eq 0 ]

mutant-proofs-bad:
	@$(call formal,$(FORMAL_BAD),FAIL,$(FORMAL_SBY)); \
	echo "mutant proofs bad: $$matched rejected, $$missed passed or undecided"; \
	[ $$missed -eq 0 ]

copy-proofs:
	@$(call formal,$(COPY_PROOFS),PASS,$(COPY_SBY)); \
	echo "copy proofs: $$matched passed, $$missed failed"; \
	[ $$missed -eq 0 ]

copy-proofs-bad:
	@$(call formal,$(COPY_BAD),FAIL,$(COPY_SBY)); \
	echo "copy proofs bad: $$matched rejected, $$missed passed or undecided"; \
	[ $$missed -eq 0 ]

mbist-control-proof:
	@$(call formal,$(MBIST_CONTROL_PROOFS),PASS,$(MBIST_CONTROL_SBY),direct_choice); \
	echo "mbist control proof: $$matched passed, $$missed failed"; \
	[ $$missed -eq 0 ]

mbist-control-proof-bad:
	@$(call formal,$(MBIST_CONTROL_BAD),FAIL,$(MBIST_CONTROL_SBY),direct_choice); \
	echo "mbist control proof bad: $$matched rejected, $$missed passed or undecided"; \
	[ $$missed -eq 0 ]

snapshot-proof:
	@$(call formal,$(SNAPSHOT_PROOFS),PASS,$(SNAPSHOT_SBY)); \
	echo "snapshot proof: $$matched passed, $$missed failed"; \
	[ $$missed -eq 0 ]

snapshot-proof-bad:
	@$(call formal,$(SNAPSHOT_BAD),FAIL,$(SNAPSHOT_SBY),98 100); \
	echo "snapshot proof bad: $$matched rejected, $$missed passed or undecided"; \
	[ $$missed -eq 0 ]
