# Revision B1: its patches applied to a copy of revision B's RTL, model, testbench and cases

B1_BUILD := build/b1
B1_SRC := $(B1_BUILD)/src
B1_TB := $(B1_BUILD)/tb
B1_PATCHES := eco/b1/rtl.patch eco/b1/tests.patch
B1_SIM := $(B1_TB)/obj/Vmooring_qp_tb
B1_SIGNOFF_CONFIG := signoff/mooring_qp_b1.toml
B1_SIGNOFF_THREADS := 4

.PHONY: b1-src b1-design b1-cases b1-sim b1-sim-fails b1-trace b1-patch b1-signoff-function

b1-src: $(B1_BUILD)/src.stamp
b1-design: $(B1_BUILD)/design.json

# Copy and patches
# Revision B's copy is made first. inputs.sha256 holds the hash of every file of that copy and of both
# patches, and is rewritten only when it changes, so the copy is made again after a change of content and
# never after a change of dates alone. base holds the copied test sources without eco/b1/tests.patch, and
# b1-patch writes the difference between base and the copy back into eco/b1/tests.patch. As with revision B,
# the copy is not made again while it holds edits that are in neither patch. src.stamp holds the hash of the
# copy's RTL.
B1_TESTED := model tb tests design.json

define b1_diff
	rm -rf $(B1_BUILD)/diff
	mkdir -p $(B1_BUILD)/diff/a $(B1_BUILD)/diff/b
	for path in $(B1_TESTED); do \
	  ln -s $(abspath $(B1_BUILD))/base/$$path $(B1_BUILD)/diff/a/$$path; \
	  ln -s $(abspath $(B1_SRC))/$$path $(B1_BUILD)/diff/b/$$path; \
	done
	cd $(B1_BUILD)/diff && { diff -ruN -x __pycache__ -x '*.pyc' a b > raw.patch; test $$? -le 1; }
	sed -E -e '/^diff /d' -e 's/^((---|\+\+\+) [^\t]+)\t.*/\1/' $(B1_BUILD)/diff/raw.patch > $(1)
endef

# The copied files are listed when the recipe runs, after revision B's copy has been made.
$(B1_BUILD)/inputs.sha256: $(ECO_BUILD)/src.stamp FORCE
	@mkdir -p $(@D)
	@(cd $(ECO_SRC) && find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' -not -name '*.pyc' | LC_ALL=C sort | \
	  xargs sha256sum) > $@.new
	@sha256sum $(B1_PATCHES) >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# An empty tests patch is skipped, since patch refuses one.
$(B1_BUILD)/src.stamp: $(B1_BUILD)/inputs.sha256
	@if [ -f $(B1_BUILD)/applied.patch ] && [ -d $(B1_SRC) ] && [ -d $(B1_BUILD)/base ]; then \
	  $(MAKE) -s b1-saved || exit 1; \
	fi
	rm -rf $(B1_SRC) $(B1_BUILD)/base
	mkdir -p $(B1_SRC) $(B1_BUILD)/base
	tar -c -C $(ECO_SRC) --exclude=__pycache__ --exclude='*.pyc' $(ECO_COPIED) | tar -x -C $(B1_SRC)
	tar -c -C $(ECO_SRC) --exclude=__pycache__ --exclude='*.pyc' $(B1_TESTED) | tar -x -C $(B1_BUILD)/base
	for file in $(B1_PATCHES); do \
	  test -s $$file || continue; \
	  patch -p1 -s --forward --fuzz=0 --no-backup-if-mismatch -d $(B1_SRC) -i $(CURDIR)/$$file || exit 1; \
	done
	cp eco/b1/tests.patch $(B1_BUILD)/applied.patch
	cd $(B1_SRC) && sha256sum rtl/files.f $$(sed -e 's/#.*//' -e 's|//.*||' rtl/files.f) > $(abspath $@)

# Fails when the copy holds edits that neither patch has
.PHONY: b1-saved
b1-saved:
	$(call b1_diff,$(B1_BUILD)/diff/copy.patch)
	@if ! cmp -s $(B1_BUILD)/diff/copy.patch $(B1_BUILD)/applied.patch && \
	    ! cmp -s $(B1_BUILD)/diff/copy.patch eco/b1/tests.patch; then \
	  echo "b1: $(B1_SRC) has changes that are not in eco/b1/tests.patch; run make b1-patch to keep them," \
	       "or remove $(B1_SRC) to drop them"; \
	  exit 1; \
	fi

$(B1_SRC)/design.json $(B1_SRC)/tb/runs $(B1_SRC)/tb/mooring_qp_tb.sv: $(B1_BUILD)/src.stamp ;

# Design description for the sign-off command, which runs from the project's root
$(B1_BUILD)/design.json: $(B1_SRC)/design.json eco/design_json.py
	python3 eco/design_json.py $(B1_SRC) > $@.new
	mv -f $@.new $@

# Cases
# The patched model writes revision B1's scripts and run list, and must still write revision A's scripts as
# committed and revision B's as its patch holds them.
B1_REVA_CASES := $(B1_TB)/reva_cases
B1_REVB_CASES := $(B1_TB)/revb_cases

b1-cases: $(B1_BUILD)/src.stamp
	cd $(B1_SRC) && python3 model/selftest.py
	cd $(B1_SRC) && python3 model/gen_cases.py --revision B1 --out tests/cases/revb1
	cd $(B1_SRC) && python3 model/gen_cases.py --revision B1 --list > tb/runs
	rm -rf $(B1_REVA_CASES) $(B1_REVB_CASES)
	cd $(B1_SRC) && python3 model/gen_cases.py --out $(abspath $(B1_REVA_CASES)) > /dev/null
	cd $(B1_SRC) && python3 model/gen_cases.py --revision B --out $(abspath $(B1_REVB_CASES)) > /dev/null
	@for file in tests/cases/*.hex; do \
	  case $$file in *.trace.hex) continue;; esac; \
	  cmp -s $$file $(B1_REVA_CASES)/$${file##*/} || { echo "b1-cases: the patched model changes $$file"; exit 1; }; \
	done
	@for file in $(ECO_SRC)/tests/cases/revb/*.hex; do \
	  case $$file in *.trace.hex) continue;; esac; \
	  cmp -s $$file $(B1_REVB_CASES)/$${file##*/} || { echo "b1-cases: the patched model changes $$file"; exit 1; }; \
	done
	@echo "b1-cases: revision A's and revision B's scripts are unchanged"
	$(MAKE) b1-patch

