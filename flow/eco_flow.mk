# Revision B: the functional ECO on revision A's final database
# Revision A's build (FLOW_BUILD) is only read. Revision B's synthesized netlist, which serves as the
# equivalence reference, and its databases go to ECO_FLOW.

ECO_FLOW := build/eco/flow
E := $(ECO_FLOW)
ECO_OPENROAD = FLOW_BUILD=$(E) ECO_START=$(B)/final.odb ECO_START_DIR=$(B) ECO_NETS=$(E)/eco_nets.tcl \
	$(OPENROAD_RUN)

.PHONY: eco eco-synth eco-place eco-route eco-final eco-handoff eco-handoff-views eco-nets-fails
eco: $(E)/final.gds $(E)/1_synth.v

# Hand-off views of revision B: the same rules as revision A's, run on ECO_FLOW. The ECO's own outputs are
# given as old (-o), so that the inner make never tries to build them with revision A's stage rules.
ECO_OUTPUTS := final.odb final.gds final.v final.def final_slow.spef final_fast.spef
eco-handoff: $(E)/final.gds
	$(MAKE) --no-print-directory handoff FLOW_BUILD=$(E) $(ECO_OUTPUTS:%=-o $(E)/%)
eco-handoff-views: $(E)/final.gds
	$(MAKE) --no-print-directory handoff-views FLOW_BUILD=$(E) $(ECO_OUTPUTS:%=-o $(E)/%)

# The rules below build ECO_FLOW from revision A's build, and are left out of the inner make above.
ifneq ($(FLOW_BUILD),$(ECO_FLOW))
eco-synth: $(E)/1_synth.v
eco-place: $(E)/eco_place.odb
eco-route: $(E)/eco_route.odb $(E)/eco_repair.odb $(E)/eco_repair2.odb $(E)/eco_drive.odb
eco-final: $(E)/final.odb

define eco_stamp
	@mkdir -p $(E)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi
endef

define eco_stage
	@mkdir -p $(E)
	@echo "eco: $(2)"
	@$(1) > $(E)/$(2).log 2>&1 || { tail -n 40 $(E)/$(2).log; echo "eco: $(2) failed, log in $(E)/$(2).log"; exit 1; }
endef

