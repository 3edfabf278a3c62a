# Flat timing of the hand-off views against the fill-aware timing of the block,
# and the block's own slack per port. Both read the fill-aware parasitics for
# late analysis and the fill-blind ones for early analysis.

FLATSTA_DIR ?= $(BACKEND_DIR)/flatsta
FLATSTA_HANDOFF ?= $(HANDOFF_DIR)
FLATSTA_UNFILLED ?= $(BACKEND_DIR)/views
FLATSTA_TIMING ?= $(FILL_TIMING_DIR)
FLATSTA_MODES ?= func mbist shift
FLATSTA_CORNERS ?= slow typ fast
FLATSTA_THREADS ?= 2
FLATSTA_JOBS ?= 2
FLATSTA_TOLERANCE ?= 0.005
FLATSTA_CAUSES ?= scripts/flat_sta_causes.tsv
FLATSTA_SPREAD ?= $(BACKEND_DIR)/views
FLATSTA_PORT_TOLERANCE ?= 0.001

FLATSTA = $(OPENROAD) -threads $(FLATSTA_THREADS) scripts/flat_sta.tcl
FLATSTA_PAIRS = $(foreach mode,$(FLATSTA_MODES),$(foreach corner,$(FLATSTA_CORNERS),$(mode)_$(corner)))
FLATSTA_CASE = tests/cases/flat_sta_worst_off

.PHONY: flat-sta port-timing flat-sta-bad

# One session per mode and corner, on the views as the chip gets them
define flatsta_session
$(FLATSTA_DIR)/views_$(1)_$(2).worst.tsv: scripts/flat_sta.tcl $(FLATSTA_HANDOFF)/mvm.v $(FLATSTA_HANDOFF)/mvm_$(2).spef \
		$(FLATSTA_HANDOFF)/mvm_$(1).sdc
	@mkdir -p $(FLATSTA_DIR)
	FLAT_CORNER=$(2) FLAT_MODE=$(1) FLAT_NETLIST=$(FLATSTA_HANDOFF)/mvm.v FLAT_SPEF=$(FLATSTA_HANDOFF)/mvm_$(2).spef \
	FLAT_SPEF_MIN=$(FLATSTA_UNFILLED)/mvm_$(2)_unfilled.spef FLAT_SDC=$(FLATSTA_HANDOFF)/mvm_$(1).sdc \
	FLAT_OUT=$(FLATSTA_DIR)/views_$(1)_$(2).tsv FLAT_WORST=$$@.part \
		$$(FLATSTA) > $(FLATSTA_DIR)/views_$(1)_$(2).log 2>&1 || { tail -5 $(FLATSTA_DIR)/views_$(1)_$(2).log; exit 1; }
	mv $$@.part $$@
	@grep '^flat sta: $(1) $(2)' $(FLATSTA_DIR)/views_$(1)_$(2).log

# The committed constraints with the fill-aware and fill-blind parasitics and
# sign-off's cell models on the same netlist
$(FLATSTA_DIR)/block_$(1)_$(2).worst.tsv: scripts/flat_sta.tcl $(FLATSTA_HANDOFF)/mvm.v $(SDC_FILES)
	@mkdir -p $(FLATSTA_DIR)
	FLAT_CORNER=$(2) FLAT_MODE=$(1) FLAT_NETLIST=$(FLATSTA_HANDOFF)/mvm.v \
	FLAT_SPEF=$(FLATSTA_UNFILLED)/mvm_$(2).spef FLAT_SPEF_MIN=$(FLATSTA_UNFILLED)/mvm_$(2)_unfilled.spef \
	FLAT_SDC=constraints/$(1).sdc FLAT_COMMITTED=1 \
	FLAT_OUT=$(FLATSTA_DIR)/block_$(1)_$(2).tsv FLAT_WORST=$$@.part \
		$$(FLATSTA) > $(FLATSTA_DIR)/block_$(1)_$(2).log 2>&1 || { tail -5 $(FLATSTA_DIR)/block_$(1)_$(2).log; exit 1; }
	mv $$@.part $$@
	@grep '^flat sta: $(1) $(2)' $(FLATSTA_DIR)/block_$(1)_$(2).log
endef
$(foreach mode,$(FLATSTA_MODES),$(foreach corner,$(FLATSTA_CORNERS),$(eval $(call flatsta_session,$(mode),$(corner)))))

