# Sinter-MVM: synthesis, layout and checks of the block mvm
include tools/tools.mk

BUILD ?= build
LANES ?= 2
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)
CELL_VIEWS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell

SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
NETLIST := $(SYNTH_DIR)/mvm.v
FLOW_ENV := FLOW_OUT=$(FLOW_DIR) NETLIST=$(NETLIST) SDC=constraints/func.sdc
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place grt timing pictures early check-floorplan check-floorplan-bad \
	reader-check reader-check-bad equiv equiv-final equiv-final-bad ci-flow ci ci-signoff signoff clean

all: grt timing pictures

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(RTL) $(SDC_FILES) $(SYNTH_SCRIPT)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) $(SYNTH_DIR) $(LANES) constraints/func.sdc $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

# Floorplan, scan flops and power grid
floorplan: $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/floorplan.odb: $(NETLIST) $(SDC_FILES) $(FLOW_COMMON) flow/floorplan.tcl flow/tracks.tcl \
		flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl
	mkdir -p $(FLOW_DIR)
	$(FLOW_ENV) $(PNR) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 \
		|| { tail -30 $(FLOW_DIR)/floorplan.log; exit 1; }

# Global placement, scan chains, repair and legal placement
place: $(FLOW_DIR)/place.odb
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/capture.tcl flow/scan_stitch.tcl \
		flow/reset_tree.tcl flow/reset_nets.tcl flow/spares.tcl flow/scan_enable.tcl
	$(FLOW_ENV) $(PNR) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 \
		|| { tail -30 $(FLOW_DIR)/place.log; exit 1; }
	cat $(FLOW_DIR)/place_timing.rpt | head -2

# Global route
grt: $(FLOW_DIR)/grt.odb
$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/place.odb $(FLOW_COMMON) flow/grt.tcl
	$(FLOW_ENV) $(PNR) flow/grt.tcl > $(FLOW_DIR)/grt.log 2>&1 \
		|| { tail -30 $(FLOW_DIR)/grt.log; exit 1; }
	grep -A12 "Final congestion report" $(FLOW_DIR)/grt.log
	grep GRT-9038 $(FLOW_DIR)/grt.log | tail -1
	python3 scripts/congestion_map.py $(FLOW_DIR)/congestion.rpt $(FLOW_DIR)/grt.def $(FLOW_DIR)/congestion.png

# Placement timing in the functional and BIST modes
timing: $(FLOW_DIR)/place_timing_func.rpt $(FLOW_DIR)/place_timing_mbist.rpt
$(FLOW_DIR)/place_timing_%.rpt: $(FLOW_DIR)/place.odb constraints/%.sdc flow/timing.tcl
	$(FLOW_ENV) STAGE=place MODE=$* $(PNR) flow/timing.tcl > $(FLOW_DIR)/place_timing_$*.log 2>&1 \
		|| { tail -30 $(FLOW_DIR)/place_timing_$*.log; exit 1; }
	head -3 $@

# Pictures
pictures: $(FLOW_DIR)/floorplan.png $(FLOW_DIR)/place.png
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/$*.def PNG=$@ RESOLUTION=1.0 \
		$(OPENROAD) flow/picture.tcl > $(FLOW_DIR)/$*_picture.log 2>&1 \
		|| { tail -30 $(FLOW_DIR)/$*_picture.log; exit 1; }

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/place.odb scripts/check_floorplan.tcl
	DEF=$(FLOW_DIR)/place.def CHAINS=$(FLOW_DIR)/scan_chains.txt $(OPENROAD) scripts/check_floorplan.tcl

