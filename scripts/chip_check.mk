# Timing models for the chip: the writer's models post-processed to the budgets'
# reference arrival and corrected where the chip would read a pin better than the
# block's own timing, then the chip-level check of each model in both clockings

STA ?= sta -no_splash -exit
CHIP_DIR ?= $(BACKEND_DIR)/chip
CHIP_MODES = func mbist shift
CHIP_CORNERS = slow typ fast
CHIP_CLOCKINGS = ideal propagated
CHIP_BLOCK_DIR ?= $(BACKEND_DIR)/ports
CHIP_SIGNOFF_BLOCK_DIR ?= $(FLATSTA_DIR)
CHIP_MARGIN ?= 0.0005
CHIP_CAUSES ?= scripts/chip_causes.tsv
CHIP_CASES = tests/cases/chip_check
CHIP_MODEL_FILES = $(foreach corner,$(CHIP_CORNERS),mvm_$(corner).lib mvm_mbist_$(corner).lib mvm_shift_$(corner).lib)

.PHONY: models chip-check chip-check-signoff chip-check-bad model-post-bad

# The block's own slack at each pin, from the committed constraints on the
# hand-off netlist and parasitics (fill-aware, with the fill-blind ones for early
# analysis) with sign-off's cell models, before sign-off has run; port-timing
# gives the same tables checked against the fill-aware timing
define chip_block_session
$(CHIP_BLOCK_DIR)/block_$(1)_$(2).tsv: scripts/flat_sta.tcl $(HANDOFF_DIR)/mvm.v $(HANDOFF_DIR)/mvm_$(2).spef $(SDC_FILES)
	@mkdir -p $(CHIP_BLOCK_DIR)
	FLAT_CORNER=$(2) FLAT_MODE=$(1) FLAT_NETLIST=$(HANDOFF_DIR)/mvm.v FLAT_SPEF=$(HANDOFF_DIR)/mvm_$(2).spef \
	FLAT_SPEF_MIN=$(BACKEND_DIR)/views/mvm_$(2)_unfilled.spef FLAT_SDC=constraints/$(1).sdc FLAT_COMMITTED=1 \
	FLAT_OUT=$$@.part FLAT_WORST=$(CHIP_BLOCK_DIR)/block_$(1)_$(2).worst.tsv \
		$$(FLATSTA) > $(CHIP_BLOCK_DIR)/block_$(1)_$(2).log 2>&1 || { tail -5 $(CHIP_BLOCK_DIR)/block_$(1)_$(2).log; exit 1; }
	mv $$@.part $$@
endef
$(foreach mode,$(CHIP_MODES),$(foreach corner,$(CHIP_CORNERS),$(eval $(call chip_block_session,$(mode),$(corner)))))

# The sessions run FLATSTA_JOBS at a time. A make called from a make gets no -o,
# so the finished database is named old again, and a flow script edited since
# the last layout run can't start another from here.
CHIP_BLOCK_TABLES = $(foreach mode,$(CHIP_MODES),$(foreach corner,$(CHIP_CORNERS),$(CHIP_BLOCK_DIR)/block_$(mode)_$(corner).tsv))

$(CHIP_BLOCK_DIR)/ports.done: $(BACKEND_DIR)/views.done scripts/flat_sta.tcl $(SDC_FILES)
	$(MAKE) --no-print-directory -o $(BACKEND_DIR)/fill.done -j $(FLATSTA_JOBS) $(CHIP_BLOCK_TABLES)
	touch $@

$(CHIP_SIGNOFF_BLOCK_DIR)/ports.done:
	$(MAKE) --no-print-directory -o $(BACKEND_DIR)/fill.done port-timing
	touch $@

# model_name MODE CORNER: the model's file name for a mode and corner
chip_model = mvm_$(if $(filter func,$(1)),,$(1)_)$(2).lib

