# Mooring-QP physical design flow

FLOW_BUILD ?= build/flow
RTL_FILE_LIST ?= rtl/files.f
FLOW_THREADS := 7
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
# save_image draws without a display.
QT_QPA_PLATFORM := offscreen
export FLOW_BUILD RTL_FILE_LIST QT_QPA_PLATFORM

B := $(FLOW_BUILD)
SETTINGS_1 := flow/settings/kit.tcl flow/settings/synth.tcl
SETTINGS_2 := $(SETTINGS_1) flow/settings/scan.tcl
SETTINGS_3 := $(SETTINGS_2) flow/settings/floorplan.tcl
SETTINGS_4 := $(SETTINGS_3) flow/settings/pdn.tcl
SETTINGS_5 := $(SETTINGS_4) flow/settings/place.tcl
SETTINGS_6 := $(SETTINGS_5) flow/settings/cts.tcl
SETTINGS_7 := $(SETTINGS_6) flow/settings/global_route.tcl
SETTINGS_8 := $(SETTINGS_7) flow/settings/detail_route.tcl
SETTINGS_9 := $(SETTINGS_8) flow/settings/final.tcl
FLOW_SDC := constraints/mooring_qp_func.sdc constraints/mooring_qp_shift.sdc
RTL_FILES = $(shell sed -e 's/\#.*//' $(RTL_FILE_LIST) 2>/dev/null)

.PHONY: synth scan floorplan pdn place cts global-route detail-route route-repair repair-eco repair-final final flow flow-ci check-targets \
	check-targets-fails wire-order-fails FORCE

synth: $(B)/1_synth.v
scan: $(B)/2_scan.odb
floorplan: $(B)/3_floorplan.odb
pdn: $(B)/4_pdn.odb
place: $(B)/5_place.odb
cts: $(B)/6_cts.odb
global-route: $(B)/7_global_route.odb
detail-route: $(B)/8_detail_route.odb
route-repair: $(B)/9_route_repair.odb
repair-eco: $(B)/10_repair_eco.odb
repair-final: $(B)/11_repair_final.odb $(B)/12_repair_last.odb $(B)/13_shift_hold.odb $(B)/14_recovery.odb \
	$(B)/15_port_skew.odb $(B)/16_leaf_fanout.odb
final: $(B)/final.gds
flow: final
flow-ci: place check-targets

# Content stamps
# Each stage runs again only when the hash of its inputs changes: its script, its own and earlier
# stages' settings, the SDC and the previous stage's result. A stamp file is rewritten only when its hash
# differs, so its date moves exactly then, and a failed stage leaves its output older than its stamp.
define stamp
	@mkdir -p $(B)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi
endef

# A stage's log is printed from its end when the stage fails.
define run_stage
	@echo "flow: $(2)"
	@$(1) > $(B)/$(2).log 2>&1 || { tail -n 40 $(B)/$(2).log; echo "flow: $(2) failed, log in $(B)/$(2).log"; exit 1; }
endef

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit

$(B)/1_synth.stamp: flow/synth.tcl $(SETTINGS_1) $(RTL_FILE_LIST) $(RTL_FILES) FORCE
	$(stamp)
$(B)/1_synth.v: $(B)/1_synth.stamp
	$(call run_stage,$(YOSYS) -c flow/synth.tcl,1_synth)
	@cat $(B)/1_synth_report.txt

$(B)/2_scan.stamp: flow/scan.tcl flow/common.tcl $(SETTINGS_2) $(FLOW_SDC) $(B)/1_synth.v FORCE
	$(stamp)
$(B)/2_scan.odb: $(B)/2_scan.stamp
	$(call run_stage,$(OPENROAD_RUN) flow/scan.tcl,2_scan)

$(B)/3_floorplan.stamp: flow/floorplan.tcl flow/common.tcl $(SETTINGS_3) $(FLOW_SDC) $(B)/2_scan.odb FORCE
	$(stamp)
$(B)/3_floorplan.odb: $(B)/3_floorplan.stamp
	$(call run_stage,$(OPENROAD_RUN) flow/floorplan.tcl,3_floorplan)
	@cat $(B)/3_floorplan_report.txt

