# Mooring-QP

SIGNOFF_CONFIG := signoff/mooring_qp.toml
SIGNOFF_THREADS ?= 8
PYTHON_EXE ?= python3

.PHONY: all ci signoff-function signoff-early
all: flow-ci

include flow/flow.mk
include tb/sim.mk
include scripts/checks.mk
include eco/eco.mk
include flow/eco_flow.mk
include eco/b1/b1.mk
include flow/b1_flow.mk
include scripts/adder_reach.mk
include scripts/power.mk
include scripts/antenna.mk

# CI: the bench with mutants and coverage of all three revisions, the flow through global placement with the
# floorplan and scan targets, the early sign-off run on the placed database, and the project's own checks
# there, the spare check among them
# The steps run in three lanes side by side (revision A's bench; the flow and the checks on its database;
# revisions B and B1, whose benches and the adder reach share the ECO's copy of the sources), 4 + 7 + 4
# threads. Each step runs even after a failure, its log is printed when all lanes are done, and the closing
# line counts the steps that ran.
CI_LANES := "signoff-function" \
	"flow-ci signoff-early check-targets-fails scan-flush reset-x spare-check spare-check-fails antenna-strict-fails wire-order-fails" \
	"eco-signoff-function b1-signoff-function adder-reach adder-reach-fails"
CI_DIR := build/ci
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR); \
	lane=0; for steps in $(CI_LANES); do \
	  lane=$$((lane + 1)); \
	  ( for step in $$steps; do \
	      start=$$(date +%s); \
	      if $(MAKE) $$step SIGNOFF_THREADS=4 > $(CI_DIR)/$$step.log 2>&1; then result=passed; else result=failed; fi; \
	      echo "$$step $$result $$(($$(date +%s) - start))" >> $(CI_DIR)/lane$$lane.txt; \
	    done ) & \
	done; \
	wait; \
	passed=0; failed=0; \
	for steps in $(CI_LANES); do for step in $$steps; do \
	  echo "ci: ---- $$step"; cat $(CI_DIR)/$$step.log; \
	done; done; \
	for steps in $(CI_LANES); do for step in $$steps; do \
	  line=$$(grep -h "^$$step " $(CI_DIR)/lane*.txt); \
	  echo "ci: $$line s"; \
	  case "$$line" in "$$step passed "*) passed=$$((passed + 1));; *) failed=$$((failed + 1)); echo "ci: step $$step failed";; esac; \
	done; done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) \
	  --out build/signoff/function

signoff-early: $(FLOW_BUILD)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/5_place.odb -j $(SIGNOFF_THREADS) \
	  --out build/signoff/early

# Full sign-off from a clean checkout: revision A through the flow to GDS, revision B by the ECO on
# revision A's final database, revision B1 by the metal-only change on revision B's, the hand-off views of
# all three, the sign-off command on each configuration, the project's own checks on each, and the clock and
# slack reports of A and B
.PHONY: signoff signoff-run own-checks eco-signoff-run eco-own-checks b1-signoff-run b1-own-checks reports release
.PHONY: signoff-a-side signoff-b-side signoff-b1-side
# Steps that do not depend on each other go side by side: revision A's sign-off beside revision B's ECO,
# revision B's sign-off beside revision B1's change, and revision B1's sign-off beside the own checks of A
# and B.
signoff: final
	$(MAKE) -j 2 signoff-a-side signoff-b-side
	$(MAKE) -j 2 eco-signoff-run signoff-b1-side
	$(MAKE) -j 2 b1-signoff-run own-checks-ab
	$(MAKE) reports
	$(MAKE) b1-own-checks

signoff-a-side: final
	$(MAKE) handoff-views
	$(MAKE) signoff-run

signoff-b-side: final
	$(MAKE) eco eco-handoff-views eco-design

signoff-b1-side:
	$(MAKE) b1 b1-handoff-views b1-design

.PHONY: own-checks-ab
own-checks-ab:
	$(MAKE) own-checks
	$(MAKE) eco-own-checks

reports:
	$(MAKE) clock-report eco-clock-report slack-share eco-slack-share

# SIGNOFF_RECORD=--record writes the run's figures into runs/signoff.csv; without it the record check
# compares them with the committed file.
SIGNOFF_RECORD ?=
signoff-run:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) -j $(SIGNOFF_THREADS) --out build/signoff/mooring_qp

eco-signoff-run:
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_RECORD) -j $(SIGNOFF_THREADS) --out build/signoff/mooring_qp_eco

b1-signoff-run:
	signoff run $(B1_SIGNOFF_CONFIG) $(SIGNOFF_RECORD) -j $(SIGNOFF_THREADS) --out build/signoff/mooring_qp_b1

# The release bars on all three configurations, after make signoff
release:
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_THREADS) --out build/signoff/release
	signoff run $(ECO_SIGNOFF_CONFIG) --release -j $(SIGNOFF_THREADS) --out build/signoff/release_eco
	signoff run $(B1_SIGNOFF_CONFIG) --release -j $(SIGNOFF_THREADS) --out build/signoff/release_b1

own-checks:
	$(MAKE) handoff
	$(MAKE) scan-flush SCAN_FLUSH_DB=$(FLOW_BUILD)/final.odb SCAN_FLUSH_CHAINS=$(FLOW_BUILD)/final_scan_chains.txt
	$(MAKE) scan-flush-fails reset-x reset-x-fails check-targets check-targets-fails
	$(MAKE) spare-check SPARE_DB=$(FLOW_BUILD)/final.odb SPARE_CHAINS=$(FLOW_BUILD)/final_scan_chains.txt \
		SPARE_STAGE=final SPARE_CHECK_DIR=$(CHECKS_BUILD)/final_spare_check
	$(MAKE) macro-count macro-count-fails
	$(MAKE) a-readout a-readout-fails
	$(MAKE) antenna-strict antenna-strict-fails

eco-own-checks:
	$(MAKE) eco-handoff
	$(MAKE) eco-count eco-count-fails eco-flop eco-flop-fails eco-scan-flush eco-reset-x
	$(MAKE) spare-check SPARE_DB=build/eco/flow/final.odb SPARE_CHAINS=build/eco/flow/final_scan_chains.txt \
		SPARE_STAGE=final SPARE_CHECK_DIR=$(CHECKS_BUILD)/eco_spare_check
	$(MAKE) eco-macro-count eco-nets-fails b1-needs-fails
	$(MAKE) eco-antenna-strict

b1-own-checks:
	$(MAKE) b1-handoff
	$(MAKE) b1-scan-flush b1-reset-x b1-spare-check b1-spare-check-fails b1-mask-list
	$(MAKE) b1-macro-count
	$(MAKE) b1-antenna-strict

# The masks in which revision B1's GDS differs from revision B's: a report, not a check
.PHONY: b1-mask-list
b1-mask-list: $(B1_FLOW)/final.gds $(ECO_FLOW)/final.gds
	$(PYTHON_EXE) scripts/mask_list.py $(ECO_FLOW)/final.gds $(B1_FLOW)/final.gds $(B1_FLOW)/mask_list.txt
