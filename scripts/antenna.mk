# Strict antenna check of each revision's GDS (scripts/antenna_strict.sh), with the metal and gates inside
# the SRAMs, where a driver or diode counts only from the metal that joins it. Sign-off and check_antennas
# do not make this check. Each run takes over half an hour on the full GDS.
ANTENNA_THREADS ?= 4
.PHONY: antenna-strict eco-antenna-strict b1-antenna-strict antenna-strict-fails

antenna-strict: $(FLOW_BUILD)/final.gds
	scripts/antenna_strict.sh $(FLOW_BUILD)/final.gds mooring_qp $(CHECKS_BUILD)/antenna_a $(ANTENNA_THREADS)

eco-antenna-strict: $(ECO_FLOW)/final.gds
	scripts/antenna_strict.sh $(ECO_FLOW)/final.gds mooring_qp $(CHECKS_BUILD)/antenna_b $(ANTENNA_THREADS)

b1-antenna-strict: $(B1_FLOW)/final.gds
	scripts/antenna_strict.sh $(B1_FLOW)/final.gds mooring_qp $(CHECKS_BUILD)/antenna_b1 $(ANTENNA_THREADS)

# The bad case (tests/cases/antenna_bad.py): one gate under a large Metal1 plate, which the check must fail
# at Metal1 and nowhere else first
antenna-strict-fails:
	@mkdir -p $(CHECKS_BUILD)/antenna_bad
	$(PYTHON_EXE) tests/cases/antenna_bad.py $(CHECKS_BUILD)/antenna_bad/bad.gds
	@if scripts/antenna_strict.sh $(CHECKS_BUILD)/antenna_bad/bad.gds antenna_bad $(CHECKS_BUILD)/antenna_bad 1; then \
	  echo "antenna-strict-fails: FAIL the check passed the bad case"; exit 1; fi; \
	if ! grep -q "first over in Ant.b_Metal1 " $(CHECKS_BUILD)/antenna_bad/antenna_summary.txt || \
	   ! grep -q "^gates over a limit  1$$" $(CHECKS_BUILD)/antenna_bad/antenna_summary.txt; then \
	  echo "antenna-strict-fails: FAIL the check failed the bad case for another reason"; exit 1; fi; \
	echo "antenna-strict-fails: PASS the check failed the bad case at Metal1"