# Testbench
$(B1_SIM): $(B1_BUILD)/src.stamp $(B1_SRC)/tb/mooring_qp_tb.sv
	@test -n "$(PDK_ROOT)" || (echo "PDK_ROOT is not set" && false)
	@mkdir -p $(B1_TB)
	cd $(B1_SRC) && verilator --binary --timing -j $(TB_JOBS) -Wno-fatal +define+FUNCTIONAL \
	  --top-module mooring_qp_tb -Mdir $(abspath $(B1_TB))/obj \
	  $(TB_CELL_MODELS) $(TB_SRAM_MODELS) $$(sed -e 's/\#.*//' -e 's|//.*||' rtl/files.f) tb/mooring_qp_tb.sv

# Every run of the copy's tb/runs, from the copy's root; a run passes only on a last line of BENCH PASS
b1-sim: $(B1_SIM) $(B1_SRC)/tb/runs
	@mkdir -p $(B1_TB)/logs
	@failed=0; total_start=$$(date +%s.%N); \
	while read -r plusargs; do \
	  [ -z "$$plusargs" ] && continue; \
	  name=$$(echo $$plusargs | sed -e 's/^+test=//' -e 's/ .*//'); \
	  log=$(abspath $(B1_TB))/logs/$$name.log; \
	  start=$$(date +%s.%N); \
	  (cd $(B1_SRC) && timeout 120 $(abspath $(B1_SIM)) $$plusargs +period_ns=$(TB_PERIOD_NS)) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v -e '^\s*$$' -e '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf "%-24s pass %6.2f s\n" $$name $$seconds; \
	  else \
	    printf "%-24s FAIL %6.2f s  %s\n" $$name $$seconds "$$(grep -m1 -E 'ERROR|BENCH FAIL' $$log)"; \
	    failed=1; \
	  fi; \
	done < $(B1_SRC)/tb/runs; \
	printf "all runs %6.2f s\n" $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed

# Bad cases
# Revision B1's testbench must fail every run on revision B's RTL, which has no IRQ_ENABLE.sat, and the
# comparison with revision B's trace must fail when that trace of cold_reference has its first output beat a
# cycle late or a beat with other data (tests/cases/revb1/*_bad.sed).
B1_BAD := $(B1_BUILD)/bad

