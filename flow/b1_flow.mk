# Revision B1: the metal-only change on revision B's final database
# Revision B's build (ECO_FLOW) is only read. Revision B1's synthesized netlist, which serves as the
# equivalence reference, and its databases go to B1_FLOW. Each stage runs again when the content of its
# inputs changes, not their dates.

B1_FLOW := build/b1/flow
B1F := $(B1_FLOW)
B1_THREADS ?= 8
B1_OPENROAD = FLOW_BUILD=$(B1F) B1_START=$(E)/final.odb $(OPENROAD) -no_init -no_splash -threads $(B1_THREADS) -exit
# The held copy's script reads its layers and the margin around the used spares, within which nets on those
# layers may move, from here.
B1_PYTHON = FLOW_BUILD=$(B1F) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	MACRO_MASTERS="RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist" \
	B1_LAYERS="Metal1 Metal2 Metal3" B1_NEIGHBOUR_MARGIN=1.0 $(OPENROAD) -python -no_splash -exit
B1_SETTINGS := $(SETTINGS_9) flow/settings/b1.tcl

.PHONY: b1 b1-synth b1-readout b1-paths b1-handoff b1-handoff-views
b1: $(B1F)/b1_needs.txt $(B1F)/final.gds $(B1F)/1_synth.v $(B1F)/b1_readout.txt $(B1F)/b1_paths.txt

# Hand-off views of revision B1: the same rules as revision A's, run on B1_FLOW
B1_OUTPUTS := final.odb final.gds final.v final.def final_slow.spef final_fast.spef
b1-handoff: $(B1F)/final.gds
	$(MAKE) --no-print-directory handoff FLOW_BUILD=$(B1F) $(B1_OUTPUTS:%=-o $(B1F)/%)
b1-handoff-views: $(B1F)/final.gds
	$(MAKE) --no-print-directory handoff-views FLOW_BUILD=$(B1F) $(B1_OUTPUTS:%=-o $(B1F)/%)

ifneq ($(FLOW_BUILD),$(B1_FLOW))
b1-synth: $(B1F)/1_synth.v
b1-readout: $(B1F)/b1_readout.txt
b1-paths: $(B1F)/b1_paths.txt

define b1_stamp
	@mkdir -p $(B1F)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi
endef

define b1_stage
	@mkdir -p $(B1F)
	@echo "b1: $(2)"
	@$(1) > $(B1F)/$(2).log 2>&1 || { tail -n 40 $(B1F)/$(2).log; echo "b1: $(2) failed, log in $(B1F)/$(2).log"; exit 1; }
endef

# Revision B1's synthesized netlist, from the patched copy of the RTL
$(B1F)/rtl_files.f: $(B1_BUILD)/src.stamp
	@mkdir -p $(B1F)
	sed -e 's/#.*//' -e '/^\s*$$/d' -e 's|^|$(B1_SRC)/|' $(B1_SRC)/rtl/files.f > $@
$(B1F)/1_synth.stamp: flow/synth.tcl $(SETTINGS_1) $(B1F)/rtl_files.f $(B1_BUILD)/src.stamp FORCE
	$(b1_stamp)
$(B1F)/1_synth.v: $(B1F)/1_synth.stamp
	$(call b1_stage,FLOW_BUILD=$(B1F) RTL_FILE_LIST=$(B1F)/rtl_files.f $(YOSYS) -c flow/synth.tcl,1_synth)
	@cat $(B1F)/1_synth_report.txt

# Spare groups of the change, chosen by the read-out on revision B's final database
$(B1F)/b1_choose.stamp: flow/b1_choose.tcl flow/b1_choose_hold.tcl flow/b1_access.py flow/b1_rule.tcl flow/b1_find.tcl flow/common.tcl \
		$(B1_SETTINGS) $(FLOW_SDC) $(E)/final.odb $(E)/final_slow.spef $(E)/final_fast.spef FORCE
	$(b1_stamp)
$(B1F)/b1_groups.tcl: $(B1F)/b1_choose.stamp
	@$(call b1_choose_run,$(B1F),$(E)/final.odb,$(E)/final,B,)

# Slack read-out on revision B's final database before the change, one mode and corner a run
$(B1F)/b1_readout.stamp: flow/b1_readout.tcl flow/b1_rule.tcl flow/b1_find.tcl flow/common.tcl $(B1_SETTINGS) $(FLOW_SDC) \
		$(E)/final.odb $(E)/final_slow.spef $(E)/final_fast.spef $(B1F)/b1_groups.tcl FORCE
	$(b1_stamp)
