# Macro accesses on the workload, and the power budget of a sign-off power folder

ACCESS_DIR ?= $(BUILD)/macro_access
ACCESS_LOG ?= $(ACCESS_DIR)/workload.log
# plusargs +access_from_ns= and +access_to_ns= bound the count; sign-off's
# power check of release 2.1 takes the whole run
ACCESS_WINDOW ?=
SRAM_TYP_LIBS = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: macro-access macro-access-bad power-trace power-budget power-budget-bad

$(ACCESS_DIR)/obj/bench: $(RTL) $(BENCH_FILES) $(SRAM_MODELS) tests/macro_access/mvm_macro_access.sv
	mkdir -p $(ACCESS_DIR)
	$(SIM_VERILATE) $(CAPTURE_OPTIONS) --Mdir $(ACCESS_DIR)/obj $(CELL_MODELS) $(SRAM_MODELS) \
		$(RTL) $(BENCH_FILES) tests/macro_access/mvm_macro_access.sv \
		> $(ACCESS_DIR)/build.log 2>&1 || { tail -20 $(ACCESS_DIR)/build.log; exit 1; }

$(ACCESS_LOG): $(ACCESS_DIR)/obj/bench
	$(ACCESS_DIR)/obj/bench +verilator+seed+1 +test=workload $(ACCESS_WINDOW) +period_ns=$(CORE_PERIOD) > $@ 2>&1 \
		|| { tail -5 $@; rm -f $@; exit 1; }

macro-access: $(ACCESS_LOG)
	$(PYTHON) scripts/macro_power.py $(ACCESS_LOG) $(SRAM_TYP_LIBS)

# A count with a macro missing and one whose bench failed must both be refused
macro-access-bad:
	@missed=""; \
	for case in tests/cases/macro_access/*.log; do \
		if $(PYTHON) scripts/macro_power.py $$case $(SRAM_TYP_LIBS) > $(BUILD)/macro_access_bad.log 2>&1; then \
			missed="$$missed $$case"; \
		else \
			tail -1 $(BUILD)/macro_access_bad.log; \
		fi; \
	done; \
	if [ -n "$$missed" ]; then echo "macro-access took a bad count:$$missed"; exit 1; fi; \
	echo "macro-access refused every bad count, as it must"

# One scan flop and one line store macro in the timer, with the activity that
# sign-off's power check sets
power-trace:
	mkdir -p $(BUILD)
	sta -no_splash -exit scripts/power_trace.tcl > $(BUILD)/power_trace.log 2>&1 || { tail -5 $(BUILD)/power_trace.log; exit 1; }
	@grep -q "480 write edges" $(BUILD)/power_trace.log || { tail -5 $(BUILD)/power_trace.log; exit 1; }
	@grep -E "^(flop|macro|  )" $(BUILD)/power_trace.log

# The budget tables of one sign-off folder, and a before-and-after table when
# POWER_BEFORE names the earlier one
POWER_FOLDER ?= $(BUILD)/signoff/mvm
POWER_RUN ?= $(POWER_FOLDER)
POWER_BEFORE ?=

power-budget: $(ACCESS_LOG)
	$(PYTHON) scripts/power_budget.py --run $(POWER_RUN) $(POWER_FOLDER) $(ACCESS_LOG)
	$(if $(POWER_BEFORE),$(PYTHON) scripts/power_budget.py --before $(POWER_BEFORE) $(POWER_FOLDER))

# A folder whose power check left no activity, and one whose table has no
# total column, must both be refused
power-budget-bad:
	@missed=""; \
	for case in tests/cases/power_budget/*/; do \
		if $(PYTHON) scripts/power_budget.py $$case > $(BUILD)/power_budget_bad.log 2>&1; then \
			missed="$$missed $$case"; \
		else \
			tail -1 $(BUILD)/power_budget_bad.log; \
		fi; \
	done; \
	if [ -n "$$missed" ]; then echo "power-budget took a bad folder:$$missed"; exit 1; fi; \
	echo "power-budget refused every bad folder, as it must"
