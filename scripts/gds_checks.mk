# Hand-off GDS: cell names, kit cells, pins, obstructions, fill, TopMetal2 and
# the layer comparison

BACKEND_DIR ?= build/backend
HANDOFF_DIR ?= build/handoff
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

GDS_PREFIX ?= mvm_
GDS_KIT_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
GDS_KIT_CELLS ?= $(GDS_KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
GDS_KIT ?= $(GDS_KIT_CELLS) \
	$(GDS_KIT_DIR)/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds \
	$(GDS_KIT_DIR)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
GDS_KIT_MACROS ?= $(filter %_bm_bist.gds,$(GDS_KIT))
GDS_MACRO_CELLS ?= $(basename $(notdir $(GDS_KIT_MACROS)))
GDS_MAP ?= $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
GDS_THREADS ?= 2

GDS_HANDOFF ?= $(HANDOFF_DIR)/mvm.gds
GDS_LEF ?= $(HANDOFF_DIR)/mvm.lef
GDS_UNPREFIXED ?= $(BACKEND_DIR)/mvm.gds
GDS_CHECK_DIR ?= $(BACKEND_DIR)/checks/gds
GDS_CASE_DIR ?= $(BACKEND_DIR)/bad/gds

GDS_CHECK = $(KLAYOUT_PYTHON) scripts/check_gds.py --top mvm --prefix $(GDS_PREFIX) --map $(GDS_MAP)

.PHONY: check-gds check-gds-bad gds-xor

# The fill of the hand-off GDS must equal the final GDS's, which the prefix leaves alone
check-gds: $(GDS_HANDOFF) $(GDS_LEF) $(GDS_UNPREFIXED) scripts/check_gds.py
	@mkdir -p $(GDS_CHECK_DIR)
	$(GDS_CHECK) --kit $(GDS_KIT) --threads $(GDS_THREADS) --macros $(GDS_MACRO_CELLS) \
		--fill-reference $(GDS_UNPREFIXED) $(GDS_HANDOFF) $(GDS_LEF) \
		> $(GDS_CHECK_DIR)/check_gds.log 2>&1; status=$$?; cat $(GDS_CHECK_DIR)/check_gds.log; exit $$status

# The prefixed GDS must draw exactly what the unprefixed one does, on every layer
gds-xor: $(GDS_UNPREFIXED) $(GDS_HANDOFF) scripts/compare_layers.py
	@mkdir -p $(GDS_CHECK_DIR)
	$(KLAYOUT_PYTHON) scripts/compare_layers.py $(GDS_UNPREFIXED) $(GDS_HANDOFF) $(GDS_CHECK_DIR)/xor.rpt \
		> $(GDS_CHECK_DIR)/xor.log 2>&1 || { tail -20 $(GDS_CHECK_DIR)/xor.log; exit 1; }
	@grep -E '^(changed layers|run time)' $(GDS_CHECK_DIR)/xor.log
	@grep -qx 'changed layers: none' $(GDS_CHECK_DIR)/xor.log \
		|| { echo "gds-xor FAIL: the prefixed GDS differs from $(GDS_UNPREFIXED)"; exit 1; }
	@echo "gds-xor PASS: no layer differs"

# Bad cases: a small block built from two kit cells, prefixed as the hand-off
# is, must pass. Each copy with one fault must fail its own check, name the
# fault and pass the others. The case's buffer stands in for a macro.
GDS_CASES = $(GDS_CASE_DIR)/plain.gds $(GDS_CASE_DIR)/mvm.lef
GDS_CASE_CHECK = $(GDS_CHECK) --kit $(GDS_KIT_CELLS) --threads 1 --macros sg13g2_buf_1 \
	--fill-reference $(GDS_CASE_DIR)/plain.gds

comma := ,

define gds_bad_case
	@if $(GDS_CASE_CHECK) $(GDS_CASE_DIR)/$(or $(6),$(1)).gds $(GDS_CASE_DIR)/$(4)mvm.lef > $(GDS_CASE_DIR)/$(1).log 2>&1; then \
		cat $(GDS_CASE_DIR)/$(1).log; echo "gds checks passed the bad case $(1)"; exit 1; fi
	@awk '/^gds $(2) FAIL/ { section = 1; print; next } /^gds / { section = 0 } section' \
		$(GDS_CASE_DIR)/$(1).log > $(GDS_CASE_DIR)/$(1).fail
	@grep -qF -- '$(3)' $(GDS_CASE_DIR)/$(1).fail \
		|| { cat $(GDS_CASE_DIR)/$(1).log; echo "gds $(2) did not name $(3) in the bad case $(1)"; exit 1; }
	@test "$$(grep -c '^gds [a-z0-9]* PASS' $(GDS_CASE_DIR)/$(1).log)" = "$(5)" \
		|| { cat $(GDS_CASE_DIR)/$(1).log; echo "checks other than gds $(2) failed the bad case $(1)"; exit 1; }
	@head -2 $(GDS_CASE_DIR)/$(1).fail
	@echo "bad case $(1): gds $(2) failed on $(3), as it must"
endef

$(GDS_CASE_DIR)/plain.gds: tests/cases/gds_bad/write_cases.py
	@mkdir -p $(GDS_CASE_DIR)
	$(KLAYOUT_PYTHON) tests/cases/gds_bad/write_cases.py base $(GDS_KIT_CELLS) $(GDS_CASE_DIR)

$(GDS_CASE_DIR)/mvm.lef: $(GDS_CASE_DIR)/plain.gds ;

check-gds-bad: $(GDS_CASES) scripts/check_gds.py scripts/gds_prefix.py
	@$(KLAYOUT_PYTHON) scripts/gds_prefix.py $(GDS_CASE_DIR)/plain.gds $(GDS_CASE_DIR)/good.gds \
		--prefix $(GDS_PREFIX) --kit $(GDS_KIT_CELLS)
	@$(GDS_CASE_CHECK) $(GDS_CASE_DIR)/good.gds $(GDS_CASE_DIR)/mvm.lef > $(GDS_CASE_DIR)/good.log 2>&1 \
		|| { cat $(GDS_CASE_DIR)/good.log; echo "gds checks failed the good case"; exit 1; }
	@echo "good case: $$(tail -1 $(GDS_CASE_DIR)/good.log)"
	@$(KLAYOUT_PYTHON) tests/cases/gds_bad/write_cases.py bad $(GDS_CASE_DIR)/good.gds $(GDS_CASE_DIR)
	$(call gds_bad_case,plain,names,cell VIA_Via1_XY is neither a kit cell nor prefixed,,5)
	$(call gds_bad_case,kit_shape_moved,kit,cell sg13g2_inv_1 differs from the kit,,5)
	$(call gds_bad_case,label_moved,pins,label din[0] on Metal3 at 2.25,,5)
	$(call gds_bad_case,label_renamed,pins,label dout_n on Metal4,,5)
	$(call gds_bad_case,metal_outside,obstructions,Metal5: 2.0000 um2 of metal outside,,5)
	$(call gds_bad_case,fill_on_drawing,fill,no fill on Metal3 (30/22),,5)
	$(call gds_bad_case,fill_on_gatpoly,fill,1 fill shape on layer 5 (5/22)$(comma) which takes no fill,,5)
	$(call gds_bad_case,fill_in_macro,fill,Metal2: 1 piece of fill,,5)
	$(call gds_bad_case,fill_dropped,fill,Metal4 (50/22): 1 fill shape here$(comma) 2 in,,5)
	$(call gds_bad_case,topmetal2_blockage,topmetal2,1 shape on TopMetal2 (134/4),,5)
	$(call gds_bad_case,no_lef,checks,LEF $(GDS_CASE_DIR)/missing/mvm.lef does not exist,missing/,0,good)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gds-xor GDS_UNPREFIXED=$(GDS_CASE_DIR)/plain.gds \
		GDS_HANDOFF=$(GDS_CASE_DIR)/good.gds GDS_CHECK_DIR=$(GDS_CASE_DIR)/xor_good > $(GDS_CASE_DIR)/xor_good.log 2>&1 \
		|| { cat $(GDS_CASE_DIR)/xor_good.log; echo "gds-xor failed the good case"; exit 1; }
	@echo "good case: $$(tail -1 $(GDS_CASE_DIR)/xor_good.log)"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gds-xor GDS_UNPREFIXED=$(GDS_CASE_DIR)/plain.gds \
		GDS_HANDOFF=$(GDS_CASE_DIR)/metal_outside.gds GDS_CHECK_DIR=$(GDS_CASE_DIR)/xor_bad > $(GDS_CASE_DIR)/xor_bad.log 2>&1; then \
		cat $(GDS_CASE_DIR)/xor_bad.log; echo "gds-xor passed the added Metal5 bar"; exit 1; fi
	@grep -qx 'changed layers: Metal5 drawing (67/0)' $(GDS_CASE_DIR)/xor_bad/xor.log \
		|| { cat $(GDS_CASE_DIR)/xor_bad.log; echo "gds-xor did not name Metal5 alone"; exit 1; }
	@echo "bad case metal_outside: gds-xor failed on Metal5 drawing (67/0), as it must"

# A metal-only change routed on Metal3 may change the Metal3 and Via2 masks
# alone, fill included. The same change with one Metal2 fill square moved must
# fail on Metal2's mask, although no Metal2 wire moved.
LAYER_COMPARE_DIR ?= $(GDS_CASE_DIR)/layer_compare
LAYER_COMPARE_CASE = $(KLAYOUT_PYTHON) scripts/compare_layers.py $(LAYER_COMPARE_DIR)/base.gds --masks Metal3,Via2

.PHONY: layer-compare-bad
layer-compare-bad: tests/cases/layer_compare/write_cases.py scripts/compare_layers.py
	@mkdir -p $(LAYER_COMPARE_DIR)
	@$(KLAYOUT_PYTHON) tests/cases/layer_compare/write_cases.py $(LAYER_COMPARE_DIR)
	@$(LAYER_COMPARE_CASE) $(LAYER_COMPARE_DIR)/metal3.gds $(LAYER_COMPARE_DIR)/metal3.rpt > $(LAYER_COMPARE_DIR)/metal3.log 2>&1 \
		|| { cat $(LAYER_COMPARE_DIR)/metal3.log; echo "the layer comparison failed the change routed on Metal3"; exit 1; }
	@grep -qx 'changed masks: Via2 (drawing 29/0), Metal3 (drawing 30/0, filler 30/22)' $(LAYER_COMPARE_DIR)/metal3.log \
		|| { cat $(LAYER_COMPARE_DIR)/metal3.log; echo "the layer comparison did not name the Via2 and Metal3 masks"; exit 1; }
	@echo "good case: $$(tail -1 $(LAYER_COMPARE_DIR)/metal3.log)"
	@if $(LAYER_COMPARE_CASE) $(LAYER_COMPARE_DIR)/metal3_metal2_fill.gds $(LAYER_COMPARE_DIR)/metal3_metal2_fill.rpt \
		> $(LAYER_COMPARE_DIR)/metal3_metal2_fill.log 2>&1; then \
		cat $(LAYER_COMPARE_DIR)/metal3_metal2_fill.log; echo "the layer comparison passed a moved Metal2 fill square"; exit 1; fi
	@grep -qx 'layer comparison FAIL: masks changed beyond Metal3, Via2: Metal2 (filler 10/22)' $(LAYER_COMPARE_DIR)/metal3_metal2_fill.log \
		|| { cat $(LAYER_COMPARE_DIR)/metal3_metal2_fill.log; echo "the layer comparison did not fail on Metal2's mask alone"; exit 1; }
	@echo "bad case metal3_metal2_fill: $$(tail -1 $(LAYER_COMPARE_DIR)/metal3_metal2_fill.log), as it must"
