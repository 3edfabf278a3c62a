# BIST status benches: the design's bench with the capture and reset runs,
# with and without the synchronizer model that resolves a random cycle late

BENCH_JOBS ?= 2
CAPTURE_SEEDS ?= 1 2 3
CAPTURE_TESTS := mbist_capture mbist_resets
CAPTURE_DIR := $(BUILD)/bench_capture
CAPTURE_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	-j $(BENCH_JOBS) --top-module mvm_tb -o bench
SYNC_MODELS := tb/mvm_tb_sync.sv tb/mvm_tb_reset_sync.sv
SYNC_RTL := rtl/mvm_sync.sv rtl/mvm_reset_sync.sv
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
# The kit's cell models, and the bench's own macro models that hold a stuck bit
CELL_MODELS = $(filter $(KIT_REF)/sg13g2_stdcell/%,$(KIT_MODELS))
SRAM_MODELS := tb/mvm_tb_sram_array.sv tb/mvm_tb_sram_64x64.sv tb/mvm_tb_sram_256x32.sv

.PHONY: bench-capture bench-capture-1.2

# build DIR RTL...: the design's bench on the given RTL, with the bench's
# synchronizers in place of the design's
define capture_build
	mkdir -p $(1)
	$(SIM_VERILATE) $(CAPTURE_OPTIONS) --Mdir $(1)/obj $(CELL_MODELS) $(SRAM_MODELS) \
		$(filter-out %/mvm_sync.sv %/mvm_reset_sync.sv,$(2)) $(SYNC_MODELS) $(BENCH_FILES) \
		> $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# Runs TEST of the bench in DIR for each seed:mode of RUNS (mode plain or
