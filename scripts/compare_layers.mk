# Layer comparison of the release GDS with the metal-only ECO's

LAYER_BASE_GDS ?= build/backend/mvm.gds
LAYER_ECO_GDS ?= build/eco/backend/mvm.gds
LAYER_OUT ?= build/eco/checks/layers.rpt
LAYER_CASE_DIR ?= $(dir $(LAYER_OUT))layer_cases
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: layer-compare layer-compare-bad layer-compare-metal

layer-compare: $(LAYER_BASE_GDS) $(LAYER_ECO_GDS) scripts/compare_layers.py
	$(KLAYOUT_PYTHON) scripts/compare_layers.py $(LAYER_BASE_GDS) $(LAYER_ECO_GDS) $(LAYER_OUT)

# One logic cell moved by 0.48 um must fail on its front-end layers
layer-compare-bad: $(LAYER_BASE_GDS) scripts/compare_layers.py scripts/edit_gds.py
	@mkdir -p $(LAYER_CASE_DIR)
	@$(KLAYOUT_PYTHON) scripts/edit_gds.py move-cell $(LAYER_BASE_GDS) $(LAYER_CASE_DIR)/moved_cell.gds --dx 0.48
	@if $(KLAYOUT_PYTHON) scripts/compare_layers.py $(LAYER_BASE_GDS) $(LAYER_CASE_DIR)/moved_cell.gds \
		$(LAYER_CASE_DIR)/moved_cell.rpt > $(LAYER_CASE_DIR)/moved_cell.log 2>&1; then \
		echo "layer comparison passed a moved cell"; exit 1; \
	elif grep '^layer comparison FAIL: base layers changed:' $(LAYER_CASE_DIR)/moved_cell.log \
		| grep 'Activ drawing' | grep 'GatPoly drawing' | grep 'Cont drawing' | grep -q 'pSD drawing'; then \
		grep -E '^(changed layers|layer comparison)' $(LAYER_CASE_DIR)/moved_cell.log; \
		echo "layer comparison failed the moved cell, as it must"; \
	else \
		tail -20 $(LAYER_CASE_DIR)/moved_cell.log; \
		echo "layer comparison did not name the moved cell's base layers"; exit 1; \
	fi

# One Metal2 bar and one Via1 cut added must pass and name exactly those two layers
layer-compare-metal: $(LAYER_BASE_GDS) scripts/compare_layers.py scripts/edit_gds.py
	@mkdir -p $(LAYER_CASE_DIR)
	@$(KLAYOUT_PYTHON) scripts/edit_gds.py add-metal $(LAYER_BASE_GDS) $(LAYER_CASE_DIR)/added_metal.gds
	@if ! $(KLAYOUT_PYTHON) scripts/compare_layers.py $(LAYER_BASE_GDS) $(LAYER_CASE_DIR)/added_metal.gds \
		$(LAYER_CASE_DIR)/added_metal.rpt > $(LAYER_CASE_DIR)/added_metal.log 2>&1; then \
		tail -20 $(LAYER_CASE_DIR)/added_metal.log; echo "layer comparison failed a metal-only change"; exit 1; \
	elif grep -qx 'changed layers: Metal2 drawing (10/0), Via1 drawing (19/0)' $(LAYER_CASE_DIR)/added_metal.log; then \
		grep -E '^(changed layers|layer comparison)' $(LAYER_CASE_DIR)/added_metal.log; \
		echo "layer comparison passed the added Metal2 and Via1 and named only them, as it must"; \
	else \
		tail -20 $(LAYER_CASE_DIR)/added_metal.log; \
		echo "layer comparison did not name exactly Metal2 and Via1"; exit 1; \
	fi
