# Picture of the metal-only ECO's area: changed wires, spare cells used and
# the gates that were reconnected

ECO_PICTURE_DEF ?= $(BUILD)/eco/backend/final.def
ECO_PICTURE_RECORD ?= $(BUILD)/eco/backend/eco_metal.txt
ECO_PICTURE_BASE_DEF ?= $(BUILD)/backend/final.def
ECO_PICTURE_OUT ?= $(BUILD)/eco/backend/eco_area.png
ECO_PICTURE_WIDTH ?= 1600
ECO_PICTURE_TITLE ?= Metal-only ECO of release 1.2 on release 1.1
ECO_PICTURE_CASE_DIR ?= $(dir $(ECO_PICTURE_OUT))eco_picture_cases
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

ECO_PICTURE = $(KLAYOUT_PYTHON) scripts/eco_picture.py $(addprefix --lef ,$(PICTURE_LEFS)) \
	$(if $(ECO_PICTURE_BASE_DEF),--base-def $(ECO_PICTURE_BASE_DEF)) --width $(ECO_PICTURE_WIDTH)

.PHONY: eco-area-picture eco-area-picture-bad

eco-area-picture: $(ECO_PICTURE_DEF) $(ECO_PICTURE_RECORD) $(ECO_PICTURE_BASE_DEF) scripts/eco_picture.py scripts/layout_picture.py
	@mkdir -p $(dir $(ECO_PICTURE_OUT))
	$(ECO_PICTURE) $(ECO_PICTURE_DEF) $(ECO_PICTURE_RECORD) --out $(ECO_PICTURE_OUT) --title "$(ECO_PICTURE_TITLE)" \
		> $(ECO_PICTURE_OUT:.png=.log) 2>&1 || { grep -v 'No mapping for layer' $(ECO_PICTURE_OUT:.png=.log) | tail -20; exit 1; }
	grep '^eco picture' $(ECO_PICTURE_OUT:.png=.log)

# A record that names a net and a cell which the DEF lacks must stop the picture
eco-area-picture-bad: $(ECO_PICTURE_DEF) $(ECO_PICTURE_RECORD) scripts/eco_picture.py
	@mkdir -p $(ECO_PICTURE_CASE_DIR)
	@for kind in net spare; do \
		{ cat $(ECO_PICTURE_RECORD); \
		  if [ $$kind = net ]; then echo "net eco_picture_absent_net"; \
		  else echo "spare eco_picture_absent_cell sg13g2_inv_1 0.00 0.00"; fi; } > $(ECO_PICTURE_CASE_DIR)/$$kind.txt; \
		if $(ECO_PICTURE) $(ECO_PICTURE_DEF) $(ECO_PICTURE_CASE_DIR)/$$kind.txt --out $(ECO_PICTURE_CASE_DIR)/$$kind.png \
			--title "absent $$kind" > $(ECO_PICTURE_CASE_DIR)/$$kind.log 2>&1; then \
			echo "eco picture drew a record with an absent $$kind"; exit 1; \
		elif grep -q 'eco_picture_absent_' $(ECO_PICTURE_CASE_DIR)/$$kind.log; then \
			grep '^eco picture' $(ECO_PICTURE_CASE_DIR)/$$kind.log; \
		else \
			grep -v 'No mapping for layer' $(ECO_PICTURE_CASE_DIR)/$$kind.log | tail -5; \
			echo "eco picture failed without naming the absent $$kind"; exit 1; \
		fi; \
	done
	@echo "eco picture stopped on the absent net and the absent cell, as it must"