# The same check must fail on a floorplan that breaks the targets
check-floorplan-bad: scripts/check_floorplan.tcl tests/cases/bad_floorplan.def
	@if DEF=tests/cases/bad_floorplan.def CHAINS=tests/cases/bad_chains.txt \
		$(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_bad.log 2>&1; then \
		echo "check-floorplan passed a bad floorplan"; exit 1; \
	else \
		grep FAIL $(BUILD)/check_floorplan_bad.log; echo "check-floorplan failed the bad floorplan, as it must"; \
	fi

# Builder RTL against the builder as read for mutation, in the simulator
YOSYS ?= yosys
READER_DIR ?= $(BUILD)/reader
READER_BUILDER ?= rtl/mvm_builder.sv
# The builder's clock gates need the wrapper and a model of the kit's cell
READER_SOURCES := tests/reader/clock_gate_cell.sv rtl/mvm_clock_gate.sv $(filter rtl/mvm_scale%.sv rtl/mvm_builder_%.sv,$(RTL))
READER_SEED ?= 1
reader-check: tests/reader/read_builder.tcl tests/reader/reader_tb.sv $(READER_SOURCES) $(READER_BUILDER)
	mkdir -p $(READER_DIR)
	READER_RTL="$(READER_SOURCES) $(READER_BUILDER)" READER_NETLIST=$(READER_DIR)/builder_read.v \
		$(YOSYS) -q -l $(READER_DIR)/read.log -c tests/reader/read_builder.tcl > /dev/null \
		|| { tail -20 $(READER_DIR)/read.log; exit 1; }
	$(SIM_VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
		-j 4 --Mdir $(READER_DIR)/sim --top-module reader_tb tests/reader/reader_tb.sv \
		$(READER_DIR)/builder_read.v $(READER_SOURCES) $(READER_BUILDER) > $(READER_DIR)/build.log 2>&1 \
		|| { tail -20 $(READER_DIR)/build.log; exit 1; }
	$(READER_DIR)/sim/Vreader_tb +verilator+rand+reset+2 +verilator+seed+$(READER_SEED) > $(READER_DIR)/sim.log 2>&1; \
		status=$$?; grep -v '^- ' $(READER_DIR)/sim.log; \
		test $$status -eq 0 && grep -q '^reader check passed' $(READER_DIR)/sim.log

# The same check must fail on the builder that wrote the collocated halves at a variable offset
READER_BAD_COMMIT ?= 0919a28
reader-check-bad:
	@mkdir -p $(READER_DIR)/bad
	@git show $(READER_BAD_COMMIT):rtl/mvm_builder.sv | sed 's/^  input  logic         rst_n,$$/&\n  input  logic         test_mode,/' \
		> $(READER_DIR)/bad/mvm_builder.sv
	@if $(MAKE) --no-print-directory reader-check READER_DIR=$(READER_DIR)/bad \
		READER_BUILDER=$(READER_DIR)/bad/mvm_builder.sv > $(READER_DIR)/bad/check.log 2>&1; then \
		echo "reader-check passed the builder of $(READER_BAD_COMMIT)"; exit 1; \
	elif grep -q '^reader check failed' $(READER_DIR)/bad/sim.log; then \
		grep -v -e '^- ' -e '^  list_data' $(READER_DIR)/bad/sim.log; \
		echo "reader-check failed the builder of $(READER_BAD_COMMIT), as it must"; \
	else \
		tail -20 $(READER_DIR)/bad/check.log; echo "reader-check did not run on the builder of $(READER_BAD_COMMIT)"; exit 1; \
	fi

# Equivalence of the placed netlist with the RTL
equiv: $(FLOW_DIR)/place.odb
	$(EQUIV_JOB) $(BUILD)/equiv $(FLOW_DIR)/place.v $(LANES) $(RTL)

# Early sign-off on the placed layout
early: $(FLOW_DIR)/place.odb
	$(SIGNOFF) run signoff/mvm.toml --early $(FLOW_DIR)/place.def

ci-flow: place timing check-floorplan check-floorplan-bad
	$(MAKE) --no-print-directory check-liberty LIBERTY_STAGES="$(LIBERTY_PLACED)"

# Benches beyond sign-off's own runs; the capture benches of the memory BIST join this list
CI_BENCHES = bench-capture bench-capture-1.2 bench-jitter bench-jitter-bad bench-status-bad bench-frame-queue

# Every step runs, and the last line counts them
CI_STEPS = ci-signoff ci-flow ci-views equiv check-next-state-placed check-next-state-bad early equiv-1.2 \
	sram-model sram-model-bad $(CI_BENCHES)
ci:
	@passed=0; failed=0; names=""; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); names="$$names $$step"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "failed:$$names"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Mutants take most of this step. The core count is pinned to leave one of the
# machine's 15 for make and the system.
CI_SIGNOFF_CORES = 14
ci-signoff:
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run signoff/mvm.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_CORES) --out $(BUILD)/signoff/ci

