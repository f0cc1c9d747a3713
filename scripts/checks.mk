# Scan flush and reset checks

CHECKS_BUILD ?= build/checks
CHECK_THREADS := 2
SCAN_FLUSH_DB ?= build/flow/5_place.odb
SCAN_FLUSH_CHAINS ?= build/flow/5_place_scan_chains.txt
RESET_X_SOURCE ?= build/flow/1_synth.v

.PHONY: scan-flush scan-flush-fails reset-x reset-x-fails

scan-flush:
	@CHECK_THREADS=$(CHECK_THREADS) bash scripts/scan_flush.sh $(SCAN_FLUSH_DB) $(SCAN_FLUSH_CHAINS) \
		$(CHECKS_BUILD)/scan_flush

reset-x:
	@bash scripts/reset_x.sh $(RESET_X_SOURCE) $(CHECKS_BUILD)/reset_x

# Bad cases
# Each check must fail on its bad case and name every fault in its last line.
SCAN_FLUSH_FAULTS := 'chain 0 broken' 'scan_out\[1\] carries scan_in\[2\] after' \
	'scan_out\[2\] carries scan_in\[1\] after' 'chain 3 inverts' 'chain 4 is [0-9]* flops long' \
	'chain 5 is [0-9]* flops long' "chain 6 differs from the report's order" 'chain 7 missing'

scan-flush-fails:
	@mkdir -p $(CHECKS_BUILD)
	@if CHECK_THREADS=$(CHECK_THREADS) bash scripts/scan_flush.sh $(SCAN_FLUSH_DB) $(SCAN_FLUSH_CHAINS) \
		$(CHECKS_BUILD)/scan_flush_bad tests/cases/scan_flush_bad.tcl > $(CHECKS_BUILD)/scan_flush_bad.log; \
		then cat $(CHECKS_BUILD)/scan_flush_bad.log; echo "scan-flush-fails: FAIL the bad case passed"; exit 1; fi
	@cat $(CHECKS_BUILD)/scan_flush_bad.log
	@for fault in $(SCAN_FLUSH_FAULTS); do \
		tail -n 1 $(CHECKS_BUILD)/scan_flush_bad.log | grep -q "^scan-flush: FAIL.*$$fault" || \
		{ echo "scan-flush-fails: FAIL the check did not report: $$fault"; exit 1; }; done
	@echo "scan-flush-fails: PASS the check failed on tests/cases/scan_flush_bad.tcl and named all 8 faults"

reset-x-fails:
	@mkdir -p $(CHECKS_BUILD)
	@if bash scripts/reset_x.sh $(RESET_X_SOURCE) $(CHECKS_BUILD)/reset_x_bad tests/cases/reset_x_bad.sed \
		> $(CHECKS_BUILD)/reset_x_bad.log; \
		then cat $(CHECKS_BUILD)/reset_x_bad.log; echo "reset-x-fails: FAIL the bad case passed"; exit 1; fi
	@cat $(CHECKS_BUILD)/reset_x_bad.log
	@tail -n 1 $(CHECKS_BUILD)/reset_x_bad.log | grep -q '^reset-x: FAIL unknown after reset:.* m_axis_tvalid' || \
		{ echo "reset-x-fails: FAIL the check did not report m_axis_tvalid"; exit 1; }
	@echo "reset-x-fails: PASS the check failed on tests/cases/reset_x_bad.sed with m_axis_tvalid unknown"

# ECO checks
# Revision B's database against revision A's final database
ECO_START_DB ?= build/flow/final.odb
ECO_START_CHAINS ?= build/flow/final_scan_chains.txt
ECO_DB ?= build/eco/flow/final.odb
ECO_CHAINS ?= build/eco/flow/final_scan_chains.txt
ECO_SYNTH ?= build/eco/flow/1_synth.v
ECO_FLOP ?= u_mac_engine.saturation_flag$$_DFF_PN0_
ECO_CELL_LIMIT := 300

.PHONY: eco-count eco-count-fails eco-flop eco-flop-fails eco-scan-flush eco-reset-x