$(B)/4_pdn.stamp: flow/pdn.tcl flow/common.tcl $(SETTINGS_4) $(B)/3_floorplan.odb FORCE
	$(stamp)
$(B)/4_pdn.odb: $(B)/4_pdn.stamp
	$(call run_stage,$(OPENROAD_RUN) flow/pdn.tcl,4_pdn)

$(B)/5_place.stamp: flow/place.tcl flow/spare_cells.tcl flow/scan_chains.tcl flow/common.tcl $(SETTINGS_5) $(FLOW_SDC) \
		$(B)/4_pdn.odb FORCE
	$(stamp)
$(B)/5_place.odb: $(B)/5_place.stamp
	$(call run_stage,$(OPENROAD_RUN) flow/place.tcl,5_place)
	@cat $(B)/5_place_report.txt

# Hold repair in shift mode, on the stage's database. A failure removes the database, so that make runs the
# stage again.
define shift_hold
	@echo "flow: $(1) hold in shift mode"
	@FLOW_STAGE=$(1) $(OPENROAD_RUN) flow/shift_hold.tcl > $(B)/$(1)_shift_hold.log 2>&1 || \
		{ rm -f $(B)/$(1).odb; tail -n 40 $(B)/$(1)_shift_hold.log; echo "flow: $(1) shift hold failed"; exit 1; }
endef