# Sign-off, the project's own checks and the checks of the hand-off views,
# each run even when an earlier one failed. SIGNOFF_FLAGS takes --record or
# --release. Each step is a make of its own, so that make -n prints the sign-off
# command instead of running it. The density run, the equivalence proofs and the
# own checks that read no sign-off report run beside the sign-off, whose output
# goes to SIGNOFF_LOG; the supply check and the fill-aware timing (which read
# sign-off's drop analysis and timing) and the view checks follow it. Sign-off's
# DRC ends on one single-threaded deck of about an hour and a half, so the
# density run, on cores of its own, ends before it. The Liberty check reads
# every stage's log, so it comes last.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 10
SIGNOFF_LOG = build/signoff/signoff.log
SIGNOFF_BESIDE = equiv equiv-final equiv-final-bad own-checks-beside
SIGNOFF_AFTER = own-checks-after view-checks
SIGNOFF_STEPS = $(SIGNOFF_BESIDE) $(SIGNOFF_AFTER)
DENSITY_LOG = build/signoff/density.log
.PHONY: signoff-run
signoff: grt timing handoff layout-pictures
	@failed=""; \
	mkdir -p $(dir $(SIGNOFF_LOG)); \
	$(MAKE) --no-print-directory signoff-run > $(SIGNOFF_LOG) 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory signoff-density > $(DENSITY_LOG) 2>&1 & density=$$!; \
	for step in $(SIGNOFF_BESIDE); do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	wait $$run || failed="$$failed signoff-run"; \
	grep -v '^PASS ' $(SIGNOFF_LOG); \
	for step in $(SIGNOFF_AFTER); do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	wait $$density || failed="$$failed signoff-density"; \
	tail -5 $(DENSITY_LOG); \
	$(MAKE) --no-print-directory check-liberty || failed="$$failed check-liberty"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "sign-off, density sign-off, own checks and view checks passed"

signoff-run:
	$(SIGNOFF) run signoff/mvm.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

include flow/backend.mk
include flow/pictures.mk
include scripts/spef_checks.mk
include scripts/gds_checks.mk
include scripts/density_checks.mk
include scripts/flat_sta.mk
include scripts/fill_timing.mk
include scripts/chip_check.mk
include scripts/view_checks.mk
include scripts/liberty_checks.mk
include scripts/layout_checks.mk
include tb/bench.mk
include scripts/equiv_gating.mk
include scripts/equiv_release.mk
include scripts/power_budget.mk

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(BUILD)/equiv

# The kit's simulation models, the core period and the seeds of the ECO's
# stuck-bit bench
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
CORE_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
FAULT_SEEDS ?= 1 2 3

# The testbench's macro models against the kit's, in four states on the same
# random traffic. Both traces must be equal, line for line. SRAM_MODEL_SRC
# names the folder whose tb/ holds the models under test.
SRAM_MODEL_DIR ?= $(BUILD)/sram_model
SRAM_MODEL_SRC ?= $(CURDIR)
SRAM_MODEL_FILES := tb/mvm_tb_sram_pkg.sv tb/mvm_tb_sram_array.sv tb/mvm_tb_sram_64x64.sv tb/mvm_tb_sram_256x32.sv
SRAM_MODEL_RUN = $(subst {top},sram_compare_tb,$(subst {files},$(SRAM_MODEL_DIR)/$(1).f,$(NETLIST_SIM)))