# chip_run MODEL MODE CORNER OUT: both clockings of the chip-level check
define chip_run
	for clocking in $(CHIP_CLOCKINGS); do \
		CHIP_CORNER=$(3) CHIP_MODE=$(2) CHIP_CLOCKS=$$clocking CHIP_MODEL=$(1) CHIP_NETLIST=$(HANDOFF_DIR)/mvm.v \
		CHIP_SDC=$(HANDOFF_DIR)/mvm_$(2).sdc CHIP_REFERENCE=$(BACKEND_DIR)/views/reference_$(3).tsv CHIP_OUT=$(4) \
			$(STA) scripts/chip_check.tcl > $(4)/$(2)_$(3)_$$clocking.log 2>&1 \
			|| { tail -5 $(4)/$(2)_$(3)_$$clocking.log; exit 1; }; \
	done
endef

# The writer's model with the reference arrival, timed at the chip against the
# block's own per-pin timing; what the chip reads better becomes the correction
$(CHIP_DIR)/models.done: $(BACKEND_DIR)/views.done $(HANDOFF_DIR)/mvm.v $(HANDOFF_DIR)/mvm_func.sdc \
		$(HANDOFF_DIR)/mvm_mbist.sdc $(HANDOFF_DIR)/mvm_shift.sdc $(CHIP_BLOCK_DIR)/ports.done \
		scripts/model_post.py scripts/chip_check.tcl scripts/chip_compare.py
	rm -rf $(CHIP_DIR)/first $(CHIP_DIR)/corrections
	mkdir -p $(CHIP_DIR)/first $(CHIP_DIR)/corrections $(HANDOFF_DIR)
	@set -e; for mode in $(CHIP_MODES); do for corner in $(CHIP_CORNERS); do \
		model=mvm_$$( [ $$mode = func ] || echo $${mode}_ )$$corner.lib; \
		$(PYTHON) scripts/model_post.py $(BACKEND_DIR)/views/$$model $(CHIP_DIR)/first/$$model \
			--reference $(BACKEND_DIR)/views/reference_$$corner.tsv; \
		for clocking in $(CHIP_CLOCKINGS); do \
			CHIP_CORNER=$$corner CHIP_MODE=$$mode CHIP_CLOCKS=$$clocking CHIP_MODEL=$(CHIP_DIR)/first/$$model \
			CHIP_NETLIST=$(HANDOFF_DIR)/mvm.v CHIP_SDC=$(HANDOFF_DIR)/mvm_$$mode.sdc \
			CHIP_REFERENCE=$(BACKEND_DIR)/views/reference_$$corner.tsv CHIP_OUT=$(CHIP_DIR)/first \
				$(STA) scripts/chip_check.tcl > $(CHIP_DIR)/first/$${mode}_$${corner}_$$clocking.log 2>&1 \
				|| { tail -5 $(CHIP_DIR)/first/$${mode}_$${corner}_$$clocking.log; exit 1; }; \
		done; \
		$(PYTHON) scripts/chip_compare.py --case $${mode}_$$corner --block $(CHIP_BLOCK_DIR)/block_$${mode}_$$corner.tsv \
			--chip ideal=$(CHIP_DIR)/first/$${mode}_$${corner}_ideal.tsv \
			--chip propagated=$(CHIP_DIR)/first/$${mode}_$${corner}_propagated.tsv --causes $(CHIP_CAUSES) \
			--report $(CHIP_DIR)/first/compare_$${mode}_$$corner.txt \
			--corrections $(CHIP_DIR)/corrections/$${mode}_$$corner.tsv > /dev/null || true; \
		$(PYTHON) scripts/model_post.py $(BACKEND_DIR)/views/$$model $(HANDOFF_DIR)/$$model \
			--reference $(BACKEND_DIR)/views/reference_$$corner.tsv \
			--corrections $(CHIP_DIR)/corrections/$${mode}_$$corner.tsv --margin $(CHIP_MARGIN); \
	done; done
	touch $@

models: $(CHIP_DIR)/models.done

