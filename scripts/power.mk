# Power measurement of a signed-off build

POWER_SIGNOFF_DIR ?= build/signoff/mooring_qp
POWER_FLOW_DIR ?= build/flow
POWER_DIR ?= build/power
POWER_THREADS := 4
POWER_STAGES := 2_scan 3_floorplan 4_pdn 5_place 6_cts 7_global_route 8_detail_route 9_route_repair \
	10_repair_eco 11_repair_final 12_repair_last 13_shift_hold final
POWER_SIM := $(POWER_DIR)/sim/obj/Vmooring_qp_tb
# The counts come from the RTL of the build measured: the current RTL's run by default, or release 1.2's
# (make power-base-sim, POWER_SIMULATION=build/power_base/sim/workload.log)
POWER_SIMULATION ?= $(POWER_DIR)/sim/workload.log
POWER_REPORT_ARGS = --signoff $(POWER_SIGNOFF_DIR) --netlist $(POWER_DIR)/netlist/final.tsv \
	--stage-names $(POWER_STAGES:%=$(POWER_DIR)/netlist/%.names) --simulation $(POWER_SIMULATION) \
	--rtl rtl --out $(POWER_DIR)

.PHONY: power-report power-report-fails power-netlists power-sim

# The locked bench with the macro monitor bound into the top; the bench's own files are not touched
$(POWER_SIM): tb/mooring_qp_tb.sv $(TB_RTL) rtl/files.f scripts/power_macro_monitor.sv
	@test -n "$(PDK_ROOT)" || (echo "PDK_ROOT is not set" && false)
	@mkdir -p $(POWER_DIR)/sim
	verilator --binary --timing -j $(POWER_THREADS) -Wno-fatal +define+FUNCTIONAL \
	  --top-module mooring_qp_tb -Mdir $(POWER_DIR)/sim/obj \
	  $(TB_CELL_MODELS) $(TB_SRAM_MODELS) $(TB_RTL) scripts/power_macro_monitor.sv tb/mooring_qp_tb.sv \
	  > $(POWER_DIR)/sim/build.log 2>&1 || (tail -n 20 $(POWER_DIR)/sim/build.log && false)

# The sign-off run's workload clock is 8.696 ns; the counts do not depend on it
power-sim: $(POWER_SIM)
	@mkdir -p $(POWER_DIR)/sim
	timeout 300 $(POWER_SIM) +test=workload +period_ns=8.696 > $(POWER_DIR)/sim/workload.log 2>&1 || \
	  (tail -n 20 $(POWER_DIR)/sim/workload.log && false)

# Every stage's instance names and the final database's connectivity, four databases at a time
power-netlists:
	@mkdir -p $(POWER_DIR)/netlist
	@for stage in $(POWER_STAGES); do test -f $(POWER_FLOW_DIR)/$$stage.odb || \
	  { echo "power-report: FAIL missing $(POWER_FLOW_DIR)/$$stage.odb"; exit 1; }; done
	@echo $(POWER_STAGES) | tr ' ' '\n' | xargs -P $(POWER_THREADS) -I{} sh -c \
	  'POWER_DB=$(POWER_FLOW_DIR)/{}.odb POWER_OUT=$(POWER_DIR)/netlist/{}.names POWER_NAMES_ONLY=1 \
	  openroad -no_init -no_splash -threads 1 -exit scripts/power_netlist.tcl > $(POWER_DIR)/netlist/{}.log 2>&1 \
	  || { echo "power-report: FAIL reading {}.odb, log in $(POWER_DIR)/netlist/{}.log"; exit 255; }'
	@POWER_DB=$(POWER_FLOW_DIR)/final.odb POWER_OUT=$(POWER_DIR)/netlist/final.tsv \
	  openroad -no_init -no_splash -threads 1 -exit scripts/power_netlist.tcl > $(POWER_DIR)/netlist/final.log 2>&1 \
	  || { echo "power-report: FAIL reading final.odb, log in $(POWER_DIR)/netlist/final.log"; exit 1; }

power-report:
	@mkdir -p $(POWER_DIR)/sim
	$(MAKE) power-netlists $(if $(filter $(POWER_DIR)/sim/workload.log,$(POWER_SIMULATION)),power-sim)
	$(PYTHON_EXE) scripts/power_report.py $(POWER_REPORT_ARGS)

