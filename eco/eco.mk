# Revision B: the ECO's patches applied to a copy of the RTL, model, testbench and cases

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_TB := $(ECO_BUILD)/tb
ECO_COPIED := rtl model tb tests design.json
ECO_PATCHES := eco/rtl.patch eco/tests.patch
ECO_SIM := $(ECO_TB)/obj/Vmooring_qp_tb
ECO_SIGNOFF_CONFIG := signoff/mooring_qp_eco.toml
ECO_SIGNOFF_THREADS := 4

.PHONY: eco-src eco-design eco-cases eco-sim eco-sim-fails eco-trace eco-patch eco-signoff-function

eco-src: $(ECO_BUILD)/src.stamp
eco-design: $(ECO_BUILD)/design.json

# Copy and patches
# inputs.sha256 holds the hash of every copied file and both patches and is rewritten only when it changes,
# so the copy is made again after a change of content and never after a change of dates alone. base holds
# the copied test sources without eco/tests.patch, and eco-patch writes the difference between base and the
# copy back into eco/tests.patch. Edits made in the copy must be saved that way, and the copy is not made
# again while it differs from both the patch it was made with and eco/tests.patch. src.stamp holds the hash
# of the copy's RTL, so that revision B's synthesis runs again only when that changes.
ECO_INPUTS = $(sort $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' -not -name '*.pyc')) \
             $(ECO_PATCHES)
ECO_TESTED := model tb tests design.json

define eco_diff
	rm -rf $(ECO_BUILD)/diff
	mkdir -p $(ECO_BUILD)/diff/a $(ECO_BUILD)/diff/b
	for path in $(ECO_TESTED); do \
	  ln -s $(abspath $(ECO_BUILD))/base/$$path $(ECO_BUILD)/diff/a/$$path; \
	  ln -s $(abspath $(ECO_SRC))/$$path $(ECO_BUILD)/diff/b/$$path; \
	done
	cd $(ECO_BUILD)/diff && { diff -ruN -x __pycache__ -x '*.pyc' a b > raw.patch; test $$? -le 1; }
	sed -E -e '/^diff /d' -e 's/^((---|\+\+\+) [^\t]+)\t.*/\1/' $(ECO_BUILD)/diff/raw.patch > $(1)
endef

$(ECO_BUILD)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi

$(ECO_BUILD)/src.stamp: $(ECO_BUILD)/inputs.sha256
	@if [ -f $(ECO_BUILD)/applied.patch ] && [ -d $(ECO_SRC) ] && [ -d $(ECO_BUILD)/base ]; then \
	  $(MAKE) -s eco-saved || exit 1; \
	fi
	rm -rf $(ECO_SRC) $(ECO_BUILD)/base
	mkdir -p $(ECO_SRC) $(ECO_BUILD)/base
	tar -c --exclude=__pycache__ --exclude='*.pyc' $(ECO_COPIED) | tar -x -C $(ECO_SRC)
	tar -c --exclude=__pycache__ --exclude='*.pyc' $(ECO_TESTED) | tar -x -C $(ECO_BUILD)/base
	for file in $(ECO_PATCHES); do \
	  patch -p1 -s --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$file || exit 1; \
	done
	cp eco/tests.patch $(ECO_BUILD)/applied.patch
	cd $(ECO_SRC) && sha256sum rtl/files.f $$(sed -e 's/#.*//' -e 's|//.*||' rtl/files.f) > $(abspath $@)

# Fails when the copy holds edits that neither patch has
.PHONY: eco-saved
eco-saved:
	$(call eco_diff,$(ECO_BUILD)/diff/copy.patch)
	@if ! cmp -s $(ECO_BUILD)/diff/copy.patch $(ECO_BUILD)/applied.patch && \
	    ! cmp -s $(ECO_BUILD)/diff/copy.patch eco/tests.patch; then \
	  echo "eco: $(ECO_SRC) has changes that are not in eco/tests.patch; run make eco-patch to keep them," \
	       "or remove $(ECO_SRC) to drop them"; \
	  exit 1; \
	fi

$(ECO_SRC)/design.json $(ECO_SRC)/tb/runs $(ECO_SRC)/tb/mooring_qp_tb.sv: $(ECO_BUILD)/src.stamp ;

# Design description for the sign-off command, which runs from the project's root
$(ECO_BUILD)/design.json: $(ECO_SRC)/design.json eco/design_json.py
	python3 eco/design_json.py $(ECO_SRC) > $@.new
	mv -f $@.new $@

# Cases
# The patched model writes revision B's scripts and run list, and must still write revision A's scripts
# exactly as committed.
eco-cases: $(ECO_BUILD)/src.stamp
	cd $(ECO_SRC) && python3 model/selftest.py
	cd $(ECO_SRC) && python3 model/gen_cases.py --revision B --out tests/cases/revb
	cd $(ECO_SRC) && python3 model/gen_cases.py --revision B --list > tb/runs
	rm -rf $(ECO_BUILD)/reva_cases
	cd $(ECO_SRC) && python3 model/gen_cases.py --out $(abspath $(ECO_BUILD))/reva_cases > /dev/null
	@for file in tests/cases/*.hex; do \
	  case $$file in *.trace.hex) continue;; esac; \
	  cmp -s $$file $(ECO_BUILD)/reva_cases/$${file##*/} || { echo "eco-cases: the patched model changes $$file"; exit 1; }; \
	done
	$(MAKE) eco-patch