define eco_timing_reports
	@for mode in func shift; do for corner in slow fast; do \
		echo "eco: $(1) timing, $$mode $$corner"; \
		FLOW_BUILD=$(E) FLOW_STAGE=$(1) FLOW_MODE=$$mode FLOW_CORNERS=$$corner $(OPENROAD_RUN) flow/report_timing.tcl \
			> $(E)/$(1)_$${mode}_$$corner.log 2>&1 || { tail -n 20 $(E)/$(1)_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@cat $(E)/$(1)_func_slow.txt $(E)/$(1)_func_fast.txt $(E)/$(1)_shift_slow.txt $(E)/$(1)_shift_fast.txt \
		> $(E)/$(1)_timing.txt
endef

# Revision B's synthesized netlist, from the patched copy of the RTL
$(E)/rtl_files.f: $(ECO_BUILD)/src.stamp
	@mkdir -p $(E)
	sed -e 's/#.*//' -e '/^\s*$$/d' -e 's|^|$(ECO_SRC)/|' $(ECO_SRC)/rtl/files.f > $@
$(E)/1_synth.stamp: flow/synth.tcl $(SETTINGS_1) $(E)/rtl_files.f $(ECO_BUILD)/src.stamp FORCE
	$(eco_stamp)
$(E)/1_synth.v: $(E)/1_synth.stamp
	$(call eco_stage,FLOW_BUILD=$(E) RTL_FILE_LIST=$(E)/rtl_files.f $(YOSYS) -c flow/synth.tcl,1_synth)
	@cat $(E)/1_synth_report.txt

# The nets that the new gates attach to, found by function in revision A's netlist
$(E)/eco_nets.stamp: flow/eco_dump.tcl flow/eco_nets.py $(B)/final.odb FORCE
	$(eco_stamp)
$(E)/eco_nets.tcl: $(E)/eco_nets.stamp
	$(call eco_stage,DB=$(B)/final.odb OUT=$(E)/final_netlist.txt $(OPENROAD_RUN) flow/eco_dump.tcl,eco_dump)
	$(call eco_stage,python3 flow/eco_nets.py $(E)/final_netlist.txt $@,eco_nets)
	@grep '^eco_nets: PASS' $(E)/eco_nets.log

# Bad case: TOL reads bit 14 in read data bit 15, so that no net of that bit's next-state logic carries the
# read value and eco_nets.py must find no point for the flag
eco-nets-fails: $(E)/eco_nets.tcl
	@mkdir -p $(E)/eco_nets_bad
	sed -f tests/cases/eco_nets_read15_bad.sed $(E)/final_netlist.txt > $(E)/eco_nets_bad/final_netlist.txt
	@if python3 flow/eco_nets.py $(E)/eco_nets_bad/final_netlist.txt $(E)/eco_nets_bad/eco_nets.tcl \
		> $(E)/eco_nets_bad/eco_nets.log 2>&1; then \
		echo "eco-nets-fails: FAIL eco_nets passed tests/cases/eco_nets_read15_bad.sed"; exit 1; fi
	@grep "^eco_nets: FAIL no net of read_data\[15\]'s next-state cone takes the STATUS flag (0 carry bit 15" \
		$(E)/eco_nets_bad/eco_nets.log || { tail -n 5 $(E)/eco_nets_bad/eco_nets.log; \
		echo "eco-nets-fails: FAIL eco_nets did not fail for want of the read value"; exit 1; }
	@echo "eco-nets-fails: PASS eco_nets found no point for the flag with TOL's bit 15 read from bit 14"

$(E)/eco_place.stamp: flow/eco_place.tcl flow/wire_order.tcl flow/wire_order.py flow/common.tcl $(SETTINGS_9) flow/settings/eco.tcl $(B)/final.odb $(B)/final.def $(E)/eco_nets.tcl FORCE
	$(eco_stamp)
$(E)/eco_place.odb: $(E)/eco_place.stamp
	$(call eco_stage,$(ECO_OPENROAD) flow/eco_place.tcl,eco_place)
	@grep -v '^  ' $(E)/eco_place_report.txt

$(E)/eco_route.stamp: flow/eco_route.tcl flow/common.tcl $(SETTINGS_9) flow/settings/eco.tcl $(FLOW_SDC) $(B)/final_slow.spef \
		$(B)/final_fast.spef $(E)/eco_place.odb FORCE
	$(eco_stamp)
$(E)/eco_route.odb: $(E)/eco_route.stamp
	$(call eco_stage,ECO_ROUTE_FROM=eco_place ECO_ROUTE_STAGE=eco_route ECO_ROUTE_SPEF=$(B)/final \
		$(ECO_OPENROAD) flow/eco_route.tcl,eco_route)
	@cat $(E)/eco_route_report.txt

# The same repair once more, on the routed new nets' own parasitics
$(E)/eco_repair.stamp: flow/eco_route.tcl flow/extract.tcl flow/common.tcl $(SETTINGS_9) flow/settings/eco.tcl \
		$(FLOW_SDC) $(E)/eco_route.odb FORCE
	$(eco_stamp)
$(E)/eco_repair.odb: $(E)/eco_repair.stamp
	$(call eco_stage,FLOW_BUILD=$(E) FLOW_STAGE=eco_route $(OPENROAD_RUN) flow/extract.tcl,eco_route_extract)
	$(call eco_stage,ECO_ROUTE_FROM=eco_route ECO_ROUTE_STAGE=eco_repair ECO_ROUTE_SPEF=$(E)/eco_route \
		$(ECO_OPENROAD) flow/eco_route.tcl,eco_repair)
	@cat $(E)/eco_repair_report.txt

# A third pass: on run 26's revision A the second pass buffered the long nets of the paths it saw, and the
# final extraction still read -0.319 ns at the flag through three size-1 wire buffers of lane 1's cost
# select (product[5], 2.6 ns), which only that pass's own buffers had made the worst
$(E)/eco_repair2.stamp: flow/eco_route.tcl flow/extract.tcl flow/common.tcl $(SETTINGS_9) flow/settings/eco.tcl \
		$(FLOW_SDC) $(E)/eco_repair.odb FORCE
	$(eco_stamp)
$(E)/eco_repair2.odb: $(E)/eco_repair2.stamp
	$(call eco_stage,FLOW_BUILD=$(E) FLOW_STAGE=eco_repair $(OPENROAD_RUN) flow/extract.tcl,eco_repair_extract)
	$(call eco_stage,ECO_ROUTE_FROM=eco_repair ECO_ROUTE_STAGE=eco_repair2 ECO_ROUTE_SPEF=$(E)/eco_repair \
		$(ECO_OPENROAD) flow/eco_route.tcl,eco_repair2)
	@cat $(E)/eco_repair2_report.txt

# Drivers of revision A that the new wires bring near their capacitance limit, sized up in place
$(E)/eco_drive.stamp: flow/eco_drive.tcl flow/extract.tcl flow/common.tcl $(SETTINGS_9) flow/settings/eco.tcl \
		flow/settings/eco_drive.tcl $(FLOW_SDC) $(E)/eco_repair2.odb FORCE
	$(eco_stamp)
$(E)/eco_drive.odb: $(E)/eco_drive.stamp
	$(call eco_stage,FLOW_BUILD=$(E) FLOW_STAGE=eco_repair2 $(OPENROAD_RUN) flow/extract.tcl,eco_repair2_extract)
	$(call eco_stage,ECO_DRIVE_FROM=eco_repair2 ECO_DRIVE_STAGE=eco_drive $(ECO_OPENROAD) flow/eco_drive.tcl,eco_drive)
	@cat $(E)/eco_drive_report.txt

$(E)/final.stamp: flow/eco_final.tcl flow/macro_diodes.tcl flow/wire_order.tcl flow/wire_order_find.tcl flow/wire_order.py flow/common.tcl flow/report_timing.tcl $(SETTINGS_9) flow/settings/eco.tcl $(FLOW_SDC) \
		$(E)/eco_drive.odb FORCE
	$(eco_stamp)
$(E)/final.odb: $(E)/final.stamp
	$(call eco_stage,WIRE_ORDER_FROM=eco_drive $(ECO_OPENROAD) flow/wire_order_find.tcl,wire_order_find)
	@grep 'FLW-0433' $(E)/wire_order_find.log
	$(call eco_stage,$(ECO_OPENROAD) flow/eco_final.tcl,final)
	$(call eco_stage,python3 flow/wire_order.py same $(E)/wire_order_in.def $(E)/final.def $(E)/wire_order_nets.txt,wire_order_same)
	$(call eco_stage,python3 flow/wire_order.py check $(E)/final_slow.spef,wire_order_check)
	@cat $(E)/wire_order_same.log $(E)/wire_order_check.log
	$(call eco_timing_reports,final)
	@cat $(E)/final_timing.txt
$(E)/final.gds: $(E)/final.odb
	$(call eco_stage,$(KLAYOUT) -zz -rd def_file=$(E)/final.def -rd gds_file=$(E)/final_partial.gds -r flow/stream.py,final_gds)
	@mv -f $(E)/final_partial.gds $@
	@grep '^stream:' $(E)/final_gds.log

endif
