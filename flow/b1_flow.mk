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
b1: $(B1F)/final.gds $(B1F)/1_synth.v $(B1F)/b1_readout.txt $(B1F)/b1_paths.txt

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
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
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

# Slack read-out on revision B's final database before the change, one mode and corner a run
$(B1F)/b1_readout.stamp: flow/b1_readout.tcl flow/b1_find.tcl flow/common.tcl $(B1_SETTINGS) $(FLOW_SDC) \
		$(E)/final.odb $(E)/final_slow.spef $(E)/final_fast.spef FORCE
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

# The spares' new connections
$(B1F)/b1_connect.stamp: flow/b1_connect.tcl flow/b1_find.tcl flow/common.tcl $(B1_SETTINGS) $(E)/final.odb FORCE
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
$(B1F)/final.stamp: flow/b1_splice.py flow/b1_final.tcl flow/report_timing.tcl flow/common.tcl $(B1_SETTINGS) $(FLOW_SDC) \
		$(B1F)/b1_routed.def FORCE
	$(b1_stamp)
$(B1F)/final.odb: $(B1F)/final.stamp
	$(call b1_stage,python3 flow/b1_splice.py $(B1F)/b1_connect.def $(B1F)/b1_routed.def $(B1F)/b1_routed_nets.txt \
		$(B1F)/b1_branches.txt $(B1F)/b1_spliced.def,b1_splice)
	@cat $(B1F)/b1_splice.log
	$(call b1_stage,$(B1_OPENROAD) flow/b1_final.tcl,final)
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

# The same read-out on a revision A database, for the slack that revision B1's change would draw on there
A_READOUT_DB ?= $(FLOW_BUILD)/final.odb
A_READOUT_SPEF ?= $(FLOW_BUILD)/final
A_READOUT_DIR ?= build/checks/a_readout
.PHONY: a-readout
a-readout:
	@mkdir -p $(A_READOUT_DIR)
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