# One OpenROAD check: name, script, log, environment. The verdict is the last PASS or FAIL line, and the
# check's other lines are shown before it. A run that stops without a verdict fails.
define eco_check
timeout 600 env $(4) openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit $(2) > $(3) 2>&1; \
status=$$?; \
last=$$(grep -n '^$(1): \(PASS\|FAIL\)' $(3) | tail -n 1 | cut -d: -f1); \
awk -v last="$$last" 'NR != last && /^$(1): /' $(3); \
verdict=$$(grep '^$(1): \(PASS\|FAIL\)' $(3) | tail -n 1); \
case "$$verdict" in \
	"$(1): PASS"*) [ $$status -eq 0 ] || verdict="$(1): FAIL OpenROAD ended with status $$status, log in $(3)" ;; \
	"$(1): FAIL"*) ;; \
	*) tail -n 5 $(3); verdict="$(1): FAIL OpenROAD stopped (status $$status) without a verdict, log in $(3)" ;; \
esac; \
echo "$$verdict"; \
case "$$verdict" in "$(1): PASS"*) true ;; *) false ;; esac
endef

ECO_COUNT_ENV = ECO_START_DB=$(ECO_START_DB) ECO_DB=$(ECO_DB) ECO_CELL_LIMIT=$(ECO_CELL_LIMIT)
ECO_FLOP_ENV = ECO_START_DB=$(ECO_START_DB) ECO_DB=$(ECO_DB) ECO_START_CHAINS=$(ECO_START_CHAINS) \
	ECO_CHAINS=$(ECO_CHAINS) ECO_FLOP='$(ECO_FLOP)'

eco-count:
	@mkdir -p $(CHECKS_BUILD)/eco_count
	@$(call eco_check,eco-count,scripts/eco_count.tcl,$(CHECKS_BUILD)/eco_count/openroad.log,$(ECO_COUNT_ENV))

eco-flop:
	@mkdir -p $(CHECKS_BUILD)/eco_flop
	@$(call eco_check,eco-flop,scripts/eco_flop.tcl,$(CHECKS_BUILD)/eco_flop/openroad.log,$(ECO_FLOP_ENV))

# Revision B's scan chains and reset, with the same scripts as revision A
eco-scan-flush:
	@CHECK_THREADS=$(CHECK_THREADS) bash scripts/scan_flush.sh $(ECO_DB) $(ECO_CHAINS) $(CHECKS_BUILD)/eco_scan_flush

eco-reset-x:
	@bash scripts/reset_x.sh $(ECO_SYNTH) $(CHECKS_BUILD)/eco_reset_x

# ECO bad cases
# A bad case: check name, script, log, environment, faults. The check must fail and name every fault in
# its last line.
define eco_bad_case
if ( $(call eco_check,$(1),$(2),$(3:.log=_openroad.log),$(4)) ) > $(3); then \
	cat $(3); echo "$(1)-fails: FAIL the bad case passed"; exit 1; fi; \
cat $(3); \
for fault in $(5); do \
	tail -n 1 $(3) | grep -q "^$(1): FAIL.*$$fault" || \
	{ echo "$(1)-fails: FAIL the check did not report: $$fault"; exit 1; }; done
endef

# eco-count compares revision A's database with a copy of itself, so that the planted figures are exact.
ECO_COUNT_BAD_ENV = ECO_START_DB=$(ECO_START_DB) ECO_DB=$(ECO_START_DB) ECO_CELL_LIMIT=$(ECO_CELL_LIMIT)
ECO_COUNT_FAULTS := '310 cells changed (120 added, 40 removed, 80 resized, 70 moved), over the limit of 300'
ECO_FLOP_GATED_FAULTS := 'clock net [^;]* is gated, behind' 'chain [0-9]* differs from the start order' \
	'is in no chain'
ECO_FLOP_NEW_LEAF_FAULTS := 'clock net [^;]* is not in the start database' 'has 9 sinks, over the fanout limit of 8' \
	'chain [0-9]* is not its start order with the new flop inserted' 'SCD of the new flop comes from' \
	'not from Q of the new flop'

eco-count-fails:
	@mkdir -p $(CHECKS_BUILD)/eco_count_bad
	@rm -f $(CHECKS_BUILD)/eco_count_bad/missing.odb
	@$(call eco_bad_case,eco-count,scripts/eco_count.tcl,$(CHECKS_BUILD)/eco_count_bad/planted.log,\
		$(ECO_COUNT_BAD_ENV) ECO_CASE=tests/cases/eco_count_bad.tcl,$(ECO_COUNT_FAULTS))
	@$(call eco_bad_case,eco-count,scripts/eco_count.tcl,$(CHECKS_BUILD)/eco_count_bad/empty.log,\
		$(ECO_COUNT_BAD_ENV) ECO_CASE=tests/cases/eco_count_empty_bad.tcl,'holds no cells')
	@$(call eco_bad_case,eco-count,scripts/eco_count.tcl,$(CHECKS_BUILD)/eco_count_bad/missing.log,\
		$(ECO_COUNT_BAD_ENV) ECO_DB=$(CHECKS_BUILD)/eco_count_bad/missing.odb,'not found')
	@$(call eco_bad_case,eco-count,scripts/eco_count.tcl,$(CHECKS_BUILD)/eco_count_bad/unreadable.log,\
		$(ECO_COUNT_BAD_ENV) ECO_DB=tests/cases/eco_count_bad.tcl,'not read')
	@echo "eco-count-fails: PASS the check failed on 310 changed cells and on an empty, missing or unreadable database"