# Each stage from the tree on is timed as sign-off times it, in one session for each mode and corner.
define timing_reports
	@for mode in func shift; do for corner in slow fast; do \
		echo "flow: $(1) timing, $$mode $$corner"; \
		FLOW_STAGE=$(1) FLOW_MODE=$$mode FLOW_CORNERS=$$corner $(OPENROAD_RUN) flow/report_timing.tcl \
			> $(B)/$(1)_$${mode}_$$corner.log 2>&1 || { tail -n 20 $(B)/$(1)_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@cat $(B)/$(1)_func_slow.txt $(B)/$(1)_func_fast.txt $(B)/$(1)_shift_slow.txt $(B)/$(1)_shift_fast.txt \
		> $(B)/$(1)_timing.txt
endef

$(B)/6_cts.stamp: flow/cts.tcl flow/shift_hold.tcl flow/common.tcl flow/report_timing.tcl $(SETTINGS_6) $(FLOW_SDC) $(B)/5_place.odb FORCE
	$(stamp)
$(B)/6_cts.odb: $(B)/6_cts.stamp
	$(call run_stage,$(OPENROAD_RUN) flow/cts.tcl,6_cts)
	$(call shift_hold,6_cts)
	$(call timing_reports,6_cts)
	@cat $(B)/6_cts_report.txt $(B)/6_cts_timing.txt

$(B)/7_global_route.stamp: flow/global_route.tcl flow/macro_diodes.tcl flow/common.tcl flow/report_timing.tcl $(SETTINGS_7) $(FLOW_SDC) \
		$(B)/6_cts.odb FORCE
	$(stamp)
$(B)/7_global_route.odb: $(B)/7_global_route.stamp
	$(call run_stage,$(OPENROAD_RUN) flow/global_route.tcl,7_global_route)
	$(call timing_reports,7_global_route)
	@cat $(B)/7_global_route_report.txt $(B)/7_global_route_timing.txt

$(B)/8_detail_route.stamp: flow/detail_route.tcl flow/common.tcl $(SETTINGS_8) $(FLOW_SDC) $(B)/7_global_route.odb FORCE
	$(stamp)
$(B)/8_detail_route.odb: $(B)/8_detail_route.stamp
	$(call run_stage,$(OPENROAD_RUN) flow/detail_route.tcl,8_detail_route)
	@cat $(B)/8_detail_route_report.txt

# Repair with extracted parasitics, and the nets it touched routed again
$(B)/9_route_repair.stamp: flow/route_repair.tcl flow/macro_diodes.tcl flow/diode_legalise.tcl flow/extract.tcl flow/common.tcl flow/report_timing.tcl $(SETTINGS_9) \
		$(FLOW_SDC) $(B)/8_detail_route.odb FORCE
	$(stamp)
$(B)/9_route_repair.odb: $(B)/9_route_repair.stamp
	$(call run_stage,FLOW_STAGE=8_detail_route $(OPENROAD_RUN) flow/extract.tcl,8_detail_route_extract)
	$(call timing_reports,8_detail_route)
	@cat $(B)/8_detail_route_timing.txt
	$(call run_stage,REPAIR_FROM=8_detail_route FLOW_STAGE=9_route_repair $(OPENROAD_RUN) flow/route_repair.tcl,9_route_repair)
	@cat $(B)/9_route_repair_report.txt

# The same repair once more on the repaired database, whose new nets the first pass timed on estimates
$(B)/10_repair_eco.stamp: flow/route_repair.tcl flow/macro_diodes.tcl flow/diode_legalise.tcl flow/extract.tcl flow/common.tcl flow/report_timing.tcl $(SETTINGS_9) \
		$(FLOW_SDC) $(B)/9_route_repair.odb FORCE
	$(stamp)
$(B)/10_repair_eco.odb: $(B)/10_repair_eco.stamp
	$(call run_stage,FLOW_STAGE=9_route_repair $(OPENROAD_RUN) flow/extract.tcl,9_route_repair_extract)
	$(call timing_reports,9_route_repair)
	@cat $(B)/9_route_repair_timing.txt
	$(call run_stage,REPAIR_FROM=9_route_repair FLOW_STAGE=10_repair_eco $(OPENROAD_RUN) flow/route_repair.tcl,10_repair_eco)
	@cat $(B)/10_repair_eco_report.txt

# A third pass, because the second pass's reroutes are timed on estimates too, and the final extraction read
# the stream-in tready path 0.07 ns short after it (runs/15)
$(B)/11_repair_final.stamp: flow/route_repair.tcl flow/macro_diodes.tcl flow/diode_legalise.tcl flow/extract.tcl flow/common.tcl flow/report_timing.tcl $(SETTINGS_9) \
		$(FLOW_SDC) $(B)/10_repair_eco.odb FORCE
	$(stamp)
$(B)/11_repair_final.odb: $(B)/11_repair_final.stamp
	$(call run_stage,FLOW_STAGE=10_repair_eco $(OPENROAD_RUN) flow/extract.tcl,10_repair_eco_extract)
	$(call timing_reports,10_repair_eco)
	@cat $(B)/10_repair_eco_timing.txt
	$(call run_stage,REPAIR_FROM=10_repair_eco FLOW_STAGE=11_repair_final $(OPENROAD_RUN) flow/route_repair.tcl,11_repair_final)
	@cat $(B)/11_repair_final_report.txt

# A fourth pass for what the third pass's reroutes left: a size-1 driver over its capacitance limit
$(B)/12_repair_last.stamp: flow/route_repair.tcl flow/macro_diodes.tcl flow/diode_legalise.tcl flow/extract.tcl flow/common.tcl flow/report_timing.tcl $(SETTINGS_9) \
		$(FLOW_SDC) $(B)/11_repair_final.odb FORCE
	$(stamp)
$(B)/12_repair_last.odb: $(B)/12_repair_last.stamp
	$(call run_stage,FLOW_STAGE=11_repair_final $(OPENROAD_RUN) flow/extract.tcl,11_repair_final_extract)
	$(call timing_reports,11_repair_final)
	@cat $(B)/11_repair_final_timing.txt
	$(call run_stage,REPAIR_FROM=11_repair_final FLOW_STAGE=12_repair_last $(OPENROAD_RUN) flow/route_repair.tcl,12_repair_last)
	@cat $(B)/12_repair_last_report.txt

# Shift-mode hold on the routed database, which the repair passes above do not time
$(B)/13_shift_hold.stamp: flow/route_repair.tcl flow/macro_diodes.tcl flow/diode_legalise.tcl flow/extract.tcl flow/common.tcl flow/report_timing.tcl $(SETTINGS_9) \
		$(FLOW_SDC) $(B)/12_repair_last.odb FORCE
	$(stamp)
$(B)/13_shift_hold.odb: $(B)/13_shift_hold.stamp
	$(call run_stage,FLOW_STAGE=12_repair_last $(OPENROAD_RUN) flow/extract.tcl,12_repair_last_extract)
	$(call timing_reports,12_repair_last)
	@cat $(B)/12_repair_last_timing.txt
	$(call run_stage,REPAIR_MODE=shift REPAIR_FROM=12_repair_last FLOW_STAGE=13_shift_hold $(OPENROAD_RUN) flow/route_repair.tcl,13_shift_hold)
	@cat $(B)/13_shift_hold_report.txt

# Recovery checks on the routed database, which repair_timing does not repair
$(B)/14_recovery.stamp: flow/recovery_repair.tcl flow/macro_diodes.tcl flow/diode_legalise.tcl flow/settings/recovery.tcl flow/extract.tcl flow/common.tcl flow/report_timing.tcl $(SETTINGS_9) \
		$(FLOW_SDC) $(B)/13_shift_hold.odb FORCE
	$(stamp)
$(B)/14_recovery.odb: $(B)/14_recovery.stamp
	$(call run_stage,FLOW_STAGE=13_shift_hold $(OPENROAD_RUN) flow/extract.tcl,13_shift_hold_extract)
	$(call timing_reports,13_shift_hold)
	@cat $(B)/13_shift_hold_timing.txt
	$(call run_stage,REPAIR_FROM=13_shift_hold FLOW_STAGE=14_recovery $(OPENROAD_RUN) flow/recovery_repair.tcl,14_recovery)
	@cat $(B)/14_recovery_report.txt

# Registers on port paths clocked well before the others, and functional hold with the last margin
$(B)/15_port_skew.stamp: flow/port_skew.tcl flow/macro_diodes.tcl flow/diode_legalise.tcl flow/settings/port_skew.tcl flow/extract.tcl flow/common.tcl \
		flow/report_timing.tcl $(SETTINGS_9) $(FLOW_SDC) $(B)/14_recovery.odb FORCE
	$(stamp)
$(B)/15_port_skew.odb: $(B)/15_port_skew.stamp
	$(call run_stage,FLOW_STAGE=14_recovery $(OPENROAD_RUN) flow/extract.tcl,14_recovery_extract)
	$(call timing_reports,14_recovery)
	@cat $(B)/14_recovery_timing.txt
	$(call run_stage,REPAIR_FROM=14_recovery FLOW_STAGE=15_port_skew $(OPENROAD_RUN) flow/port_skew.tcl,15_port_skew)
	@cat $(B)/15_port_skew_report.txt $(B)/15_port_skew_port_registers.txt

# Clock leaves that an SRAM clock pin's antenna diode takes over the fanout limit give up a spare flop
$(B)/16_leaf_fanout.stamp: flow/leaf_fanout.tcl flow/settings/leaf_fanout.tcl flow/common.tcl $(SETTINGS_9) $(B)/15_port_skew.odb FORCE
	$(stamp)
$(B)/16_leaf_fanout.odb: $(B)/16_leaf_fanout.stamp
	$(call run_stage,REPAIR_FROM=15_port_skew FLOW_STAGE=16_leaf_fanout $(OPENROAD_RUN) flow/leaf_fanout.tcl,16_leaf_fanout)
	@cat $(B)/16_leaf_fanout_report.txt

# The final stage writes the database, DEF, netlist and parasitics, and KLayout streams the GDS from the DEF.
$(B)/final.stamp: flow/final.tcl flow/macro_diodes.tcl flow/wire_order.tcl flow/wire_order_find.tcl flow/wire_order.py flow/stream.py flow/common.tcl flow/report_timing.tcl $(SETTINGS_9) $(FLOW_SDC) \
		$(B)/16_leaf_fanout.odb FORCE
	$(stamp)
$(B)/final.odb: $(B)/final.stamp
	$(call run_stage,WIRE_ORDER_FROM=16_leaf_fanout $(OPENROAD_RUN) flow/wire_order_find.tcl,wire_order_find)
	@grep 'FLW-0433' $(B)/wire_order_find.log
	$(call run_stage,$(OPENROAD_RUN) flow/final.tcl,final)
	$(call run_stage,python3 flow/wire_order.py same $(B)/wire_order_in.def $(B)/final.def $(B)/wire_order_nets.txt,wire_order_same)
	$(call run_stage,python3 flow/wire_order.py check $(B)/final_slow.spef,wire_order_check)
	@cat $(B)/wire_order_same.log $(B)/wire_order_check.log
	$(call timing_reports,final)
	@cat $(B)/final_report.txt $(B)/final_timing.txt
$(B)/final.gds: $(B)/final.odb
	$(call run_stage,$(KLAYOUT) -zz -rd def_file=$(B)/final.def -rd gds_file=$(B)/final_partial.gds -r flow/stream.py,final_gds)
	@mv -f $(B)/final_partial.gds $@
	@grep '^stream:' $(B)/final_gds.log

# Floorplan and scan targets
check-targets: $(B)/5_place.odb
	$(call run_stage,$(OPENROAD_RUN) flow/check_targets.tcl,check_targets)
	@grep '^check_targets' $(B)/check_targets.log

# The bad case must make the check fail, each of its faults reported.
check-targets-fails: $(B)/5_place.odb
	@echo "flow: check_targets on tests/cases/check_targets_bad.tcl"
	@if CHECK_TARGETS_CASE=tests/cases/check_targets_bad.tcl $(OPENROAD_RUN) flow/check_targets.tcl \
		> $(B)/check_targets_bad.log 2>&1; then \
		echo "flow: check_targets passed a bad case"; exit 1; fi
	@grep '^check_targets' $(B)/check_targets_bad.log
	@for fault in keepout north orientation layers chains chain_ends; do \
		grep -q "^check_targets: FAIL $$fault" $(B)/check_targets_bad.log || \
		{ echo "flow: check_targets missed the $$fault fault"; exit 1; }; done
	@echo "flow: check_targets failed on the bad case, as it must"

# The bad cases of the wire order (tests/cases/wire_order_bad) must each fail for their own reason.
WIRE_ORDER_BAD := tests/cases/wire_order_bad
wire-order-fails:
	@mkdir -p $(B)/wire_order_bad
	@if python3 flow/wire_order.py check $(WIRE_ORDER_BAD)/split.spef > $(B)/wire_order_bad/check.log 2>&1; then \
	  echo "wire-order-fails: FAIL check passed a split net"; exit 1; fi; \
	grep -q "1 of 2 nets extract in parts: n_split$$" $(B)/wire_order_bad/check.log || \
	  { cat $(B)/wire_order_bad/check.log; echo "wire-order-fails: FAIL check failed for another reason"; exit 1; }
	@if python3 flow/wire_order.py same $(WIRE_ORDER_BAD)/before.def $(WIRE_ORDER_BAD)/after.def \
	  $(WIRE_ORDER_BAD)/moved_nets.txt > $(B)/wire_order_bad/same.log 2>&1; then \
	  echo "wire-order-fails: FAIL same passed a moved wire"; exit 1; fi; \
	grep -q "n_moved: the wiring in .* differs" $(B)/wire_order_bad/same.log || \
	  { cat $(B)/wire_order_bad/same.log; echo "wire-order-fails: FAIL same failed for another reason"; exit 1; }
	@if python3 flow/wire_order.py encode $(WIRE_ORDER_BAD)/before.def $(WIRE_ORDER_BAD)/open_terms.txt \
	  $(B)/wire_order_bad/open.tcl > $(B)/wire_order_bad/encode.log 2>&1; then \
	  echo "wire-order-fails: FAIL encode wrote an open net"; exit 1; fi; \
	grep -q "n_open: the wiring itself is open" $(B)/wire_order_bad/encode.log || \
	  { cat $(B)/wire_order_bad/encode.log; echo "wire-order-fails: FAIL encode failed for another reason"; exit 1; }
	@echo "wire-order-fails: PASS check, same and encode each failed on their bad case"

FORCE:

# Hand-off views from the final database
include flow/handoff.mk