# jitter) and prints one line each; failed is set to 1 when one fails.
define capture_runs
	for run in $(3); do \
		seed=$${run%%:*}; mode=$${run##*:}; jitter=""; \
		if [ $$mode = jitter ]; then jitter=+sync_jitter; fi; \
		log=$(1)/$(2).seed$$seed.$$mode.log; \
		start=$$(date +%s%N); \
		$(1)/obj/bench +verilator+seed+$$seed +test=$(2) +seed=$$seed $$jitter +period_ns=$(CORE_PERIOD) > $$log 2>&1; \
		end=$$(date +%s%N); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		echo "$(2) seed $$seed $$mode: $$last ($$(( (end - start) / 1000000 )) ms) $$(grep -h '^synchronizers' $$log)"; \
		if [ "$$last" != "BENCH PASS" ]; then grep -m 8 "BENCH FAIL" $$log; failed=1; fi; \
	done
endef

# Each run once without jitter, where the edges are exact, then with the late
# synchronizers at every seed
CAPTURE_RUNS := $(firstword $(CAPTURE_SEEDS)):plain $(addsuffix :jitter,$(CAPTURE_SEEDS))

bench-capture:
	$(call capture_build,$(CAPTURE_DIR),$(RTL))
	@failed=0; \
	$(foreach test,$(CAPTURE_TESTS),$(call capture_runs,$(CAPTURE_DIR),$(test),$(CAPTURE_RUNS));) \
	test $$failed -eq 0

# Release 1.2's RTL (release 1.1 with its BIST status patch) must fail the
# capture run with the late synchronizers on a capture of 000 at every seed,
# since its busy and done cross in synchronizers of their own. Only that
# failure passes.
CAPTURE_OLD_DIR := $(BUILD)/bench_capture_1.2
CAPTURE_OLD_COMMIT := a94c05c

bench-capture-1.2: tests/cases/rtl_bist_status_1.2.patch
	rm -rf $(CAPTURE_OLD_DIR)/src
	mkdir -p $(CAPTURE_OLD_DIR)/src
	git archive $(CAPTURE_OLD_COMMIT) rtl design.json | tar -x -C $(CAPTURE_OLD_DIR)/src
	patch -p1 -s -d $(CAPTURE_OLD_DIR)/src < tests/cases/rtl_bist_status_1.2.patch
	$(call capture_build,$(CAPTURE_OLD_DIR),$(addprefix $(CAPTURE_OLD_DIR)/src/,$(shell git show $(CAPTURE_OLD_COMMIT):design.json \
		| python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')))
	@failed=0; \
	$(call capture_runs,$(CAPTURE_OLD_DIR),mbist_capture,$(addsuffix :jitter,$(CAPTURE_SEEDS))); \
	for seed in $(CAPTURE_SEEDS); do \
		if ! grep -q "BENCH FAIL.*BIST capture 000 " $(CAPTURE_OLD_DIR)/mbist_capture.seed$$seed.jitter.log; then \
			echo "seed $$seed: the capture run saw no capture of 000 on release 1.2's RTL"; exit 1; \
		fi; \
	done; \
	echo "the capture run failed release 1.2's RTL on a capture of 000 at every seed, as it must"

# The netlist capture check must fail on a netlist whose ring-side busy is
# held at 0, on a capture of 000 before done, and on one whose done is held at
# 1, on done with busy 1. The forced flops carry synthesis's register names.
STATUS_BAD_NETLIST ?= $(NETLIST)
STATUS_BAD_DIR ?= $(BUILD)/capture_check_bad

.PHONY: check-mbist-capture-status-bad
check-mbist-capture-status-bad: $(STATUS_BAD_NETLIST)
	@mkdir -p $(STATUS_BAD_DIR); passed=""; \
	for case in busy_stuck_low:"000 between the start and done" done_stuck_high:"done with busy 1"; do \
		name=$${case%%:*}; reason=$${case#*:}; log=$(STATUS_BAD_DIR)/$$name.log; \
		NETLIST_SIM="$(NETLIST_SIM)" $(PYTHON) scripts/sim_mbist_capture.py $(STATUS_BAD_NETLIST) \
			$(STATUS_BAD_DIR)/$$name tests/cases/mbist_$$name/faults.txt > $$log 2>&1 && passed="$$passed $$name"; \
		grep -m 2 "$$reason" $$log || passed="$$passed $$name"; \
	done; \
	if [ -n "$$passed" ]; then echo "the capture check missed a bad case:$$passed"; exit 1; fi; \
	echo "the capture check failed on both bad cases, as it must"

# Every run of the design's bench with the synchronizer model, once without
# jitter at seed 1 and with it at each seed of CAPTURE_SEEDS
JITTER_DIR := $(BUILD)/bench_jitter
JITTER_TESTS := $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"] if a.startswith("+test=")))')

.PHONY: bench-jitter bench-jitter-bad bench-status-bad
bench-jitter:
	$(call capture_build,$(JITTER_DIR),$(RTL))
	@failed=0; \
	$(foreach test,$(JITTER_TESTS),$(call capture_runs,$(JITTER_DIR),$(test),$(CAPTURE_RUNS));) \
	test $$failed -eq 0

# A synchronizer that takes more than one extra edge breaks the specification,
# and the checks that accept one extra edge must fail on it: two edges for the
# order of STATUS sets and the outcome of a commit, three for a STATUS event
# waiting behind the one before.
# Runs TEST of the bench in DIR at seed 1 with changes held EDGES edges, and
# adds TEST to missed unless it fails on REASON.
define jitter_bad_run
	$(1)/obj/bench +verilator+seed+1 +test=$(2) +seed=1 +sync_jitter +sync_late_edges=$(3) \
		+period_ns=$(CORE_PERIOD) > $(1)/$(2).late$(3).log 2>&1; \
	grep -m 1 "BENCH FAIL.*$(4)" $(1)/$(2).late$(3).log || missed="$$missed $(2)";
endef

bench-jitter-bad:
	$(call capture_build,$(JITTER_DIR),$(RTL))
	@missed=""; \
	$(call jitter_bad_run,$(JITTER_DIR),config,2,not two ring periods apart) \
	$(call jitter_bad_run,$(JITTER_DIR),resets,2,at an earlier step lost it) \
	$(call jitter_bad_run,$(JITTER_DIR),axi,3,set with no cause since the last read) \
	if [ -n "$$missed" ]; then echo "synchronizers late by more than one edge passed:$$missed"; exit 1; fi; \
	echo "config, resets and axi failed on synchronizers late by more than one edge, as they must"

# The STATUS bounds of the specification, each one ring edge short
# (+status_bound_cut), must fail with late synchronizers: the config run on a
# lone dropped beat and on a commit's busy bit, the axi run on a B error and on
# a commit's stream bit.
# Runs TEST of the bench in DIR at seed 1 with the short bounds, and adds TEST
# to missed for each of REASONS that it does not fail on.
define status_bad_run
	$(1)/obj/bench +verilator+seed+1 +test=$(2) +seed=1 +sync_jitter +status_bound_cut \
		+period_ns=$(CORE_PERIOD) > $(1)/$(2).bound_cut.log 2>&1; \
	for reason in $(3); do \
		grep -m 1 "BENCH FAIL.*$$reason" $(1)/$(2).bound_cut.log || missed="$$missed $(2)"; \
	done;
endef

bench-status-bad:
	$(call capture_build,$(JITTER_DIR),$(RTL))
	@missed=""; \
	$(call status_bad_run,$(JITTER_DIR),config,"sticky bit 0 still clear" "commit busy still 1") \
	$(call status_bad_run,$(JITTER_DIR),axi,"sticky bit 2" "committed bit still 0") \
	if [ -n "$$missed" ]; then echo "STATUS bounds one ring edge short passed:$$missed"; exit 1; fi; \
	echo "config and axi failed on STATUS bounds one ring edge short, as they must"

# Requests for a frame queued ahead of its frame start, on the design's bench
# at two and four lanes. QUEUE_SOURCE names a checkout whose design.json and
# RTL are built instead of these. The bench instantiates mvm without
# parameters, so each build takes a copy of the top whose LANES default is
# changed.
QUEUE_DIR ?= $(BUILD)/bench_frame_queue
QUEUE_LANES := 2 4
QUEUE_SOURCE ?= $(CURDIR)
QUEUE_RTL = $(addprefix $(QUEUE_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(QUEUE_SOURCE)/design.json"))["files"]))'))

.PHONY: bench-frame-queue
bench-frame-queue:
	@failed=0; \
	for lanes in $(QUEUE_LANES); do \
		dir=$(QUEUE_DIR)/lanes$$lanes; \
		mkdir -p $$dir; \
		sed "s/^\(  parameter int LANES = \)[0-9]*$$/\1$$lanes/" $(QUEUE_SOURCE)/rtl/mvm.sv > $$dir/mvm.sv; \
		grep -q "^  parameter int LANES = $$lanes$$" $$dir/mvm.sv || { echo "no LANES parameter in $(QUEUE_SOURCE)/rtl/mvm.sv"; exit 1; }; \
		$(SIM_VERILATE) $(CAPTURE_OPTIONS) --Mdir $$dir/obj $(CELL_MODELS) $(SRAM_MODELS) \
			$(filter-out %/rtl/mvm.sv,$(QUEUE_RTL)) $$dir/mvm.sv $(BENCH_FILES) > $$dir/build.log 2>&1 \
			|| { tail -20 $$dir/build.log; exit 1; }; \
		start=$$(date +%s%N); \
		$$dir/obj/bench +verilator+seed+1 +test=frame_queue +seed=1 +period_ns=$(CORE_PERIOD) > $$dir/run.log 2>&1; \
		end=$$(date +%s%N); \
		last=$$(grep -v '^- ' $$dir/run.log | tail -n 1); \
		echo "frame_queue lanes $$lanes: $$last ($$(( (end - start) / 1000000 )) ms)"; \
		if [ "$$last" != "BENCH PASS" ]; then grep -m 8 "BENCH FAIL" $$dir/run.log; failed=1; fi; \
	done; \
	test $$failed -eq 0