# check_set BLOCK_DIR OUT: the hand-off models at the chip against one set of block tables
define check_set
	rm -rf $(2); mkdir -p $(2)
	@status=0; for mode in $(CHIP_MODES); do for corner in $(CHIP_CORNERS); do \
		model=mvm_$$( [ $$mode = func ] || echo $${mode}_ )$$corner.lib; \
		for clocking in $(CHIP_CLOCKINGS); do \
			CHIP_CORNER=$$corner CHIP_MODE=$$mode CHIP_CLOCKS=$$clocking CHIP_MODEL=$(HANDOFF_DIR)/$$model \
			CHIP_NETLIST=$(HANDOFF_DIR)/mvm.v CHIP_SDC=$(HANDOFF_DIR)/mvm_$$mode.sdc \
			CHIP_REFERENCE=$(BACKEND_DIR)/views/reference_$$corner.tsv CHIP_OUT=$(2) \
				$(STA) scripts/chip_check.tcl > $(2)/$${mode}_$${corner}_$$clocking.log 2>&1 \
				|| { tail -5 $(2)/$${mode}_$${corner}_$$clocking.log; status=1; }; \
		done; \
		$(PYTHON) scripts/chip_compare.py --case $${mode}_$$corner --block $(1)/block_$${mode}_$$corner.tsv \
			--chip ideal=$(2)/$${mode}_$${corner}_ideal.tsv --chip propagated=$(2)/$${mode}_$${corner}_propagated.tsv \
			--causes $(CHIP_CAUSES) --report $(2)/compare_$${mode}_$$corner.txt > $(2)/compare_$${mode}_$$corner.log \
			|| status=1; \
		grep -e '^chip compare' -e '^  worst' $(2)/compare_$${mode}_$$corner.log; \
	done; done; \
	if [ $$status -ne 0 ]; then echo "chip check FAIL: see $(2)"; exit 1; fi; \
	echo "chip check passed: every mode and corner, ideal and propagated clocks, against $(1)"
endef

chip-check: $(CHIP_DIR)/models.done
	$(call check_set,$(CHIP_BLOCK_DIR),$(CHIP_DIR)/check)

chip-check-signoff: $(CHIP_DIR)/models.done $(CHIP_SIGNOFF_BLOCK_DIR)/ports.done
	$(call check_set,$(CHIP_SIGNOFF_BLOCK_DIR),$(CHIP_DIR)/check_signoff)

# Small cases for CI: the post-processing refuses a model with no clock pin and a
# reference for an unknown clock, and the check fails a model whose clock tree
# paths are the writer's earliest and latest sinks and passes it post-processed
CHIP_BAD_DIR ?= build/chip_bad

model-post-bad: scripts/model_post.py
	@mkdir -p $(CHIP_BAD_DIR)
	@status=0; \
	if $(PYTHON) scripts/model_post.py $(CHIP_CASES)/mvm_no_clock.lib $(CHIP_BAD_DIR)/no_clock.lib \
		--reference $(CHIP_CASES)/reference_small.tsv > $(CHIP_BAD_DIR)/no_clock.log; then \
		echo "model post passed a model with no clock pin"; status=1; fi; \
	grep -q "reference for core_clk, which is no pin of the model" $(CHIP_BAD_DIR)/no_clock.log || status=1; \
	cat $(CHIP_BAD_DIR)/no_clock.log; \
	if $(PYTHON) scripts/model_post.py $(CHIP_CASES)/mvm_small.lib $(CHIP_BAD_DIR)/unknown_clock.lib \
		--reference $(CHIP_CASES)/reference_unknown_clock.tsv > $(CHIP_BAD_DIR)/unknown_clock.log; then \
		echo "model post passed a reference for an unknown clock"; status=1; fi; \
	grep -q "reference for clk_unknown, which is no pin of the model" $(CHIP_BAD_DIR)/unknown_clock.log || status=1; \
	cat $(CHIP_BAD_DIR)/unknown_clock.log; \
	$(PYTHON) scripts/model_post.py $(CHIP_CASES)/mvm_small.lib $(CHIP_BAD_DIR)/good.lib \
		--reference $(CHIP_CASES)/reference_small.tsv || status=1; \
	if [ $$status -ne 0 ]; then echo "model post bad cases: not as expected"; exit 1; fi; \
	echo "model post failed both bad models and passed the good one, as it must"