# The report on a per-instance file with a cell that no rule knows must fail and name it
power-report-fails:
	@mkdir -p $(POWER_DIR)
	@if $(PYTHON_EXE) scripts/power_report.py $(POWER_REPORT_ARGS) \
	  --instances tests/cases/power_bad_instances.tsv > $(POWER_DIR)/bad.log 2>&1; then \
	  cat $(POWER_DIR)/bad.log; echo "power-report-fails: FAIL the bad case passed"; exit 1; fi
	@cat $(POWER_DIR)/bad.log
	@tail -n 1 $(POWER_DIR)/bad.log | grep -q "^power-report: FAIL unknown cell kind: u_regs.status\[0\]_reg" || \
	  { echo "power-report-fails: FAIL the report did not name the unknown cell"; exit 1; }
	@echo "power-report-fails: PASS the report failed on tests/cases/power_bad_instances.tsv"

# Macro accesses of the release 1.2 RTL against the current RTL, on the same workload: their clock-pin power
# as counted and by the sign-off analysis's rule, which takes each pin's duty as independent of the others
POWER_BASE_COMMIT := 4401e59
POWER_BASE_DIR := build/power_base
POWER_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

.PHONY: power-base-sim power-macro-estimate
power-base-sim:
	@rm -rf $(POWER_BASE_DIR)/src && mkdir -p $(POWER_BASE_DIR)/src/scripts
	git archive $(POWER_BASE_COMMIT) rtl tb tests/cases | tar -x -C $(POWER_BASE_DIR)/src
	cp scripts/power_macro_monitor.sv $(POWER_BASE_DIR)/src/scripts/
	$(MAKE) -C $(POWER_BASE_DIR)/src -f $(CURDIR)/scripts/power.mk power-sim POWER_DIR=$(abspath $(POWER_BASE_DIR)) \
	  TB_CELL_MODELS="$(TB_CELL_MODELS)" TB_SRAM_MODELS="$(TB_SRAM_MODELS)" \
	  TB_RTL="$$(cd $(POWER_BASE_DIR)/src && sed -e 's/\#.*//' -e 's|//.*||' rtl/files.f | tr '\n' ' ')"