eco-flop-fails:
	@mkdir -p $(CHECKS_BUILD)/eco_flop_bad
	@$(call eco_bad_case,eco-flop,scripts/eco_flop.tcl,$(CHECKS_BUILD)/eco_flop_bad/gated.log,\
		$(ECO_FLOP_ENV) ECO_CASE=tests/cases/eco_flop_gated_bad.tcl,$(ECO_FLOP_GATED_FAULTS))
	@$(call eco_bad_case,eco-flop,scripts/eco_flop.tcl,$(CHECKS_BUILD)/eco_flop_bad/new_leaf.log,\
		$(ECO_FLOP_ENV) ECO_CASE=tests/cases/eco_flop_new_leaf_bad.tcl,$(ECO_FLOP_NEW_LEAF_FAULTS))
	@echo "eco-flop-fails: PASS the check failed on both bad cases and named all 8 faults"

# Spare cells
# The placed database by default. The grid report of the placement stage gives the groups that every
# later database must still hold.
SPARE_DB ?= build/flow/5_place.odb
SPARE_CHAINS ?= build/flow/5_place_scan_chains.txt
SPARE_GRID ?= build/flow/5_place_spares.txt
SPARE_STAGE ?= place
SPARE_CHECK_DIR ?= $(CHECKS_BUILD)/spare_check
SPARE_ENV = SPARE_DB=$(SPARE_DB) SPARE_CHAINS=$(SPARE_CHAINS) SPARE_GRID=$(SPARE_GRID) SPARE_STAGE=$(SPARE_STAGE)

.PHONY: spare-check spare-check-fails

spare-check:
	@mkdir -p $(SPARE_CHECK_DIR)
	@$(call eco_check,spare-check,scripts/spare_check.tcl,$(SPARE_CHECK_DIR)/openroad.log,$(SPARE_ENV))

# Spare bad cases, on the same database
SPARE_REMOVED_FAULTS := 'groups: 1 fault: spare_mac_10 lacks nand2_1'
SPARE_LOADED_FAULTS := 'gates: 1 fault: spare_mac_10_inv_0/Y drives [^ ,;]*/A'
SPARE_UNCHAINED_FAULTS := 'flops: 2 faults: spare_[a-z]*_[0-9]*_flop is in no chain of the chains file' \
	'spare_[a-z]*_[0-9]*_flop/SCD comes from spare_[a-z]*_[0-9]*_tielo_[0-9]/L_LO'
SPARE_REACH_FAULTS := 'reach: [1-9][0-9]* of [0-9]* cells out of reach'

spare-check-fails:
	@mkdir -p $(SPARE_CHECK_DIR)_bad
	@rm -f $(SPARE_CHECK_DIR)_bad/missing.odb $(SPARE_CHECK_DIR)_bad/missing_scan_chains.txt
	@$(call eco_bad_case,spare-check,scripts/spare_check.tcl,$(SPARE_CHECK_DIR)_bad/removed.log,\
		$(SPARE_ENV) SPARE_CASE=tests/cases/spare_removed_bad.tcl,$(SPARE_REMOVED_FAULTS))
	@$(call eco_bad_case,spare-check,scripts/spare_check.tcl,$(SPARE_CHECK_DIR)_bad/loaded.log,\
		$(SPARE_ENV) SPARE_CASE=tests/cases/spare_loaded_bad.tcl,$(SPARE_LOADED_FAULTS))
	@$(call eco_bad_case,spare-check,scripts/spare_check.tcl,$(SPARE_CHECK_DIR)_bad/unchained.log,\
		$(SPARE_ENV) SPARE_CASE=tests/cases/spare_unchained_bad.tcl,$(SPARE_UNCHAINED_FAULTS))
	@$(call eco_bad_case,spare-check,scripts/spare_check.tcl,$(SPARE_CHECK_DIR)_bad/reach.log,\
		$(SPARE_ENV) SPARE_CASE=tests/cases/spare_reach_bad.tcl,$(SPARE_REACH_FAULTS))
	@$(call eco_bad_case,spare-check,scripts/spare_check.tcl,$(SPARE_CHECK_DIR)_bad/missing.log,\
		$(SPARE_ENV) SPARE_DB=$(SPARE_CHECK_DIR)_bad/missing.odb,'database [^ ]* not found')
	@$(call eco_bad_case,spare-check,scripts/spare_check.tcl,$(SPARE_CHECK_DIR)_bad/missing_chains.log,\
		$(SPARE_ENV) SPARE_CHAINS=$(SPARE_CHECK_DIR)_bad/missing_scan_chains.txt,'chains file [^ ]* not found')
	@echo "spare-check-fails: PASS the check failed on all four bad cases and on missing files, and named each fault"