chip-check-bad: model-post-bad scripts/chip_check.tcl scripts/chip_compare.py
	@status=0; for model in raw good; do \
		lib=$(CHIP_CASES)/mvm_small.lib; [ $$model = good ] && lib=$(CHIP_BAD_DIR)/good.lib; \
		mkdir -p $(CHIP_BAD_DIR)/$$model; \
		for clocking in $(CHIP_CLOCKINGS); do \
			CHIP_CORNER=slow CHIP_MODE=func CHIP_CLOCKS=$$clocking CHIP_MODEL=$$lib CHIP_NETLIST=$(CHIP_CASES)/mvm_small.v \
			CHIP_SDC=$(CHIP_CASES)/mvm_small.sdc CHIP_REFERENCE=$(CHIP_CASES)/reference_small.tsv \
			CHIP_OUT=$(CHIP_BAD_DIR)/$$model $(STA) scripts/chip_check.tcl > $(CHIP_BAD_DIR)/$$model/$$clocking.log 2>&1 \
				|| { cat $(CHIP_BAD_DIR)/$$model/$$clocking.log; status=1; }; \
		done; \
		$(PYTHON) scripts/chip_compare.py --case func_small --block $(CHIP_CASES)/block_func_small.tsv \
			--chip ideal=$(CHIP_BAD_DIR)/$$model/func_slow_ideal.tsv \
			--chip propagated=$(CHIP_BAD_DIR)/$$model/func_slow_propagated.tsv \
			--report $(CHIP_BAD_DIR)/$$model/compare.txt > $(CHIP_BAD_DIR)/$$model/compare.log; \
		echo "$$?" > $(CHIP_BAD_DIR)/$$model/status; \
	done; \
	grep -h "chip compare\|data_in\|data_out" $(CHIP_BAD_DIR)/raw/compare.log | head -8; \
	grep -q "ideal data_in setup: chip .* better" $(CHIP_BAD_DIR)/raw/compare.log || status=1; \
	[ "$$(cat $(CHIP_BAD_DIR)/raw/status)" = 1 ] || { echo "chip check passed the writer's small model"; status=1; }; \
	[ "$$(cat $(CHIP_BAD_DIR)/good/status)" = 0 ] || { cat $(CHIP_BAD_DIR)/good/compare.log; echo "chip check failed the post-processed small model"; status=1; }; \
	if [ $$status -ne 0 ]; then echo "chip check bad cases: not as expected"; exit 1; fi; \
	echo "chip check failed the writer's small model and passed it post-processed, as it must"

# Every pin with no arc in a hand-off model has its listed reason
model-ports: $(CHIP_DIR)/models.done scripts/model_ports.py scripts/no_arc_ports.tsv
	cd scripts && $(PYTHON) model_ports.py --list no_arc_ports.tsv --report $(abspath $(CHIP_DIR))/no_arc_ports.txt \
		$(foreach corner,$(CHIP_CORNERS),func=$(abspath $(HANDOFF_DIR))/mvm_$(corner).lib \
		mbist=$(abspath $(HANDOFF_DIR))/mvm_mbist_$(corner).lib shift=$(abspath $(HANDOFF_DIR))/mvm_shift_$(corner).lib)

model-ports-bad: scripts/model_ports.py
	@mkdir -p $(CHIP_BAD_DIR)
	@if cd scripts && $(PYTHON) model_ports.py --list ../$(CHIP_CASES)/no_arc_empty.tsv \
		--report $(abspath $(CHIP_BAD_DIR))/no_arc_empty.txt func=../$(CHIP_CASES)/mvm_small.lib; then \
		echo "model ports passed a pin with no arc and no reason"; exit 1; fi
	@cd scripts && $(PYTHON) model_ports.py --list ../$(CHIP_CASES)/no_arc_small.tsv \
		--report $(abspath $(CHIP_BAD_DIR))/no_arc_small.txt func=../$(CHIP_CASES)/mvm_small.lib
	@echo "model ports failed the unlisted pin and passed it listed, as it must"