# Sessions run FLATSTA_JOBS at a time, whatever make's own -j
flat-sta:
	$(MAKE) --no-print-directory -o $(BACKEND_DIR)/fill.done -j $(FLATSTA_JOBS) $(FLATSTA_PAIRS:%=$(FLATSTA_DIR)/views_%.worst.tsv)
	FLAT_COMPARE="$(foreach pair,$(FLATSTA_PAIRS),$(subst _, ,$(pair)) $(FLATSTA_DIR)/views_$(pair).worst.tsv \
		$(FLATSTA_TIMING)/$(subst _,/,$(pair))/sta.tsv -)" \
	FLAT_SPREAD="$(foreach corner,$(FLATSTA_CORNERS),$(corner) $(FLATSTA_SPREAD)/reference_spread_$(corner).tsv)" \
	FLAT_TOLERANCE=$(FLATSTA_TOLERANCE) FLAT_CAUSES=$(FLATSTA_CAUSES) FLAT_AGAINST=block \
	FLAT_COMPARE_OUT=$(FLATSTA_DIR)/flat_sta.txt tclsh scripts/flat_sta.tcl

port-timing:
	$(MAKE) --no-print-directory -o $(BACKEND_DIR)/fill.done -j $(FLATSTA_JOBS) $(FLATSTA_PAIRS:%=$(FLATSTA_DIR)/block_%.worst.tsv)
	FLAT_COMPARE="$(foreach pair,$(FLATSTA_PAIRS),$(subst _, ,$(pair)) $(FLATSTA_DIR)/block_$(pair).worst.tsv \
		$(FLATSTA_TIMING)/$(subst _,/,$(pair))/sta.tsv $(FLATSTA_DIR)/block_$(pair).tsv)" \
	FLAT_TOLERANCE=$(FLATSTA_PORT_TOLERANCE) FLAT_AGAINST=block FLAT_COMPARE_OUT=$(FLATSTA_DIR)/port_timing.txt \
	tclsh scripts/flat_sta.tcl

# The comparison must fail on a sign-off worst figure 10 ps away, a stated
# cause on a difference 1.2 ps past the run's half spread, and the constraint
# writer on a reference table without the ring clock
flat-sta-bad: scripts/flat_sta.tcl scripts/handoff_sdc.tcl
	@mkdir -p $(FLATSTA_DIR)/bad; passed=""; \
	FLAT_COMPARE="func slow $(FLATSTA_CASE)/flat_slow.tsv $(FLATSTA_CASE)/sta_slow.tsv $(FLATSTA_CASE)/ports.tsv \
		func fast $(FLATSTA_CASE)/flat_fast.tsv $(FLATSTA_CASE)/sta_fast.tsv $(FLATSTA_CASE)/ports.tsv" \
		tclsh scripts/flat_sta.tcl > $(FLATSTA_DIR)/bad/compare.log 2>&1 && passed="$$passed comparison"; \
	grep FAIL $(FLATSTA_DIR)/bad/compare.log; \
	FLAT_COMPARE="func typ $(FLATSTA_CASE)/flat_typ.tsv $(FLATSTA_CASE)/sta_typ.tsv -" \
		FLAT_SPREAD="typ $(FLATSTA_CASE)/spread_typ.tsv" FLAT_CAUSES=$(FLATSTA_CAUSES) \
		tclsh scripts/flat_sta.tcl > $(FLATSTA_DIR)/bad/cause.log 2>&1 && passed="$$passed cause-range"; \
	grep FAIL $(FLATSTA_DIR)/bad/cause.log; \
	SDC_IN=constraints/func.sdc SDC_OUT=$(FLATSTA_DIR)/bad/mvm_func.sdc SDC_REFERENCE_SLOW=$(FLATSTA_CASE)/reference_slow.tsv \
		SDC_REFERENCE_TYP=$(FLATSTA_CASE)/reference_slow.tsv SDC_REFERENCE_FAST=$(FLATSTA_CASE)/reference_slow.tsv \
		$(OPENROAD) scripts/handoff_sdc.tcl > $(FLATSTA_DIR)/bad/sdc.log 2>&1 && passed="$$passed constraint-writer"; \
	grep FAIL $(FLATSTA_DIR)/bad/sdc.log; \
	if [ -n "$$passed" ]; then echo "passed a bad case:$$passed"; exit 1; fi; \
	if ! grep -q 'slow max differs by -10.0 ps' $(FLATSTA_DIR)/bad/compare.log \
		|| ! grep -q 'fast md_resp_valid max' $(FLATSTA_DIR)/bad/compare.log; then echo "comparison failed for another cause"; exit 1; fi; \
	if ! grep -q 'typ max differs by 101.0 ps' $(FLATSTA_DIR)/bad/cause.log; then echo "cause range failed for another cause"; exit 1; fi; \
	if ! grep -q 'no reference arrival for ring_clk' $(FLATSTA_DIR)/bad/sdc.log; then echo "constraint writer failed for another cause"; exit 1; fi; \
	echo "comparison, cause range and constraint writer failed their bad cases, as they must"