power-macro-estimate: power-base-sim power-sim
	$(PYTHON_EXE) scripts/power_macro_estimate.py --before $(POWER_BASE_DIR)/sim/workload.log \
	  --after $(POWER_DIR)/sim/workload.log \
	  --lib512 $(POWER_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
	  --lib256 $(POWER_LIB_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
	  --out $(POWER_DIR)/macro_estimate.rst

# Counted macro power of each revision on its sign-off run. The SRAM clock pin is billed every clock at the
# Liberty row of the sampled A_MEN, A_WEN and A_REN, and the macros' other pin energies and leakage are the
# command's; the check fails above the specification's bound.
MACRO_COUNT_MAX_MW := 15.7
MACRO_COUNT_DIR ?= $(POWER_DIR)/macro_count
MACRO_COUNT_LIBERTY = $(POWER_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
	$(POWER_LIB_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib

MACRO_COUNT_SIGNOFF ?= build/signoff/mooring_qp
MACRO_COUNT_SIMULATION ?= $(MACRO_COUNT_DIR)/a/sim/workload.log
MACRO_COUNT_OUT ?= $(MACRO_COUNT_DIR)/a
ECO_MACRO_COUNT_SIGNOFF ?= build/signoff/mooring_qp_eco
ECO_MACRO_COUNT_SIMULATION ?= $(MACRO_COUNT_DIR)/b/sim/workload.log
ECO_MACRO_COUNT_OUT ?= $(MACRO_COUNT_DIR)/b
B1_MACRO_COUNT_SIGNOFF ?= build/signoff/mooring_qp_b1
B1_MACRO_COUNT_SIMULATION ?= $(MACRO_COUNT_DIR)/b1/sim/workload.log
B1_MACRO_COUNT_OUT ?= $(MACRO_COUNT_DIR)/b1

# Workload run of a revision's source tree ($(1)) with the monitor bound in, written to $(2). It runs from
# that tree's root with the workload's line of its own run list, so that revisions B and B1 read their own
# cases.
define macro_count_sim
	@test -n "$(PDK_ROOT)" || { echo "macro-count: FAIL PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(2)
	cd $(1) && verilator --binary --timing -j $(POWER_THREADS) -Wno-fatal +define+FUNCTIONAL \
	  --top-module mooring_qp_tb -Mdir $(abspath $(2))/obj \
	  $(TB_CELL_MODELS) $(TB_SRAM_MODELS) $$(sed -e 's/\#.*//' -e 's|//.*||' rtl/files.f) \
	  $(CURDIR)/scripts/power_macro_monitor.sv tb/mooring_qp_tb.sv > $(abspath $(2))/build.log 2>&1 || \
	  { tail -n 20 $(abspath $(2))/build.log; echo "macro-count: FAIL building $(1)'s bench"; exit 1; }
	@plusargs=$$(grep -m 1 -E '^\+test=workload( |$$)' $(1)/tb/runs) || \
	  { echo "macro-count: FAIL $(1)/tb/runs has no workload run"; exit 1; }; \
	echo "$(1): $$plusargs"; \
	cd $(1) && timeout 300 $(abspath $(2))/obj/Vmooring_qp_tb $$plusargs +period_ns=8.696 \
	  > $(abspath $(2))/workload.log 2>&1 || \
	  { tail -n 20 $(abspath $(2))/workload.log; echo "macro-count: FAIL the workload run of $(1)"; exit 1; }
endef

# $(1) sign-off folder, $(2) simulation log, $(3) output folder
define macro_count_run
	$(PYTHON_EXE) scripts/macro_count.py --signoff $(1) --simulation $(2) --liberty $(MACRO_COUNT_LIBERTY) \
	  --max-mw $(MACRO_COUNT_MAX_MW) --out $(3)
endef

.PHONY: macro-count eco-macro-count b1-macro-count macro-count-sim eco-macro-count-sim b1-macro-count-sim \
	macro-count-fails

macro-count-sim:
	$(call macro_count_sim,$(CURDIR),$(MACRO_COUNT_DIR)/a/sim)

eco-macro-count-sim: $(ECO_BUILD)/src.stamp
	$(call macro_count_sim,$(ECO_SRC),$(MACRO_COUNT_DIR)/b/sim)

b1-macro-count-sim: $(B1_BUILD)/src.stamp
	$(call macro_count_sim,$(B1_SRC),$(MACRO_COUNT_DIR)/b1/sim)

# A simulation log given on the command line is read as it is
macro-count: $(if $(filter $(MACRO_COUNT_DIR)/a/sim/workload.log,$(MACRO_COUNT_SIMULATION)),macro-count-sim)
	$(call macro_count_run,$(MACRO_COUNT_SIGNOFF),$(MACRO_COUNT_SIMULATION),$(MACRO_COUNT_OUT))

eco-macro-count: $(if $(filter $(MACRO_COUNT_DIR)/b/sim/workload.log,$(ECO_MACRO_COUNT_SIMULATION)),eco-macro-count-sim)
	$(call macro_count_run,$(ECO_MACRO_COUNT_SIGNOFF),$(ECO_MACRO_COUNT_SIMULATION),$(ECO_MACRO_COUNT_OUT))

b1-macro-count: $(if $(filter $(MACRO_COUNT_DIR)/b1/sim/workload.log,$(B1_MACRO_COUNT_SIMULATION)),b1-macro-count-sim)
	$(call macro_count_run,$(B1_MACRO_COUNT_SIGNOFF),$(B1_MACRO_COUNT_SIMULATION),$(B1_MACRO_COUNT_OUT))

# Revision A's log with every write's A_REN high must fail on the bound, since those writes are billed at
# the higher row, and the log cut short must fail as truncated
MACRO_COUNT_BAD := $(MACRO_COUNT_DIR)/bad
MACRO_COUNT_BAD_CASES := read_enable:'counted macro power [0-9.]* mW is above $(MACRO_COUNT_MAX_MW) mW' \
	truncated:'.* has no POWER end line, so it is truncated'

macro-count-fails:
	@test -s $(MACRO_COUNT_SIMULATION) || $(MAKE) macro-count-sim
	@rm -rf $(MACRO_COUNT_BAD) && mkdir -p $(MACRO_COUNT_BAD)
	@for case in $(MACRO_COUNT_BAD_CASES); do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  sed -f tests/cases/macro_count_$${name}_bad.sed $(MACRO_COUNT_SIMULATION) > $(MACRO_COUNT_BAD)/$$name.log; \
	  ! cmp -s $(MACRO_COUNT_SIMULATION) $(MACRO_COUNT_BAD)/$$name.log || \
	    { echo "macro-count-fails: FAIL tests/cases/macro_count_$${name}_bad.sed changes nothing"; exit 1; }; \
	  if $(call macro_count_run,$(MACRO_COUNT_SIGNOFF),$(MACRO_COUNT_BAD)/$$name.log,$(MACRO_COUNT_BAD)/$$name) \
	    > $(MACRO_COUNT_BAD)/$$name.out 2>&1; then \
	    cat $(MACRO_COUNT_BAD)/$$name.out; \
	    echo "macro-count-fails: FAIL the check passed tests/cases/macro_count_$${name}_bad.sed"; exit 1; \
	  fi; \
	  tail -n 1 $(MACRO_COUNT_BAD)/$$name.out; \
	  tail -n 1 $(MACRO_COUNT_BAD)/$$name.out | grep -q "^macro-count: FAIL $$expected" || \
	    { echo "macro-count-fails: FAIL tests/cases/macro_count_$${name}_bad.sed did not fail on its fault"; exit 1; }; \
	done
	@echo "macro-count-fails: PASS the check failed on every write with A_REN high and on a truncated log"

# What each measure of the next base changes on a routed database: the slow session decides the cells with
# the flow's rules, the typical session reads the power on the sign-off run's parasitics and activity
WHATIF_DIR ?= $(POWER_DIR)/whatif
.PHONY: power-whatif
power-whatif:
	@mkdir -p $(WHATIF_DIR)
	WHATIF_PHASE=decide WHATIF_DB=$(POWER_FLOW_DIR)/final.odb WHATIF_SIGNOFF=$(POWER_SIGNOFF_DIR) \
	  WHATIF_CHANGES=$(WHATIF_DIR)/changes.txt WHATIF_REPORT=$(WHATIF_DIR)/whatif.txt FLOW_BUILD=$(WHATIF_DIR) \
	  openroad -no_init -no_splash -threads $(POWER_THREADS) -exit scripts/power_whatif.tcl \
	  > $(WHATIF_DIR)/decide.log 2>&1 || { tail -n 20 $(WHATIF_DIR)/decide.log; exit 1; }
	@grep '^power what-if' $(WHATIF_DIR)/decide.log
	WHATIF_PHASE=power WHATIF_DB=$(POWER_FLOW_DIR)/final.odb WHATIF_SIGNOFF=$(POWER_SIGNOFF_DIR) \
	  WHATIF_CHANGES=$(WHATIF_DIR)/changes.txt WHATIF_REPORT=$(WHATIF_DIR)/whatif.txt FLOW_BUILD=$(WHATIF_DIR) \
	  openroad -no_init -no_splash -threads $(POWER_THREADS) -exit scripts/power_whatif.tcl \
	  > $(WHATIF_DIR)/power.log 2>&1 || { tail -n 20 $(WHATIF_DIR)/power.log; exit 1; }
	@cat $(WHATIF_DIR)/whatif.txt

# Workload power of a placed or routed database on the activity of its own netlist under the bench
GATE_DB ?= build/flow/7_global_route.odb
GATE_SPEF ?= build/flow/7_global_route_slow.spef
GATE_DIR ?= $(POWER_DIR)/gate
GATE_BAD_DIR = $(GATE_DIR)_bad
.PHONY: power-gate power-gate-fails
power-gate:
	@GATE_THREADS=$(POWER_THREADS) bash scripts/power_gate_sim.sh $(GATE_DB) $(GATE_SPEF) $(GATE_DIR)

# The analysis on the workload's SAIF cut off halfway must fail and name the file
power-gate-fails:
	@test -s $(GATE_DIR)/workload.saif || $(MAKE) power-gate
	@rm -rf $(GATE_BAD_DIR) && mkdir -p $(GATE_BAD_DIR)
	@head -c $$(($$(stat -c %s $(GATE_DIR)/workload.saif) / 2)) $(GATE_DIR)/workload.saif > $(GATE_BAD_DIR)/truncated.saif
	@if GATE_THREADS=$(POWER_THREADS) bash scripts/power_gate_sim.sh $(GATE_DB) $(GATE_SPEF) $(GATE_BAD_DIR)/work \
	  $(GATE_BAD_DIR)/truncated.saif > $(GATE_BAD_DIR)/bad.log 2>&1; then \
	  cat $(GATE_BAD_DIR)/bad.log; echo "power-gate-fails: FAIL the truncated SAIF passed"; exit 1; fi
	@cat $(GATE_BAD_DIR)/bad.log
	@tail -n 1 $(GATE_BAD_DIR)/bad.log | grep -q "^power-gate: FAIL .*truncated.saif" || \
	  { echo "power-gate-fails: FAIL the failure did not name truncated.saif"; exit 1; }
	@echo "power-gate-fails: PASS the analysis failed on $(GATE_BAD_DIR)/truncated.saif"

# Saving of the stream-in write data and word pipeline enables, estimated on a sign-off power run made
# before them (the trial's: POWER_SIGNOFF_DIR=build/signoff/trial_power)
.PHONY: power-enable-estimate
power-enable-estimate:
	@mkdir -p $(POWER_DIR)
	$(PYTHON_EXE) scripts/power_enable_estimate.py --signoff $(POWER_SIGNOFF_DIR) --out $(POWER_DIR)/enable_estimate.rst

# The same enables measured on a power run made with them (POWER_BEFORE_DIR: the run without them)
POWER_BEFORE_DIR ?= build/signoff/trial_power
.PHONY: power-enable-measure
power-enable-measure:
	@mkdir -p $(POWER_DIR)
	$(PYTHON_EXE) scripts/power_enable_measure.py --before $(POWER_BEFORE_DIR)/power/instances.tsv \
	  --after $(POWER_SIGNOFF_DIR)/power/instances.tsv --netlist $(POWER_FLOW_DIR)/final.v \
	  --out $(POWER_DIR)/enable_measure.rst
