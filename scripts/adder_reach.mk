# Reach of the upper-adder mutant of cycle B in revision B

ADDER_REACH_BUILD := build/adder_reach
ADDER_REACH_TIMEOUT ?= 600
ADDER_REACH_ACCUMULATOR ?= row

.PHONY: adder-reach adder-reach-fails

# One run on a patched copy of revision B's RTL: name, patch, solver limit in seconds for each query
# yosys itself is stopped after four such limits and five minutes, and a run stopped that way is undecided.
define adder_reach
rm -rf $(ADDER_REACH_BUILD)/$(1) && mkdir -p $(ADDER_REACH_BUILD)/$(1) && \
cp -r $(ECO_SRC)/rtl $(ADDER_REACH_BUILD)/$(1)/rtl && \
patch -p1 -s --forward --fuzz=0 --no-backup-if-mismatch -d $(ADDER_REACH_BUILD)/$(1) -i $(CURDIR)/$(2) && \
echo "adder-reach: $(2): $$(head -n 1 $(2))" && \
{ timeout $$((4 * $(3) + 300)) env ADDER_REACH_RTL=$(ADDER_REACH_BUILD)/$(1)/rtl ADDER_REACH_TRUE_RTL=$(ECO_SRC)/rtl \
	ADDER_REACH_DIR=$(ADDER_REACH_BUILD)/$(1) ADDER_REACH_TIMEOUT=$(3) ADDER_REACH_ACCUMULATOR=$(ADDER_REACH_ACCUMULATOR) \
	yosys -q -l $(ADDER_REACH_BUILD)/$(1)/yosys.log -c scripts/adder_reach.tcl; \
	status=$$?; \
	[ $$status -ne 124 ] || echo "adder-reach: FAIL UNDECIDED yosys stopped after $$((4 * $(3) + 300)) s"; \
	[ $$status -eq 0 ]; }
endef

adder-reach: eco-src
	@$(call adder_reach,stuck,tests/cases/adder_reach_stuck.patch,$(ADDER_REACH_TIMEOUT))

# Bad cases
# A mutation that a beat reaches must fail with REACHABLE, and the survivor's query must fail as undecided when
# each query has one second.
adder-reach-fails: eco-src
	@mkdir -p $(ADDER_REACH_BUILD)
	@if $(call adder_reach,bad,tests/cases/adder_reach_bad.patch,$(ADDER_REACH_TIMEOUT)) > $(ADDER_REACH_BUILD)/bad.log; \
		then cat $(ADDER_REACH_BUILD)/bad.log; echo "adder-reach-fails: FAIL the reachable mutation passed"; exit 1; fi
	@cat $(ADDER_REACH_BUILD)/bad.log
	@tail -n 1 $(ADDER_REACH_BUILD)/bad.log | grep -q '^adder-reach: FAIL REACHABLE' || \
		{ echo "adder-reach-fails: FAIL the check did not report the reachable mutation as REACHABLE"; exit 1; }
	@if $(call adder_reach,short,tests/cases/adder_reach_stuck.patch,1) > $(ADDER_REACH_BUILD)/short.log; \
		then cat $(ADDER_REACH_BUILD)/short.log; echo "adder-reach-fails: FAIL the check passed with 1 s a query"; exit 1; fi
	@cat $(ADDER_REACH_BUILD)/short.log
	@tail -n 1 $(ADDER_REACH_BUILD)/short.log | grep -q '^adder-reach: FAIL UNDECIDED' || \
		{ echo "adder-reach-fails: FAIL the check did not report the timed-out query as UNDECIDED"; exit 1; }
	@echo "adder-reach-fails: PASS REACHABLE on tests/cases/adder_reach_bad.patch, UNDECIDED with 1 s a query"