$(B1F)/b1_readout.txt: $(B1F)/b1_readout.stamp
	@for mode in func shift; do for corner in slow fast; do \
		echo "b1: read-out, $$mode $$corner"; \
		FLOW_MODE=$$mode FLOW_CORNERS=$$corner B1_START_SPEF=$(E)/final B1_OUT=$(B1F)/b1_readout_$${mode}_$$corner.txt \
			$(B1_OPENROAD) flow/b1_readout.tcl > $(B1F)/b1_readout_$${mode}_$$corner.log 2>&1 \
			|| { tail -n 20 $(B1F)/b1_readout_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@cat $(B1F)/b1_readout_func_slow.txt $(B1F)/b1_readout_func_fast.txt $(B1F)/b1_readout_shift_slow.txt \
		$(B1F)/b1_readout_shift_fast.txt > $@
	@cat $@

# Setup and hold needs of the change's paths on the chosen groups, checked before any change is made
$(B1F)/b1_needs.stamp: flow/b1_needs.tcl flow/b1_rule.tcl flow/b1_find.tcl flow/common.tcl $(B1_SETTINGS) $(FLOW_SDC) \
		$(E)/final.odb $(E)/final_slow.spef $(E)/final_fast.spef $(B1F)/b1_groups.tcl FORCE
	$(b1_stamp)
$(B1F)/b1_needs.txt: $(B1F)/b1_needs.stamp
	@$(call b1_needs_run,$(B1F),$(E)/final.odb,$(E)/final,B,,b1_needs)

# The spares' new connections, made only once the needs are met
$(B1F)/b1_connect.stamp: flow/b1_connect.tcl flow/b1_prune.tcl flow/b1_rule.tcl flow/b1_find.tcl flow/common.tcl $(B1_SETTINGS) \
		$(E)/final.odb $(B1F)/b1_groups.tcl FORCE | $(B1F)/b1_needs.txt
	$(b1_stamp)
$(B1F)/b1_connect.def: $(B1F)/b1_connect.stamp
	$(call b1_stage,$(B1_OPENROAD) flow/b1_connect.tcl,b1_connect)
	@grep 'FLW-0324' $(B1F)/b1_connect.log

# The held copy, and the route of the touched nets in it
$(B1F)/b1_route.stamp: flow/b1_hold.py flow/b1_route.tcl flow/common.tcl $(B1_SETTINGS) $(B1F)/b1_connect.def FORCE
	$(b1_stamp)
$(B1F)/b1_routed.def: $(B1F)/b1_route.stamp
	$(call b1_stage,$(B1_PYTHON) flow/b1_hold.py,b1_hold)
	@tail -n 1 $(B1F)/b1_hold.log
	$(call b1_stage,$(B1_OPENROAD) flow/b1_route.tcl,b1_route)
	$(call b1_stage,python3 flow/b1_route_check.py $(B1F)/b1_route_drc.rpt $(B1F)/b1_branches.txt,b1_route_check)
	@cat $(B1F)/b1_route_check.log

# The splice, and the final database, DEF, netlist, parasitics and timing
$(B1F)/final.stamp: flow/b1_splice.py flow/b1_final.tcl flow/macro_diodes.tcl flow/wire_order.tcl flow/wire_order_find.tcl flow/wire_order.py flow/report_timing.tcl flow/common.tcl $(B1_SETTINGS) $(FLOW_SDC) \
		$(B1F)/b1_routed.def FORCE
	$(b1_stamp)
$(B1F)/final.odb: $(B1F)/final.stamp
	$(call b1_stage,python3 flow/b1_splice.py $(B1F)/b1_connect.def $(B1F)/b1_routed.def $(B1F)/b1_routed_nets.txt \
		$(B1F)/b1_branches.txt $(B1F)/b1_spliced.def,b1_splice)
	@cat $(B1F)/b1_splice.log
	$(call b1_stage,WIRE_ORDER_FROM=$(B1F)/b1_spliced.def $(B1_OPENROAD) flow/wire_order_find.tcl,wire_order_find)
	@grep 'FLW-0433' $(B1F)/wire_order_find.log
	$(call b1_stage,$(B1_OPENROAD) flow/b1_final.tcl,final)
	$(call b1_stage,python3 flow/wire_order.py same $(B1F)/b1_spliced.def $(B1F)/final.def $(B1F)/wire_order_nets.txt,wire_order_same)
	$(call b1_stage,python3 flow/wire_order.py check $(B1F)/final_slow.spef,wire_order_check)
	@cat $(B1F)/wire_order_same.log $(B1F)/wire_order_check.log
	@for mode in func shift; do for corner in slow fast; do \
		echo "b1: final timing, $$mode $$corner"; \
		FLOW_BUILD=$(B1F) FLOW_STAGE=final FLOW_MODE=$$mode FLOW_CORNERS=$$corner $(OPENROAD_RUN) flow/report_timing.tcl \
			> $(B1F)/final_$${mode}_$$corner.log 2>&1 || { tail -n 20 $(B1F)/final_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@cat $(B1F)/final_func_slow.txt $(B1F)/final_func_fast.txt $(B1F)/final_shift_slow.txt $(B1F)/final_shift_fast.txt \
		> $(B1F)/final_timing.txt
	@cat $(B1F)/final_timing.txt
# Slack through each used spare on the final database, one mode and corner a run
$(B1F)/b1_paths.txt: $(B1F)/final.odb flow/b1_paths.tcl
	@for mode in func shift; do for corner in slow fast; do \
		echo "b1: slack through the spares, $$mode $$corner"; \
		FLOW_BUILD=$(B1F) FLOW_MODE=$$mode FLOW_CORNERS=$$corner $(OPENROAD_RUN) flow/b1_paths.tcl \
			> $(B1F)/b1_paths_$${mode}_$$corner.log 2>&1 || { tail -n 20 $(B1F)/b1_paths_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@cat $(B1F)/b1_paths_func_slow.txt $(B1F)/b1_paths_func_fast.txt $(B1F)/b1_paths_shift_slow.txt \
		$(B1F)/b1_paths_shift_fast.txt > $@
	@cat $@

$(B1F)/final.gds: $(B1F)/final.odb
	$(call b1_stage,$(KLAYOUT) -zz -rd def_file=$(B1F)/final.def -rd gds_file=$(B1F)/final_partial.gds -r flow/stream.py,final_gds)
	@mv -f $(B1F)/final_partial.gds $@
	@grep '^stream:' $(B1F)/final_gds.log

endif

# Choice of the spare groups: directory, database, parasitics (without the corner's suffix), revision and bad
# case. The hold figures come from a run at the fast corner first. The report is shown up to the table of
# each group alone, and a failed choice leaves no b1_groups.tcl, so that nothing after it can run.
define b1_choose_run
mkdir -p $(1); rm -f $(1)/b1_groups.tcl $(1)/b1_choose.log $(1)/b1_choose.txt $(1)/b1_access.txt; \
B1_LAYERS="Metal1 Metal2 Metal3" timeout 900 $(OPENROAD) -python -no_splash -exit flow/b1_access.py $(2) \
	$(1)/b1_access.txt > $(1)/b1_access.log 2>&1 || { tail -n 20 $(1)/b1_access.log; false; } && \
FLOW_BUILD=$(1) B1_START=$(2) B1_START_SPEF=$(3) B1_BASE_REVISION=$(4) \
	timeout 1800 $(OPENROAD) -no_init -no_splash -threads $(B1_THREADS) -exit flow/b1_choose_hold.tcl \
	> $(1)/b1_choose_hold.log 2>&1 || { tail -n 20 $(1)/b1_choose_hold.log; false; } && \
{ FLOW_BUILD=$(1) B1_START=$(2) B1_START_SPEF=$(3) B1_BASE_REVISION=$(4) B1_CASE=$(strip $(5)) \
	timeout 1800 $(OPENROAD) -no_init -no_splash -threads $(B1_THREADS) -exit flow/b1_choose.tcl > $(1)/b1_choose.log 2>&1; \
status=$$?; \
if grep -q '^b1-choose: ' $(1)/b1_choose.log; then \
	sed -n '/^Each group alone/q;p' $(1)/b1_choose.txt; grep '^b1-choose: ' $(1)/b1_choose.txt; \
else tail -n 20 $(1)/b1_choose.log; fi; \
test $$status -eq 0 || { rm -f $(1)/b1_groups.tcl; false; }; }
endef

# Needs check of the chosen groups: directory, database, parasitics, revision, bad case and output name. The
# table and the verdict are shown from the log. A failed check leaves no output, so that make b1 cannot go
# on after it.
define b1_needs_run
mkdir -p $(1); \
FLOW_BUILD=$(1) B1_START=$(2) B1_START_SPEF=$(3) B1_BASE_REVISION=$(4) B1_CASE=$(strip $(5)) B1_OUT=$(1)/$(6).txt \
	timeout 1800 $(OPENROAD) -no_init -no_splash -threads $(B1_THREADS) -exit flow/b1_needs.tcl > $(1)/$(6).log 2>&1; \
status=$$?; \
if grep -q '^b1-needs: ' $(1)/$(6).log; then sed -n '/^spare groups: /,$$p' $(1)/$(6).log; else tail -n 20 $(1)/$(6).log; fi; \
test $$status -eq 0 || { rm -f $(1)/$(6).txt; false; }
endef

# The same choice and check on any database: make b1-needs B1_NEEDS_DB=... B1_NEEDS_SPEF=... B1_NEEDS_REVISION=A
B1_NEEDS_DB ?= $(E)/final.odb
B1_NEEDS_SPEF ?= $(E)/final
B1_NEEDS_REVISION ?= B
B1_NEEDS_DIR ?= build/checks/b1_needs
.PHONY: b1-choose b1-needs b1-choose-fails b1-needs-fails
b1-choose:
	@$(call b1_choose_run,$(B1_NEEDS_DIR),$(B1_NEEDS_DB),$(B1_NEEDS_SPEF),$(B1_NEEDS_REVISION),)
b1-needs: b1-choose
	@$(call b1_needs_run,$(B1_NEEDS_DIR),$(B1_NEEDS_DB),$(B1_NEEDS_SPEF),$(B1_NEEDS_REVISION),,b1_needs)

# Bad case of the choice: with read_data[2] held at 5 ns no group can do, and the choice must fail on the
# best candidate's figures and leave no groups behind
B1_CHOOSE_FAULTS := 'no choice of spare groups meets every need; the best, register spare_[a-z]*_[0-9]*, ' \
	'read_data\[2\] D has [0-9.-]* ns, under its need of 5.000 ns'

# Bad case of a tap at the fanout limit: the done net at 8 loads without a copy, and the pinned group without
# its size-2 buffers
B1_FANOUT_FAULTS := 'tap done: [^ ]* has 8 loads and takes 1 more, over the fanout limit of 8; it has no copy in a buffer tree' \
	'and spare_[a-z]*_[0-9]* has no free size-2 buffer'
b1-choose-fails:
	@if $(call b1_choose_run,$(B1_NEEDS_DIR)_choose_bad,$(B1_NEEDS_DB),$(B1_NEEDS_SPEF),$(B1_NEEDS_REVISION),\
		tests/cases/b1_choose_bad.tcl); then echo "b1-choose-fails: FAIL the bad case passed"; exit 1; fi
	@for fault in $(B1_CHOOSE_FAULTS); do \
		grep -q "^b1-choose: FAIL.*$$fault" $(B1_NEEDS_DIR)_choose_bad/b1_choose.log || \
		{ echo "b1-choose-fails: FAIL the choice did not report: $$fault"; exit 1; }; done
	@test ! -e $(B1_NEEDS_DIR)_choose_bad/b1_groups.tcl || \
		{ echo "b1-choose-fails: FAIL the failed choice left $(B1_NEEDS_DIR)_choose_bad/b1_groups.tcl"; exit 1; }
	@if $(call b1_choose_run,$(B1_NEEDS_DIR)_fanout_bad,$(B1_NEEDS_DB),$(B1_NEEDS_SPEF),$(B1_NEEDS_REVISION),\
		tests/cases/b1_fanout_bad.tcl); then echo "b1-choose-fails: FAIL the tap at the fanout limit passed"; exit 1; fi
	@for fault in $(B1_FANOUT_FAULTS); do \
		grep -q "^b1-choose: FAIL the groups that b1_pinned_groups names miss a need.*$$fault" \
			$(B1_NEEDS_DIR)_fanout_bad/b1_choose.log || \
		{ echo "b1-choose-fails: FAIL the choice did not report: $$fault"; exit 1; }; done
	@test ! -e $(B1_NEEDS_DIR)_fanout_bad/b1_groups.tcl || \
		{ echo "b1-choose-fails: FAIL the failed choice left $(B1_NEEDS_DIR)_fanout_bad/b1_groups.tcl"; exit 1; }
	@echo "b1-choose-fails: PASS the choice failed on tests/cases/b1_choose_bad.tcl with its best candidate's figures"
	@echo "b1-choose-fails: PASS the choice failed on tests/cases/b1_fanout_bad.tcl, a tap at the fanout limit without a way"

# Bad case of the check: on the groups chosen for the database, a spare path costing 5 ns must leave the
# write path and read_data[2] short of their needs
B1_NEEDS_FAULTS := 'IRQ_ENABLE bit 0 D has [0-9.-]* ns, under its need of [0-9.]* ns' \
	'read_data\[2\] D has [0-9.-]* ns, under its need of [0-9.]* ns'
b1-needs-fails: b1-choose-fails
	@$(call b1_choose_run,$(B1_NEEDS_DIR)_bad,$(B1_NEEDS_DB),$(B1_NEEDS_SPEF),$(B1_NEEDS_REVISION),)
	@if $(call b1_needs_run,$(B1_NEEDS_DIR)_bad,$(B1_NEEDS_DB),$(B1_NEEDS_SPEF),$(B1_NEEDS_REVISION),\
		tests/cases/b1_needs_bad.tcl,b1_needs); then echo "b1-needs-fails: FAIL the bad case passed"; exit 1; fi
	@for fault in $(B1_NEEDS_FAULTS); do \
		grep -q "^b1-needs: FAIL.*$$fault" $(B1_NEEDS_DIR)_bad/b1_needs.log || \
		{ echo "b1-needs-fails: FAIL the check did not report: $$fault"; exit 1; }; done
	@echo "b1-needs-fails: PASS the check failed on tests/cases/b1_needs_bad.tcl and named both short endpoints"

# The same read-out on a revision A database, for the slack that revision B1's change would draw on there
A_READOUT_DB ?= $(FLOW_BUILD)/final.odb
A_READOUT_SPEF ?= $(FLOW_BUILD)/final
A_READOUT_DIR ?= build/checks/a_readout
.PHONY: a-readout a-readout-fails
a-readout:
	@$(call b1_choose_run,$(A_READOUT_DIR),$(A_READOUT_DB),$(A_READOUT_SPEF),A,)
	@for mode in func shift; do for corner in slow fast; do \
		echo "a-readout: $$mode $$corner"; \
		FLOW_BUILD=$(A_READOUT_DIR) FLOW_MODE=$$mode FLOW_CORNERS=$$corner B1_BASE_REVISION=A \
			B1_START=$(A_READOUT_DB) B1_START_SPEF=$(A_READOUT_SPEF) B1_OUT=$(A_READOUT_DIR)/readout_$${mode}_$$corner.txt \
			$(OPENROAD) -no_init -no_splash -threads $(B1_THREADS) -exit flow/b1_readout.tcl > $(A_READOUT_DIR)/readout_$${mode}_$$corner.log 2>&1 \
			|| { tail -n 20 $(A_READOUT_DIR)/readout_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@cat $(A_READOUT_DIR)/readout_func_slow.txt $(A_READOUT_DIR)/readout_func_fast.txt \
		$(A_READOUT_DIR)/readout_shift_slow.txt $(A_READOUT_DIR)/readout_shift_fast.txt > $(A_READOUT_DIR)/readout.txt
	@cat $(A_READOUT_DIR)/readout.txt

# Bad cases: a fault planted in the database in memory must stop the finder with the message of that fault
# and no other. Arguments: case, log name, message.
define a_readout_bad_case
FLOW_BUILD=$(A_READOUT_DIR)_bad FLOW_MODE=func FLOW_CORNERS=slow B1_BASE_REVISION=A B1_CASE=$(strip $(1)) \
	B1_START=$(A_READOUT_DB) B1_START_SPEF=$(A_READOUT_SPEF) B1_OUT=$(A_READOUT_DIR)_bad/$(2).txt \
	timeout 1800 $(OPENROAD) -no_init -no_splash -threads $(B1_THREADS) -exit flow/b1_readout.tcl \
	> $(A_READOUT_DIR)_bad/$(2).log 2>&1 && { echo "a-readout-fails: FAIL the finder passed $(1)"; exit 1; }; \
grep '^\[ERROR' $(A_READOUT_DIR)_bad/$(2).log; \
grep -q '^\[ERROR $(strip $(3))' $(A_READOUT_DIR)_bad/$(2).log || \
	{ tail -n 5 $(A_READOUT_DIR)_bad/$(2).log; echo "a-readout-fails: FAIL $(1) did not stop with $(strip $(3))"; exit 1; }
endef

a-readout-fails:
	@mkdir -p $(A_READOUT_DIR)_bad
	@$(call a_readout_bad_case,tests/cases/b1_select_open_bad.tcl,select_open,\
		FLW-0364] revision B1: read data bit 0 reads IRQ_ENABLE bit 0 outside address 0x08)
	@$(call a_readout_bad_case,tests/cases/b1_select_swapped_bad.tcl,select_swapped,\
		FLW-0362] revision B1: IRQ_ENABLE bit 0 loads outside a write of 0x08 with strobe 0)
	@echo "a-readout-fails: PASS the finder refused the read select tied high and the two selects swapped"
