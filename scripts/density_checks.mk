# Layer density and fill shapes of the final GDS against the kit's rules, their
# bad cases, the Metal2 density map and the sign-off run with the kit's density
# rules

DENSITY_GDS ?= $(BACKEND_DIR)/mvm.gds
DENSITY_CASE_DIR ?= $(BAD_DIR)/density
DENSITY_MAP ?= $(BACKEND_DIR)/metal2_density.png
DENSITY_MAP_WINDOW ?= 20
DENSITY_MACROS ?= RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
LAYER_DENSITY = $(KLAYOUT_PYTHON) scripts/layer_density.py

.PHONY: check-density check-density-bad check-fill-rules check-fill-rules-bad density-map signoff-density \
	density-signoff-bad

check-density: $(DENSITY_GDS) scripts/layer_density.py
	@mkdir -p $(CHECKS_DIR)
	$(LAYER_DENSITY) $(DENSITY_GDS) mvm $(CHECKS_DIR)/density_check.rpt --undrawn TopMetal2 --check

# A small block that meets every rule must pass, and each copy with one fault
# must fail on that fault alone
define density_bad_case
	@if $(LAYER_DENSITY) $(DENSITY_CASE_DIR)/$(1).gds mvm $(DENSITY_CASE_DIR)/$(1).rpt --undrawn TopMetal2 --check \
		> $(DENSITY_CASE_DIR)/$(1).log 2>&1; then \
		cat $(DENSITY_CASE_DIR)/$(1).log; echo "the density check passed the bad case $(1)"; exit 1; fi
	@grep -qF -- '$(2)' $(DENSITY_CASE_DIR)/$(1).log && grep -qx 'layer density check FAIL: 1 problem' $(DENSITY_CASE_DIR)/$(1).log \
		|| { cat $(DENSITY_CASE_DIR)/$(1).log; echo "the density check did not fail the bad case $(1) on its fault alone"; exit 1; }
	@echo "bad case $(1): the density check failed on $(2), as it must"
endef

check-density-bad: tests/cases/density/write_cases.py scripts/layer_density.py
	@mkdir -p $(DENSITY_CASE_DIR)
	@$(KLAYOUT_PYTHON) tests/cases/density/write_cases.py $(DENSITY_CASE_DIR)
	@$(LAYER_DENSITY) $(DENSITY_CASE_DIR)/good.gds mvm $(DENSITY_CASE_DIR)/good.rpt --undrawn TopMetal2 --check \
		> $(DENSITY_CASE_DIR)/good.log 2>&1 || { cat $(DENSITY_CASE_DIR)/good.log; echo "the density check failed the good case"; exit 1; }
	@echo "good case: $$(tail -1 $(DENSITY_CASE_DIR)/good.log)"
	$(call density_bad_case,global_low,Metal3 global 33.00% is under the 35% minimum (Mn.j))
	$(call density_bad_case,window_low,Metal2 window 20.62% is under the 25% minimum (MFil.h))
	$(call density_bad_case,near_max,Metal4 global 59.50% is within 1 point of the 60% maximum (Mn.k))
	$(call density_bad_case,topmetal2,TopMetal2 holds 1 shape on 134/2)

# Least width and space of the fill shapes, which the kit's deck leaves out
FILL_RULES_CASE_DIR ?= $(BAD_DIR)/fill_rules
FILL_RULES = $(KLAYOUT_PYTHON) scripts/check_fill_rules.py

check-fill-rules: $(DENSITY_GDS) scripts/check_fill_rules.py
	@mkdir -p $(CHECKS_DIR)
	$(FILL_RULES) $(DENSITY_GDS) mvm $(CHECKS_DIR)/fill_rules.rpt

# The small block within the rules must pass, and its copy with a Metal2 shape
# 0.80 um wide and a Metal3 pair 0.30 um apart must fail on those two alone
check-fill-rules-bad: tests/cases/fill_rules/write_cases.py scripts/check_fill_rules.py
	@mkdir -p $(FILL_RULES_CASE_DIR)
	@$(KLAYOUT_PYTHON) tests/cases/fill_rules/write_cases.py $(FILL_RULES_CASE_DIR)
	@$(FILL_RULES) $(FILL_RULES_CASE_DIR)/good.gds mvm $(FILL_RULES_CASE_DIR)/good.rpt > $(FILL_RULES_CASE_DIR)/good.log 2>&1 \
		|| { cat $(FILL_RULES_CASE_DIR)/good.log; echo "the fill rule check failed the good case"; exit 1; }
	@if $(FILL_RULES) $(FILL_RULES_CASE_DIR)/bad.gds mvm $(FILL_RULES_CASE_DIR)/bad.rpt > $(FILL_RULES_CASE_DIR)/bad.log 2>&1; then \
		cat $(FILL_RULES_CASE_DIR)/bad.log; echo "the fill rule check passed the bad case"; exit 1; fi
	@grep '^fill rules FAIL' $(FILL_RULES_CASE_DIR)/bad.log
	@test "$$(grep -c '^fill rules FAIL' $(FILL_RULES_CASE_DIR)/bad.log)" = 2 \
		&& grep -q '^fill rules FAIL: Metal2 MFil.a1: 1 markers' $(FILL_RULES_CASE_DIR)/bad.log \
		&& grep -q '^fill rules FAIL: Metal3 MFil.b: 1 markers' $(FILL_RULES_CASE_DIR)/bad.log \
		|| { cat $(FILL_RULES_CASE_DIR)/bad.log; echo "the fill rule check did not fail the bad case on its two faults alone"; exit 1; }
	@echo "the fill rule check failed the narrow shape and the close pair, as it must"

# Metal2, drawn and fill, in small windows over the block, for the run records
density-map: $(DENSITY_GDS) scripts/density_map.py
	$(KLAYOUT_PYTHON) scripts/density_map.py $(DENSITY_GDS) mvm $(DENSITY_MAP) --layer Metal2 \
		--window $(DENSITY_MAP_WINDOW) --macros $(DENSITY_MACROS)

# Sign-off with the kit's density rules. Only the DRC check reads the density
# setting, and every other check would repeat the main run on the same files,
# so this runs the lock and DRC groups alone. The run must leave TM2.c, and
# nothing else, open. It takes no SIGNOFF_FLAGS, because a release run would
# allow no open item.
DENSITY_SIGNOFF_DIR ?= build/signoff/mvm_density
DENSITY_SIGNOFF_CORES ?= 4
DENSITY_VERDICT = $(PYTHON) scripts/density_signoff.py

signoff-density:
	@mkdir -p $(DENSITY_SIGNOFF_DIR)
	$(SIGNOFF) run signoff/mvm_density.toml --only lock,drc -j $(DENSITY_SIGNOFF_CORES) --out $(DENSITY_SIGNOFF_DIR); \
		$(DENSITY_VERDICT) $(DENSITY_SIGNOFF_DIR)/report.json

# The verdict must pass a report with TM2.c alone open, and fail one with a
# Metal2 minimum missed besides and one whose DRC ran without the density rules
density-signoff-bad: scripts/density_signoff.py
	@$(DENSITY_VERDICT) tests/cases/density_signoff/tm2c_open.json
	@for case in metal2_short no_density; do \
		if $(DENSITY_VERDICT) tests/cases/density_signoff/$$case.json; then \
			echo "the density sign-off verdict passed the bad case $$case"; exit 1; fi; \
	done
	@echo "the density sign-off verdict failed both bad cases, as it must"