# Clock arrival and slack share reports
# Reports for the records, not checks: a target fails only when an input is missing or a session ends
# without its table. In the clock report's SPEF name, % stands for the corner.
CLOCK_REPORT_DB ?= build/flow/final.odb
CLOCK_REPORT_SPEF ?= build/flow/final_%.spef
ECO_CLOCK_REPORT_DB ?= build/eco/flow/final.odb
ECO_CLOCK_REPORT_SPEF ?= build/eco/flow/final_%.spef
SLACK_SHARE_DB ?= build/flow/final.odb
SLACK_SHARE_SPEF ?= build/flow/final_slow.spef
ECO_SLACK_SHARE_DB ?= build/eco/flow/final.odb
ECO_SLACK_SHARE_SPEF ?= build/eco/flow/final_slow.spef

.PHONY: clock-report eco-clock-report slack-share eco-slack-share

# Report inputs: name, files
define report_inputs
for file in $(2); do [ -f $$file ] || { echo "$(1): FAIL $$file not found"; exit 1; }; done
endef

# One report session: name, script, directory, file stem, environment. The session writes its log and its
# table as STEM.log and STEM.txt, and the table must end up with its block row.
define report_session
rm -f $(3)/$(4).txt; \
timeout 900 env FLOW_BUILD=$(3) $(5) openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit $(2) \
	> $(3)/$(4).log 2>&1; \
status=$$?; \
if [ $$status -ne 0 ] || ! grep -q '^block ' $(3)/$(4).txt 2> /dev/null; then \
	tail -n 5 $(3)/$(4).log; \
	echo "$(1): FAIL OpenROAD stopped (status $$status) without the table, log in $(3)/$(4).log"; exit 1; fi
endef

# Clock report at both corners: name, database, SPEF with %, directory
define clock_report
@rm -rf $(4) && mkdir -p $(4)
@$(call report_inputs,$(1),$(2) $(subst %,slow,$(3)) $(subst %,fast,$(3)))
@for corner in slow fast; do \
	$(call report_session,$(1),scripts/clock_report.tcl,$(4),clock_report_$$corner,FLOW_CORNERS=$$corner \
		CLOCK_REPORT_DB=$(2) CLOCK_REPORT_SPEF=$(subst %,$$corner,$(3)) \
		CLOCK_REPORT_FILE=$(4)/clock_report_$$corner.txt); \
done
@{ cat $(4)/clock_report_slow.txt; echo; cat $(4)/clock_report_fast.txt; } > $(4)/clock_report.txt
@cat $(4)/clock_report.txt
endef

# Slack share: name, database, slow corner SPEF, directory
define slack_share
@rm -rf $(4) && mkdir -p $(4)
@$(call report_inputs,$(1),$(2) $(3))
@$(call report_session,$(1),scripts/slack_share.tcl,$(4),slack_share,SLACK_SHARE_DB=$(2) \
	SLACK_SHARE_SPEF=$(3) SLACK_SHARE_FILE=$(4)/slack_share.txt)
@cat $(4)/slack_share.txt
endef

clock-report:
	$(call clock_report,clock-report,$(CLOCK_REPORT_DB),$(CLOCK_REPORT_SPEF),$(CHECKS_BUILD)/clock_report)

eco-clock-report:
	$(call clock_report,eco-clock-report,$(ECO_CLOCK_REPORT_DB),$(ECO_CLOCK_REPORT_SPEF),$(CHECKS_BUILD)/eco_clock_report)

