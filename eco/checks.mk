# Release 1.2: memory BIST capture through the test access port in every ring
# cycle around done, on a final netlist with a stuck bit in one macro

CAPTURE_NETLIST ?= $(BUILD)/eco/backend/final.v
CAPTURE_OUT ?= $(BUILD)/eco/backend/checks/mbist_capture
CAPTURE_FROZEN_OUT ?= $(CHECKS_DIR)/mbist_capture
CAPTURE_BAD_OUT ?= $(BUILD)/eco/backend/bad/mbist_capture
CAPTURE_FAULTS ?= tests/cases/mbist_stuck_bit/faults.txt
CAPTURE_CHECK = NETLIST_SIM="$(NETLIST_SIM)" $(PYTHON) scripts/sim_mbist_capture.py

.PHONY: check-mbist-capture check-mbist-capture-frozen check-mbist-capture-bad

check-mbist-capture: $(CAPTURE_NETLIST) | require-tools
	$(CAPTURE_CHECK) $(CAPTURE_NETLIST) $(CAPTURE_OUT) $(CAPTURE_FAULTS)

# Release 1.1 shows done one ring cycle before its fail bits. The check must
# fail there on that capture, with every cycle around done covered, or it would
# not tell the two releases apart.
check-mbist-capture-frozen: $(BACKEND_DIR)/eco.done | require-tools
	@mkdir -p $(CAPTURE_FROZEN_OUT); \
	$(CAPTURE_CHECK) $(BACKEND_DIR)/final.v $(CAPTURE_FROZEN_OUT) $(CAPTURE_FAULTS) \
		> $(CAPTURE_FROZEN_OUT)/check.log 2>&1; status=$$?; \
	cat $(CAPTURE_FROZEN_OUT)/check.log; \
	if [ $$status -eq 0 ]; then echo "the capture check passed on release 1.1's netlist"; exit 1; fi; \
	if grep -q -e "no capture after" -e "unchecked" -e "did not finish" $(CAPTURE_FROZEN_OUT)/check.log; then \
		echo "the capture check did not cover release 1.1's netlist"; exit 1; fi; \
	grep "done with fail any 0" $(CAPTURE_FROZEN_OUT)/check.log > $(CAPTURE_FROZEN_OUT)/done_without_fail.txt \
		|| { echo "the capture check failed on release 1.1's netlist, but on no capture of done with fail any 0"; exit 1; }; \
	echo "release 1.1's netlist fails the capture check on done with fail any 0, as it must:"; \
	cat $(CAPTURE_FROZEN_OUT)/done_without_fail.txt

# Each bad case must fail for its own reason: done_seen held at 1 shows done
# while busy, and one run fewer than a scan's seven cycles leaves a cycle
# around done without a capture.
check-mbist-capture-bad: $(CAPTURE_NETLIST) | require-tools
	@mkdir -p $(CAPTURE_BAD_OUT); passed=""; \
	$(CAPTURE_CHECK) $(CAPTURE_NETLIST) $(CAPTURE_BAD_OUT)/done_seen tests/cases/mbist_done_seen_stuck/faults.txt \
		> $(CAPTURE_BAD_OUT)/done_seen.log 2>&1 && passed="$$passed done_seen"; \
	grep -m 3 "done with busy 1" $(CAPTURE_BAD_OUT)/done_seen.log || passed="$$passed done_seen"; \
	$(CAPTURE_CHECK) $(CAPTURE_NETLIST) $(CAPTURE_BAD_OUT)/six_runs $(CAPTURE_FAULTS) --runs 6 \
		> $(CAPTURE_BAD_OUT)/six_runs.log 2>&1 && passed="$$passed six_runs"; \
	grep "no capture after" $(CAPTURE_BAD_OUT)/six_runs.log || passed="$$passed six_runs"; \
	if [ -n "$$passed" ]; then echo "the capture check missed a bad case:$$passed"; exit 1; fi; \
	echo "the capture check failed on both bad cases, as it must"
