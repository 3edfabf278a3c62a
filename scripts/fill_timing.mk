# Fill-aware timing of the final layout in every mode and at every corner,
# against sign-off's own timing, which the extractor leaves fill-blind

FILL_TIMING_DIR ?= $(BACKEND_DIR)/filltiming
FILL_TIMING_MODES ?= func mbist shift
FILL_TIMING_CORNERS ?= slow typ fast
FILL_TIMING_THREADS ?= 4
FILL_TIMING_JOBS ?= 2
FILL_TIMING_BLIND ?= $(SIGNOFF_DIR)/timing
FILL_TIMING_CASE = tests/cases/fill_timing
# The releases' setup margin at the slow corner
FILL_SETUP_MARGIN ?= 0.050
FILL_slow = slow_1p08V_125C
FILL_typ = typ_1p20V_25C
FILL_fast = fast_1p32V_m40C

FILL_TIMING = $(OPENROAD) -threads $(FILL_TIMING_THREADS) scripts/fill_timing.tcl
FILL_TIMING_PAIRS = $(foreach mode,$(FILL_TIMING_MODES),$(foreach corner,$(FILL_TIMING_CORNERS),$(mode)/$(corner)))
FILL_PARASITICS = $(BACKEND_DIR)/views/parasitics.done

.PHONY: check-fill-timing check-fill-timing-calibrate check-fill-timing-bad

# fill_session DIR MODE CORNER MAX_SPEF MIN_SPEF: one mode and corner in a session of its own
define fill_session
$(1)/$(2)/$(3)/worst.tsv: scripts/fill_timing.tcl $(FILL_PARASITICS) $(SDC_FILES)
	@mkdir -p $(1)/$(2)/$(3)
	FILL_CORNER=$(3) FILL_MODE=$(2) FILL_NETLIST=$(BACKEND_DIR)/final.v FILL_SPEF_MAX=$(4) FILL_SPEF_MIN=$(5) \
	FILL_OUT=$(1)/$(2)/$(3) $$(FILL_TIMING) > $(1)/$(2)/$(3)/session.log 2>&1 \
		|| { tail -5 $(1)/$(2)/$(3)/session.log; exit 1; }
	@grep '^fill timing: $(2) $(3) worst' $(1)/$(2)/$(3)/session.log
endef
$(foreach mode,$(FILL_TIMING_MODES),$(foreach corner,$(FILL_TIMING_CORNERS),$(eval $(call fill_session,$(FILL_TIMING_DIR),$(mode),$(corner),$(BACKEND_DIR)/views/mvm_$(corner).spef,$(BACKEND_DIR)/views/mvm_$(corner)_unfilled.spef))))
$(foreach mode,$(FILL_TIMING_MODES),$(foreach corner,$(FILL_TIMING_CORNERS),$(eval $(call fill_session,$(FILL_TIMING_DIR)/calibrate,$(mode),$(corner),$(BACKEND_DIR)/views/mvm_$(corner)_unfilled.spef,$(BACKEND_DIR)/views/mvm_$(corner)_unfilled.spef))))

# fill_table SESSIONS: groups of mode, corner, own table and sign-off's table
fill_table = $(foreach pair,$(FILL_TIMING_PAIRS),$(subst /, ,$(pair)) $(1)/$(pair)/sta.tsv \
	$(FILL_TIMING_BLIND)/$(word 1,$(subst /, ,$(pair)))/$(FILL_$(word 2,$(subst /, ,$(pair))))/sta.tsv)

# Sessions run FILL_TIMING_JOBS at a time, whatever make's own -j
check-fill-timing:
	$(MAKE) --no-print-directory -o $(BACKEND_DIR)/fill.done -j $(FILL_TIMING_JOBS) \
		$(FILL_TIMING_PAIRS:%=$(FILL_TIMING_DIR)/%/worst.tsv)
	FILL_TABLE="$(call fill_table,$(FILL_TIMING_DIR))" FILL_SETUP_MARGIN=$(FILL_SETUP_MARGIN) \
	FILL_TABLE_OUT=$(FILL_TIMING_DIR)/fill_timing.txt tclsh scripts/fill_timing.tcl

