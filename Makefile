# Mooring-QP

SIGNOFF_CONFIG := signoff/mooring_qp.toml
SIGNOFF_THREADS ?= 8

.PHONY: all ci signoff-function signoff-early
all: flow-ci

include flow/flow.mk
include tb/sim.mk
include scripts/checks.mk
include eco/eco.mk
include flow/eco_flow.mk

# CI: the bench with mutants and coverage of both revisions, the flow through global placement with the
# floorplan and scan targets, the early sign-off run on the placed database, and the project's own checks
# there, the spare check among them
# Each step runs even after a failure, and the closing line counts the steps that ran.
CI_STEPS := signoff-function eco-signoff-function flow-ci signoff-early check-targets-fails scan-flush reset-x \
	spare-check spare-check-fails
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: step $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) \
	  --out build/signoff/function

signoff-early: $(FLOW_BUILD)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/5_place.odb -j $(SIGNOFF_THREADS) \
	  --out build/signoff/early

# Full sign-off from a clean checkout: revision A through the flow to GDS, revision B by the ECO on
# revision A's final database, the hand-off views of both, the sign-off command on both configurations,
# the project's own checks on both, and the clock and slack reports of both
.PHONY: signoff signoff-run own-checks eco-signoff-run eco-own-checks reports release
# The two sign-off runs go side by side, then the reports and the project's own checks of both.
signoff: final handoff-views eco eco-handoff-views eco-design
	$(MAKE) -j 2 signoff-run eco-signoff-run
	$(MAKE) reports
	$(MAKE) own-checks eco-own-checks

reports:
	$(MAKE) clock-report eco-clock-report slack-share eco-slack-share

# SIGNOFF_RECORD=--record writes the run's figures into runs/signoff.csv; without it the record check
# compares them with the committed file.
SIGNOFF_RECORD ?=
signoff-run:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) -j $(SIGNOFF_THREADS) --out build/signoff/mooring_qp

eco-signoff-run:
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_RECORD) -j $(SIGNOFF_THREADS) --out build/signoff/mooring_qp_eco

# The release bars on both configurations, after make signoff
release:
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_THREADS) --out build/signoff/release
	signoff run $(ECO_SIGNOFF_CONFIG) --release -j $(SIGNOFF_THREADS) --out build/signoff/release_eco

own-checks:
	$(MAKE) handoff
	$(MAKE) scan-flush SCAN_FLUSH_DB=$(FLOW_BUILD)/final.odb SCAN_FLUSH_CHAINS=$(FLOW_BUILD)/final_scan_chains.txt
	$(MAKE) scan-flush-fails reset-x reset-x-fails check-targets check-targets-fails
	$(MAKE) spare-check SPARE_DB=$(FLOW_BUILD)/final.odb SPARE_CHAINS=$(FLOW_BUILD)/final_scan_chains.txt \
		SPARE_STAGE=final SPARE_CHECK_DIR=$(CHECKS_BUILD)/final_spare_check

eco-own-checks:
	$(MAKE) eco-handoff
	$(MAKE) eco-count eco-count-fails eco-flop eco-flop-fails eco-scan-flush eco-reset-x
	$(MAKE) spare-check SPARE_DB=build/eco/flow/final.odb SPARE_CHAINS=build/eco/flow/final_scan_chains.txt \
		SPARE_STAGE=final SPARE_CHECK_DIR=$(CHECKS_BUILD)/eco_spare_check
