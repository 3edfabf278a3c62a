# Stuck-bit bench of release 1.2, on the patched copy and on release 1.1's RTL

ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_FROZEN_BENCH_DIR := $(ECO_DIR)/bench_frozen
ECO_BENCH_TESTS := mbist_faults mbist_capture mbist_resets
ECO_BENCH_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	-j 4 --top-module mvm_tb -o bench

.PHONY: eco-bench-faults eco-bench-frozen

# The RTL list comes from the copy's design file, which exists only once the
# patches are applied, so it is read in the recipe.
eco-bench-faults: $(ECO_STAMP)
	mkdir -p $(ECO_BENCH_DIR)
	$(SIM_VERILATE) $(ECO_BENCH_OPTIONS) --Mdir $(ECO_BENCH_DIR)/obj $(KIT_MODELS) \
		$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json) \
		-f $(ECO_SRC)/tb/mvm_tb_faults.f > $(ECO_BENCH_DIR)/build.log 2>&1 \
		|| { tail -20 $(ECO_BENCH_DIR)/build.log; exit 1; }
	@failed=0; \
	for seed in $(FAULT_SEEDS); do \
		for test in $(ECO_BENCH_TESTS); do \
			log=$(ECO_BENCH_DIR)/$$test.seed$$seed.log; \
			start=$$(date +%s%N); \
			$(ECO_BENCH_DIR)/obj/bench +verilator+seed+$$seed +test=$$test +seed=$$seed +period_ns=$(CORE_PERIOD) \
				> $$log 2>&1; \
			end=$$(date +%s%N); \
			last=$$(grep -v '^- ' $$log | tail -n 1); \
			echo "$$test seed $$seed: $$last ($$(( (end - start) / 1000000 )) ms)"; \
			if [ "$$last" != "BENCH PASS" ]; then grep -E "BENCH FAIL|error" $$log; failed=1; fi; \
		done; \
	done; \
	test $$failed -eq 0

# Release 1.1 shows done one ring edge before the fail bits, so the capture
# run must fail there on a capture with done and fail any 0, and only that
# failure makes this target pass.
eco-bench-frozen: $(ECO_STAMP)
	mkdir -p $(ECO_FROZEN_BENCH_DIR)
	$(SIM_VERILATE) $(ECO_BENCH_OPTIONS) --Mdir $(ECO_FROZEN_BENCH_DIR)/obj $(KIT_MODELS) $(RTL) \
		-f $(ECO_SRC)/tb/mvm_tb_faults.f > $(ECO_FROZEN_BENCH_DIR)/build.log 2>&1 \
		|| { tail -20 $(ECO_FROZEN_BENCH_DIR)/build.log; exit 1; }
	@log=$(ECO_FROZEN_BENCH_DIR)/mbist_capture.log; \
	$(ECO_FROZEN_BENCH_DIR)/obj/bench +verilator+seed+1 +test=mbist_capture +seed=1 +period_ns=$(CORE_PERIOD) \
		> $$log 2>&1; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	echo "mbist_capture on release 1.1's RTL: $$last"; \
	grep "BENCH FAIL" $$log; \
	if [ "$$last" = "BENCH PASS" ]; then \
		echo "the capture run passed release 1.1's RTL"; exit 1; \
	elif grep -q "BENCH FAIL.*BIST capture [01]10 .*done with fail any 0, expected 1" $$log; then \
		echo "the capture run failed release 1.1's RTL on done with fail any 0, as it must"; \
	else \
		echo "the capture run did not fail on done with fail any 0"; exit 1; \
	fi