# The same sessions on the fill-blind parasitics alone must give sign-off's
# worst setup and hold within 1 ps
check-fill-timing-calibrate:
	$(MAKE) --no-print-directory -o $(BACKEND_DIR)/fill.done -j $(FILL_TIMING_JOBS) \
		$(FILL_TIMING_PAIRS:%=$(FILL_TIMING_DIR)/calibrate/%/worst.tsv)
	FLAT_COMPARE="$(foreach pair,$(FILL_TIMING_PAIRS),$(subst /, ,$(pair)) $(FILL_TIMING_DIR)/calibrate/$(pair)/worst.tsv \
		$(FILL_TIMING_BLIND)/$(word 1,$(subst /, ,$(pair)))/$(FILL_$(word 2,$(subst /, ,$(pair))))/sta.tsv -)" \
	FLAT_TOLERANCE=0.001 FLAT_COMPARE_OUT=$(FILL_TIMING_DIR)/calibrate/calibrate.txt tclsh scripts/flat_sta.tcl

# The table must fail a slow-corner setup of +0.045 ns, a fast-corner hold of
# -0.002 ns and a table without its worst hold line
check-fill-timing-bad: scripts/fill_timing.tcl
	@mkdir -p $(FILL_TIMING_DIR)/bad; passed=""; \
	FILL_TABLE="func slow $(FILL_TIMING_CASE)/slow_short.tsv $(FILL_TIMING_CASE)/slow_blind.tsv \
		func fast $(FILL_TIMING_CASE)/fast_hold.tsv $(FILL_TIMING_CASE)/fast_blind.tsv" \
		tclsh scripts/fill_timing.tcl > $(FILL_TIMING_DIR)/bad/limits.log 2>&1 && passed="$$passed limits"; \
	grep FAIL $(FILL_TIMING_DIR)/bad/limits.log; \
	FILL_TABLE="func slow $(FILL_TIMING_CASE)/no_hold.tsv $(FILL_TIMING_CASE)/slow_blind.tsv" \
		tclsh scripts/fill_timing.tcl > $(FILL_TIMING_DIR)/bad/section.log 2>&1 && passed="$$passed section"; \
	grep FAIL $(FILL_TIMING_DIR)/bad/section.log; \
	if [ -n "$$passed" ]; then echo "passed a bad case:$$passed"; exit 1; fi; \
	if ! grep -q 'func slow setup 0.0450 ns is under the margin' $(FILL_TIMING_DIR)/bad/limits.log \
		|| ! grep -q 'func fast hold -0.0020 ns' $(FILL_TIMING_DIR)/bad/limits.log; then \
		echo "the limits failed for another cause"; exit 1; fi; \
	if ! grep -q 'no_hold.tsv has no worst min slack' $(FILL_TIMING_DIR)/bad/section.log; then \
		echo "the missing section failed for another cause"; exit 1; fi; \
	echo "fill timing failed the short setup, the negative hold and the missing hold line, as it must"

# Sign-off's parasitics and slack on the filled and on the unfilled database of
# the same routing, one run at a time, and the fill-aware extraction beside them.
# A run whose slack fails still writes its tables, which the table reads.
FILL_COMPARE_DIR ?= $(BACKEND_DIR)/fillcompare
FILL_UNFILLED_DEF ?= $(BACKEND_DIR)/unfilled.def
FILL_SIGNOFF_CORES ?= 4
FILL_SIGNOFF = $(SIGNOFF) run signoff/mvm.toml --only parasitics,slack -j $(FILL_SIGNOFF_CORES)

.PHONY: fill-parasitics

fill-parasitics: scripts/fill_parasitics.py
	mkdir -p $(FILL_COMPARE_DIR)
	-$(FILL_SIGNOFF) -D final_def=$(FILL_UNFILLED_DEF) --out $(FILL_COMPARE_DIR)/unfilled > $(FILL_COMPARE_DIR)/unfilled.log 2>&1
	tail -1 $(FILL_COMPARE_DIR)/unfilled.log
	-$(FILL_SIGNOFF) -D final_def=$(BACKEND_DIR)/final.def --out $(FILL_COMPARE_DIR)/filled > $(FILL_COMPARE_DIR)/filled.log 2>&1
	tail -1 $(FILL_COMPARE_DIR)/filled.log
	$(PYTHON) scripts/fill_parasitics.py $(BACKEND_DIR)/final.def $(FILL_COMPARE_DIR)/fill_parasitics.txt \
		--case unfilled '$(FILL_COMPARE_DIR)/unfilled/parasitics/{signoff_corner}.spef' \
			'$(FILL_COMPARE_DIR)/unfilled/timing/{mode}/{signoff_corner}/sta.tsv' \
		--case filled '$(FILL_COMPARE_DIR)/filled/parasitics/{signoff_corner}.spef' \
			'$(FILL_COMPARE_DIR)/filled/timing/{mode}/{signoff_corner}/sta.tsv' \
		--case fill-aware '$(BACKEND_DIR)/views/mvm_{corner}.spef' '$(FILL_TIMING_DIR)/{mode}/{corner}/sta.tsv'