b1-sim-fails: $(B1_SIM) $(B1_SRC)/tb/runs
	rm -rf $(B1_BAD)
	mkdir -p $(B1_BAD)/src $(B1_BAD)/late $(B1_BAD)/data
	tar -c -C $(B1_SRC) model tb tests design.json | tar -x -C $(B1_BAD)/src
	tar -c -C $(ECO_SRC) rtl | tar -x -C $(B1_BAD)/src
	cd $(B1_BAD)/src && verilator --binary --timing -j $(TB_JOBS) -Wno-fatal +define+FUNCTIONAL \
	  --top-module mooring_qp_tb -Mdir $(abspath $(B1_BAD))/obj \
	  $(TB_CELL_MODELS) $(TB_SRAM_MODELS) $$(sed -e 's/\#.*//' -e 's|//.*||' rtl/files.f) tb/mooring_qp_tb.sv \
	  > $(abspath $(B1_BAD))/build.log 2>&1
	@passed=0; \
	while read -r plusargs; do \
	  [ -z "$$plusargs" ] && continue; \
	  name=$$(echo $$plusargs | sed -e 's/^+test=//' -e 's/ .*//'); \
	  log=$(abspath $(B1_BAD))/$$name.log; \
	  (cd $(B1_BAD)/src && timeout 120 $(abspath $(B1_BAD))/obj/Vmooring_qp_tb $$plusargs +period_ns=$(TB_PERIOD_NS)) \
	    > $$log 2>&1; \
	  if grep -q "BENCH FAIL" $$log; then \
	    printf "%-24s fails on revision B: %s\n" $$name "$$(grep -m1 '^ERROR' $$log | cut -c1-110)"; \
	  else \
	    echo "b1-sim-fails: FAIL $$name does not fail on revision B's RTL"; passed=1; \
	  fi; \
	done < $(B1_SRC)/tb/runs; \
	test $$passed -eq 0
	@for fault in late data; do \
	  sed -f $(B1_SRC)/tests/cases/revb1/$${fault}_bad.sed $(B1_SRC)/tests/cases/revb/cold_reference.trace.hex \
	    > $(B1_BAD)/$$fault/cold_reference.trace.hex; \
	  (cd $(B1_SRC) && $(abspath $(B1_SIM)) +test=cold_reference +cases=tests/cases/revb1 \
	    +base_cases=$(abspath $(B1_BAD))/$$fault +period_ns=$(TB_PERIOD_NS)) > $(B1_BAD)/$$fault.log 2>&1; \
	  expected=$$(sed -n 's/^# expect: //p' $(B1_SRC)/tests/cases/revb1/$${fault}_bad.sed); \
	  if ! grep -q "^ERROR .*$$expected" $(B1_BAD)/$$fault.log; then \
	    echo "b1-sim-fails: FAIL the comparison with revision B's trace passed a $$fault beat"; exit 1; \
	  fi; \
	  printf "%-24s fails on %s: %s\n" cold_reference $${fault}_bad.sed "$$(grep -m1 '^ERROR' $(B1_BAD)/$$fault.log | cut -c1-150)"; \
	done
	@echo "b1-sim-fails: PASS every run fails on revision B's RTL, and the comparison with revision B's trace" \
	  "on a late beat and on a changed one"

# Freeze revision B1's traces from passing runs into the copy, then into eco/b1/tests.patch
b1-trace: $(B1_SIM) $(B1_SRC)/tb/runs
	cd $(B1_SRC) && python3 model/gen_trace.py --sim $(abspath $(B1_SIM)) --period $(TB_PERIOD_NS) \
	  $(if $(TB_TRACE_RUNS),--only $(TB_TRACE_RUNS))
	$(MAKE) b1-patch

# eco/b1/tests.patch from the copy, without dates; the copy is taken as it is, not made again first
b1-patch:
	@test -d $(B1_SRC) -a -d $(B1_BUILD)/base || (echo "b1-patch: no copy in $(B1_SRC)" && false)
	$(call b1_diff,eco/b1/tests.patch.new)
	mv -f eco/b1/tests.patch.new eco/b1/tests.patch

# Function part of revision B1's sign-off
b1-signoff-function: $(B1_BUILD)/design.json
	signoff run $(B1_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(B1_SIGNOFF_THREADS) \
	  --out build/signoff/b1_function