.PHONY: sram-model sram-model-bad
sram-model:
	mkdir -p $(SRAM_MODEL_DIR)
	printf '%s\n' -DFUNCTIONAL $(filter $(KIT_REF)/sg13g2_sram/%,$(KIT_MODELS)) \
		$(CURDIR)/tests/sram_model/sram_compare_tb.sv > $(SRAM_MODEL_DIR)/kit.f
	printf '%s\n' $(addprefix $(SRAM_MODEL_SRC)/,$(SRAM_MODEL_FILES)) \
		$(CURDIR)/tests/sram_model/sram_compare_tb.sv > $(SRAM_MODEL_DIR)/own.f
	for side in kit own; do \
		$(call SRAM_MODEL_RUN,$$side) > $(SRAM_MODEL_DIR)/$$side.log 2>&1 || { tail -5 $(SRAM_MODEL_DIR)/$$side.log; exit 1; }; \
		grep -E '^[0-9]+\.[0-9]+ ' $(SRAM_MODEL_DIR)/$$side.log > $(SRAM_MODEL_DIR)/$$side.trace; \
	done
	@grep '^done:' $(SRAM_MODEL_DIR)/own.log
	@test -s $(SRAM_MODEL_DIR)/kit.trace
	@if cmp -s $(SRAM_MODEL_DIR)/kit.trace $(SRAM_MODEL_DIR)/own.trace; then \
		echo "sram-model: $$(wc -l < $(SRAM_MODEL_DIR)/kit.trace) samples of both outputs equal to the kit's models"; \
	else \
		diff $(SRAM_MODEL_DIR)/kit.trace $(SRAM_MODEL_DIR)/own.trace | head -4; \
		echo "sram-model: the models' outputs differ from the kit's"; exit 1; \
	fi

# A model whose output clears in every cycle without a read must fail
sram-model-bad:
	rm -rf $(SRAM_MODEL_DIR)/bad
	mkdir -p $(SRAM_MODEL_DIR)/bad/src/tb
	cp $(SRAM_MODEL_FILES) $(SRAM_MODEL_DIR)/bad/src/tb/
	patch -p1 -s -d $(SRAM_MODEL_DIR)/bad/src < tests/cases/sram_model_output_cleared.patch
	@if $(MAKE) --no-print-directory sram-model SRAM_MODEL_DIR=$(SRAM_MODEL_DIR)/bad \
			SRAM_MODEL_SRC=$(SRAM_MODEL_DIR)/bad/src > $(SRAM_MODEL_DIR)/bad/check.log 2>&1; then \
		echo "sram-model passed a model that clears its output"; exit 1; \
	elif grep -q "differ from the kit's" $(SRAM_MODEL_DIR)/bad/check.log; then \
		echo "sram-model failed a model that clears its output, as it must"; \
	else \
		tail -5 $(SRAM_MODEL_DIR)/bad/check.log; echo "sram-model did not run on the bad model"; exit 1; \
	fi

# Equivalence of the final netlist with the RTL, from reset. The bad case,
# whose held beat loads the wrong bit, must fail.
EQUIV_FINAL_BAD = tests/cases/equiv_final/held_data.sed
equiv-final: $(BACKEND_DIR)/fill.done
	$(EQUIV_JOB) $(BUILD)/equiv_final $(BACKEND_DIR)/final.v $(LANES) $(RTL)

equiv-final-bad: $(BACKEND_DIR)/fill.done $(EQUIV_FINAL_BAD)
	@mkdir -p $(BUILD)/equiv_final_bad
	sed -f $(EQUIV_FINAL_BAD) $(BACKEND_DIR)/final.v > $(BUILD)/equiv_final_bad/final.v
	@if cmp -s $(BACKEND_DIR)/final.v $(BUILD)/equiv_final_bad/final.v; then echo "the bad case changed nothing"; exit 1; fi
	@if $(EQUIV_JOB) $(BUILD)/equiv_final_bad/work $(BUILD)/equiv_final_bad/final.v $(LANES) $(RTL) \
		> $(BUILD)/equiv_final_bad/equiv.log 2>&1; then echo "equivalence passed the bad netlist"; exit 1; fi
	@test "$$($(EQUIV_VERDICT) $(BUILD)/equiv_final_bad/equiv.log)" = different \
		|| { tail -5 $(BUILD)/equiv_final_bad/equiv.log; echo "equivalence failed on the bad netlist for another reason"; exit 1; }
	@echo "equivalence failed on the bad netlist, as it must"

include scripts/next_state.mk
