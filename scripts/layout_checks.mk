# Layout targets that sign-off does not measure

SPARE_LIST ?= $(FLOW_DIR)/spare_cells.txt

.PHONY: check-scan-enable check-scan-enable-bad check-spares check-spares-bad check-spare-clocks check-spare-clocks-bad

check-scan-enable: $(BACKEND_DIR)/views.done scripts/check_scan_enable.py
	$(PYTHON) scripts/check_scan_enable.py $(BACKEND_DIR)/views/scan_enable_slow.txt

check-scan-enable-bad: scripts/check_scan_enable.py
	@mkdir -p $(BAD_DIR)
	@if $(PYTHON) scripts/check_scan_enable.py tests/cases/scan_enable_late/scan_enable_slow.txt \
		> $(BAD_DIR)/scan_enable.log 2>&1; then \
		cat $(BAD_DIR)/scan_enable.log; echo "the scan enable check passed an arrival of 5.2 ns"; exit 1; fi
	@grep "over the 5.0 ns limit" $(BAD_DIR)/scan_enable.log \
		|| { cat $(BAD_DIR)/scan_enable.log; echo "the scan enable check failed for another reason"; exit 1; }
	@echo "the scan enable check failed the arrival of 5.2 ns, as it must"

check-spares: $(PLACED_DB) scripts/check_spares.py
	$(PYTHON) scripts/check_spares.py $(SPARE_LIST)

check-spares-bad: scripts/check_spares.py
	@mkdir -p $(BAD_DIR)
	@if $(PYTHON) scripts/check_spares.py tests/cases/spares_far_unit/spare_cells.txt > $(BAD_DIR)/spares.log 2>&1; then \
		cat $(BAD_DIR)/spares.log; echo "the spare check passed a ring unit 130 um from its cluster"; exit 1; fi
	@grep "u_control.u_node is 130.0 um" $(BAD_DIR)/spares.log && grep -q "FAIL: 1 spare" $(BAD_DIR)/spares.log \
		|| { cat $(BAD_DIR)/spares.log; echo "the spare check failed for another reason"; exit 1; }
	@echo "the spare check failed the ring unit 130 um from its cluster, as it must"

check-spare-clocks: $(BACKEND_DIR)/fill.done scripts/check_spare_clocks.tcl
	@mkdir -p $(CHECKS_DIR)
	@CHECK_DEF=$(BACKEND_DIR)/final.def CHECK_SPARES=$(SPARE_LIST) \
		$(OPENROAD) scripts/check_spare_clocks.tcl > $(CHECKS_DIR)/spare_clocks.log 2>&1; \
	status=$$?; grep -e '^spare clocks' -e '^  ' -e ERROR $(CHECKS_DIR)/spare_clocks.log; exit $$status

# One spare flop of the small layout hangs on a clock gate's output, and it
# alone must be reported
SPARE_CLOCK_CASE = tests/cases/spare_gated_leaf
check-spare-clocks-bad: scripts/check_spare_clocks.tcl
	@mkdir -p $(BAD_DIR)
	@if CHECK_DEF=$(SPARE_CLOCK_CASE)/layout.def CHECK_SPARES=$(SPARE_CLOCK_CASE)/spare_cells.txt \
		$(OPENROAD) scripts/check_spare_clocks.tcl > $(BAD_DIR)/spare_clocks.log 2>&1; then \
		grep '^spare clocks' $(BAD_DIR)/spare_clocks.log; echo "the spare clock check passed a spare flop on a gated leaf"; exit 1; fi
	@grep "spare_00_sdfrbpq_2 (sg13g2_sdfrbpq_1): driven through u_gate" $(BAD_DIR)/spare_clocks.log \
		&& grep -q "FAIL: 1 spare" $(BAD_DIR)/spare_clocks.log \
		|| { tail -20 $(BAD_DIR)/spare_clocks.log; echo "the spare clock check failed for another reason"; exit 1; }
	@echo "the spare clock check failed the spare flop on a gated leaf, as it must"