slack-share:
	$(call slack_share,slack-share,$(SLACK_SHARE_DB),$(SLACK_SHARE_SPEF),$(CHECKS_BUILD)/slack_share)

eco-slack-share:
	$(call slack_share,eco-slack-share,$(ECO_SLACK_SHARE_DB),$(ECO_SLACK_SHARE_SPEF),$(CHECKS_BUILD)/eco_slack_share)

# Revision B1: the same checks on the metal-only change's final database and synthesized netlist. The spare
# check holds the spares that the change's script listed to their new connections, and every other spare
# to the base's plan.
B1_DB ?= build/b1/flow/final.odb
B1_CHAINS ?= build/b1/flow/final_scan_chains.txt
B1_SYNTH ?= build/b1/flow/1_synth.v
B1_USED ?= build/b1/flow/b1_spares.txt
B1_SPARE_ENV = SPARE_DB=$(B1_DB) SPARE_CHAINS=$(B1_CHAINS) SPARE_GRID=$(SPARE_GRID) SPARE_STAGE=final SPARE_USED=$(B1_USED)
B1_UNLISTED_FAULTS := 'gates: [0-9]* faults*: spare_[a-z]*_[0-9]*_a21oi/A1 on [^ ]* not a tie of spare_[a-z]*_[0-9]*'
B1_STILL_TIED_FAULTS := 'used: [0-9]* faults*: .*spare_[a-z]*_[0-9]*_xor2/A is still on the tie spare_[a-z]*_[0-9]*_tielo_[0-9]'

.PHONY: b1-scan-flush b1-reset-x b1-spare-check b1-spare-check-fails

b1-scan-flush:
	@CHECK_THREADS=$(CHECK_THREADS) bash scripts/scan_flush.sh $(B1_DB) $(B1_CHAINS) $(CHECKS_BUILD)/b1_scan_flush

b1-reset-x:
	@bash scripts/reset_x.sh $(B1_SYNTH) $(CHECKS_BUILD)/b1_reset_x

b1-spare-check:
	@mkdir -p $(CHECKS_BUILD)/b1_spare_check
	@$(call eco_check,spare-check,scripts/spare_check.tcl,$(CHECKS_BUILD)/b1_spare_check/openroad.log,$(B1_SPARE_ENV))

b1-spare-check-fails:
	@mkdir -p $(CHECKS_BUILD)/b1_spare_check_bad
	@$(call eco_bad_case,spare-check,scripts/spare_check.tcl,$(CHECKS_BUILD)/b1_spare_check_bad/unlisted.log,\
		$(B1_SPARE_ENV) SPARE_CASE=tests/cases/spare_unlisted_bad.tcl,$(B1_UNLISTED_FAULTS))
	@$(call eco_bad_case,spare-check,scripts/spare_check.tcl,$(CHECKS_BUILD)/b1_spare_check_bad/still_tied.log,\
		$(B1_SPARE_ENV) SPARE_CASE=tests/cases/spare_still_tied_bad.tcl,$(B1_STILL_TIED_FAULTS))
	@echo "b1-spare-check-fails: PASS the check failed on an unlisted used spare and on a listed spare still tied"

# Slack of the clock-gate enables that the stream ports drive, at the gates, at the slow and fast corners
PORT_ENABLES_DB ?= build/flow/final.odb
PORT_ENABLES_SPEF ?= build/flow/final_%.spef
PORT_ENABLES_DIR ?= $(CHECKS_BUILD)/port_enables
.PHONY: port-enables
port-enables:
	@mkdir -p $(PORT_ENABLES_DIR)
	@for corner in slow fast; do \
		FLOW_BUILD=$(PORT_ENABLES_DIR) FLOW_CORNERS=$$corner PORT_ENABLES_DB=$(PORT_ENABLES_DB) \
			PORT_ENABLES_SPEF=$(subst %,$$corner,$(PORT_ENABLES_SPEF)) PORT_ENABLES_FILE=$(PORT_ENABLES_DIR)/port_enables_$$corner.txt \
			$(OPENROAD) -no_init -no_splash -threads 2 -exit scripts/port_enables.tcl \
			> $(PORT_ENABLES_DIR)/port_enables_$$corner.log 2>&1 \
			|| { tail -n 20 $(PORT_ENABLES_DIR)/port_enables_$$corner.log; exit 1; }; \
	done
	@cat $(PORT_ENABLES_DIR)/port_enables_slow.txt $(PORT_ENABLES_DIR)/port_enables_fast.txt
