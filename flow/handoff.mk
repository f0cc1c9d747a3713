# Mooring-QP hand-off views

HANDOFF := $(B)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_TIMED := $(filter slow% fast%,$(HANDOFF_CORNERS))
HANDOFF_MODES := func shift
HANDOFF_INPUTS := flow/handoff.tcl flow/common.tcl $(SETTINGS_9) flow/settings/handoff.tcl
HANDOFF_LIBERTY := $(HANDOFF_CORNERS:%=$(HANDOFF)/mooring_qp_%.lib)
HANDOFF_SPEF := $(HANDOFF_CORNERS:%=$(HANDOFF)/mooring_qp_%.spef)
HANDOFF_SDC := $(HANDOFF_MODES:%=$(HANDOFF)/mooring_qp_%.sdc)
OPENROAD_HANDOFF = $(OPENROAD) -no_init -no_splash -threads 4 -exit

.PHONY: handoff handoff-views
handoff: handoff-views $(HANDOFF)/check.txt
	@cat $(HANDOFF)/check.txt

# The views alone, so that make signoff goes on to revision B and to sign-off when their check fails, and
# runs the check with the project's other checks
handoff-views: $(HANDOFF)/mooring_qp.gds $(HANDOFF)/mooring_qp.v $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIBERTY) \
		$(HANDOFF)/mooring_qp.lef $(HANDOFF)/mooring_qp_pins.txt $(HANDOFF)/work/netlist.txt

# Stamps and logs go to work/, next to the views.
define handoff_stamp
	@mkdir -p $(HANDOFF)/work
	$(stamp)
endef
.PRECIOUS: $(HANDOFF)/work/sdc_%.stamp $(HANDOFF)/work/model_%.stamp

# A view is copied whenever its content differs from the final stage's file. Revisions B and B1 run these
# rules with their own final files marked old (-o), so that a date would never show a new ECO result.
define copy_view
	@mkdir -p $(HANDOFF)/work
	@if ! cmp -s $< $@; then cp -f $< $@.partial && mv -f $@.partial $@; fi
endef

# Views that the final stage wrote
$(HANDOFF)/mooring_qp.gds: $(B)/final.gds FORCE
	$(copy_view)
$(HANDOFF)/mooring_qp.v: $(B)/final.v $(B)/final.odb FORCE
	$(copy_view)
$(HANDOFF)/mooring_qp_slow_1p08V_125C.spef: $(B)/final_slow.spef $(B)/final.odb FORCE
	$(copy_view)
$(HANDOFF)/mooring_qp_fast_1p32V_m40C.spef: $(B)/final_fast.spef $(B)/final.odb FORCE
	$(copy_view)

# Typical parasitics
$(HANDOFF)/work/spef_typ.stamp: $(HANDOFF_INPUTS) $(B)/final.odb FORCE
	$(handoff_stamp)
$(HANDOFF)/mooring_qp_typ_1p20V_25C.spef: $(HANDOFF)/work/spef_typ.stamp
	$(call run_stage,HANDOFF_VIEW=spef FLOW_CORNERS=typ HANDOFF_CORNER=typ_1p20V_25C $(OPENROAD_HANDOFF) \
		flow/handoff.tcl,handoff/work/spef_typ)

# Abstract and pin order
$(HANDOFF)/work/abstract.stamp: $(HANDOFF_INPUTS) $(B)/final.odb FORCE
	$(handoff_stamp)
$(HANDOFF)/mooring_qp.lef $(HANDOFF)/mooring_qp_pins.txt &: $(HANDOFF)/work/abstract.stamp
	$(call run_stage,HANDOFF_VIEW=abstract $(OPENROAD_HANDOFF) flow/handoff.tcl,handoff/work/abstract)

# SDC of each mode
$(HANDOFF)/work/sdc_%.stamp: $(HANDOFF_INPUTS) constraints/mooring_qp_%.sdc $(B)/final.odb $(B)/final_slow.spef \
		$(B)/final_fast.spef FORCE
	$(handoff_stamp)
$(HANDOFF)/mooring_qp_%.sdc: $(HANDOFF)/work/sdc_%.stamp
	$(call run_stage,HANDOFF_VIEW=sdc HANDOFF_MODE=$* $(OPENROAD_HANDOFF) flow/handoff.tcl,handoff/work/sdc_$*)

# Timing model of each corner
$(HANDOFF)/work/model_%.stamp: $(HANDOFF_INPUTS) constraints/mooring_qp_func.sdc $(B)/final.odb \
		$(HANDOFF)/mooring_qp_%.spef FORCE
	$(handoff_stamp)
$(HANDOFF)/mooring_qp_%.lib: $(HANDOFF)/work/model_%.stamp
	$(call run_stage,HANDOFF_VIEW=model FLOW_CORNERS=$(firstword $(subst _, ,$*)) HANDOFF_CORNER=$* \
		$(OPENROAD_HANDOFF) flow/handoff.tcl,handoff/work/model_$*)

# Netlist, parasitics and SDC read back, in one session for each mode and corner
$(HANDOFF)/work/netlist.stamp: $(HANDOFF_INPUTS) $(HANDOFF)/mooring_qp.v $(HANDOFF_SDC) \
		$(HANDOFF_TIMED:%=$(HANDOFF)/mooring_qp_%.spef) FORCE
	$(handoff_stamp)
$(HANDOFF)/work/netlist.txt: $(HANDOFF)/work/netlist.stamp
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_TIMED); do \
		echo "flow: handoff netlist, $$mode $$corner"; \
		HANDOFF_VIEW=netlist HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner FLOW_CORNERS=$${corner%%_*} \
			$(OPENROAD_HANDOFF) flow/handoff.tcl > $(HANDOFF)/work/netlist_$${mode}_$$corner.log 2>&1 || \
			{ tail -n 20 $(HANDOFF)/work/netlist_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@cat $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TIMED:%=$(HANDOFF)/work/netlist_$(mode)_%.txt)) > $@

# Checks of the views
$(HANDOFF)/work/check.stamp: $(HANDOFF_INPUTS) $(HANDOFF)/mooring_qp.lef $(HANDOFF)/mooring_qp_pins.txt \
		$(HANDOFF_LIBERTY) $(HANDOFF)/work/netlist.txt FORCE
	$(handoff_stamp)
$(HANDOFF)/check.txt: $(HANDOFF)/work/check.stamp
	$(call run_stage,HANDOFF_VIEW=check HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(OPENROAD_HANDOFF) \
		flow/handoff.tcl,handoff/work/check)