# Testbench
$(ECO_SIM): $(ECO_BUILD)/src.stamp $(ECO_SRC)/tb/mooring_qp_tb.sv
	@test -n "$(PDK_ROOT)" || (echo "PDK_ROOT is not set" && false)
	@mkdir -p $(ECO_TB)
	cd $(ECO_SRC) && verilator --binary --timing -j $(TB_JOBS) -Wno-fatal +define+FUNCTIONAL \
	  --top-module mooring_qp_tb -Mdir $(abspath $(ECO_TB))/obj \
	  $(TB_CELL_MODELS) $(TB_SRAM_MODELS) $$(sed -e 's/\#.*//' -e 's|//.*||' rtl/files.f) tb/mooring_qp_tb.sv

# Every run of the copy's tb/runs, from the copy's root; a run passes only on a last line of BENCH PASS
eco-sim: $(ECO_SIM) $(ECO_SRC)/tb/runs
	@mkdir -p $(ECO_TB)/logs
	@failed=0; total_start=$$(date +%s.%N); \
	while read -r plusargs; do \
	  [ -z "$$plusargs" ] && continue; \
	  name=$$(echo $$plusargs | sed -e 's/^+test=//' -e 's/ .*//'); \
	  log=$(abspath $(ECO_TB))/logs/$$name.log; \
	  start=$$(date +%s.%N); \
	  (cd $(ECO_SRC) && timeout 120 $(abspath $(ECO_SIM)) $$plusargs +period_ns=$(TB_PERIOD_NS)) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v -e '^\s*$$' -e '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf "%-24s pass %6.2f s\n" $$name $$seconds; \
	  else \
	    printf "%-24s FAIL %6.2f s  %s\n" $$name $$seconds "$$(grep -m1 -E 'ERROR|BENCH FAIL' $$log)"; \
	    failed=1; \
	  fi; \
	done < $(ECO_SRC)/tb/runs; \
	printf "all runs %6.2f s\n" $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed

# Bad cases
# The revision B testbench must fail every run on revision A's RTL, which truncates and reads STATUS bit 15
# as 0, and the timing check must fail when revision A's trace of cold_reference has its first beat a cycle
# late (tests/cases/revb/timing_bad.sed).
ECO_BAD := $(ECO_BUILD)/bad

eco-sim-fails: $(ECO_SIM) $(ECO_SRC)/tb/runs
	rm -rf $(ECO_BAD)
	mkdir -p $(ECO_BAD)/src $(ECO_BAD)/timing
	tar -c -C $(ECO_SRC) model tb tests design.json | tar -x -C $(ECO_BAD)/src
	tar -c rtl | tar -x -C $(ECO_BAD)/src
	cd $(ECO_BAD)/src && verilator --binary --timing -j $(TB_JOBS) -Wno-fatal +define+FUNCTIONAL \
	  --top-module mooring_qp_tb -Mdir $(abspath $(ECO_BAD))/obj \
	  $(TB_CELL_MODELS) $(TB_SRAM_MODELS) $$(sed -e 's/\#.*//' -e 's|//.*||' rtl/files.f) tb/mooring_qp_tb.sv \
	  > $(abspath $(ECO_BAD))/build.log 2>&1
	@passed=0; \
	while read -r plusargs; do \
	  [ -z "$$plusargs" ] && continue; \
	  name=$$(echo $$plusargs | sed -e 's/^+test=//' -e 's/ .*//'); \
	  log=$(abspath $(ECO_BAD))/$$name.log; \
	  (cd $(ECO_BAD)/src && timeout 120 $(abspath $(ECO_BAD))/obj/Vmooring_qp_tb $$plusargs +period_ns=$(TB_PERIOD_NS)) \
	    > $$log 2>&1; \
	  if grep -q "BENCH FAIL" $$log; then \
	    printf "%-24s fails on revision A: %s\n" $$name "$$(grep -m1 '^ERROR' $$log | cut -c1-110)"; \
	  else \
	    echo "eco-sim-fails: FAIL $$name does not fail on revision A's RTL"; passed=1; \
	  fi; \
	done < $(ECO_SRC)/tb/runs; \
	test $$passed -eq 0
	sed -f $(ECO_SRC)/tests/cases/revb/timing_bad.sed $(ECO_SRC)/tests/cases/cold_reference.trace.hex \
	  > $(ECO_BAD)/timing/cold_reference.trace.hex
	@(cd $(ECO_SRC) && $(abspath $(ECO_SIM)) +test=cold_reference +cases=tests/cases/revb \
	  +base_cases=$(abspath $(ECO_BAD))/timing +period_ns=$(TB_PERIOD_NS)) > $(ECO_BAD)/timing.log 2>&1; \
	if ! grep -q "^ERROR .*timing: event 1 is kind 01 cycle 3752" $(ECO_BAD)/timing.log; then \
	  echo "eco-sim-fails: FAIL the timing check passed a late beat"; exit 1; \
	fi
	@echo "eco-sim-fails: PASS every run fails on revision A's RTL, and the timing check on a late beat"

# Freeze revision B's traces from passing runs into the copy, then into eco/tests.patch
eco-trace: $(ECO_SIM) $(ECO_SRC)/tb/runs
	cd $(ECO_SRC) && python3 model/gen_trace.py --sim $(abspath $(ECO_SIM)) --period $(TB_PERIOD_NS) \
	  $(if $(TB_TRACE_RUNS),--only $(TB_TRACE_RUNS))
	$(MAKE) eco-patch

# eco/tests.patch from the copy, without dates; the copy is taken as it is, not made again first
eco-patch:
	@test -d $(ECO_SRC) -a -d $(ECO_BUILD)/base || (echo "eco-patch: no copy in $(ECO_SRC)" && false)
	$(call eco_diff,eco/tests.patch.new)
	mv -f eco/tests.patch.new eco/tests.patch

# Function part of revision B's sign-off
eco-signoff-function: $(ECO_BUILD)/design.json
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(ECO_SIGNOFF_THREADS) \
	  --out build/signoff/eco_function
