# Next state of the collocated fetch's registers in a netlist against the RTL,
# from matching states, with the RTL's arrays named by element (plan,
# Verification). It guards the unit where sign-off's rtl check once paired an
# array's registers by the wrong element.

NEXT_STATE_DIR = $(BUILD)/next_state
NEXT_STATE_UNIT = u_col_fetch
NEXT_STATE_SOURCE = rtl/mvm_col_fetch.sv
NEXT_STATE_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
NEXT_STATE_JSON = $(NEXT_STATE_DIR)/rtl.json
NEXT_STATE_CASES = tests/cases/next_state
# check UNIT NETLIST REPORT, with VECTOR_ORDER from the caller's environment
NEXT_STATE_CHECK = UNIT_SOURCE=$(NEXT_STATE_SOURCE) $(PYTHON) scripts/check_next_state.py $(NEXT_STATE_JSON) \
	$(2) $(firstword $(NEXT_STATE_LIBS)) $(1) $(3)

.PHONY: check-next-state check-next-state-placed check-next-state-bad

$(NEXT_STATE_JSON): $(RTL) scripts/next_state_rtl.tcl
	@mkdir -p $(NEXT_STATE_DIR)
	NEXT_STATE_LIBS="$(NEXT_STATE_LIBS)" NEXT_STATE_LANES=$(LANES) NEXT_STATE_RTL="$(RTL)" NEXT_STATE_JSON=$@ \
		$(YOSYS) -q -l $(NEXT_STATE_DIR)/read.log -c scripts/next_state_rtl.tcl > /dev/null \
		|| { tail -20 $(NEXT_STATE_DIR)/read.log; exit 1; }

# The final netlist
check-next-state: $(BACKEND_DIR)/fill.done $(NEXT_STATE_JSON) scripts/check_next_state.py
	$(call NEXT_STATE_CHECK,$(NEXT_STATE_UNIT),$(BACKEND_DIR)/final.v,$(NEXT_STATE_DIR)/final.txt)

# The placed netlist, in CI
check-next-state-placed: $(FLOW_DIR)/place.odb $(NEXT_STATE_JSON) scripts/check_next_state.py
	$(call NEXT_STATE_CHECK,$(NEXT_STATE_UNIT),$(FLOW_DIR)/place.v,$(NEXT_STATE_DIR)/placed.txt)

# The check must fail on the placed netlist at exactly the registers listed:
# with desc_discard paired by its vector's bit numbers, at the registers that
# sign-off's rtl check reads as differing, and on a copy whose held beat bit 5
# loads read data bit 6, at that bit alone
NEXT_STATE_BAD_CASES = desc_discard_vector held_data
check-next-state-bad: $(FLOW_DIR)/place.odb $(NEXT_STATE_JSON) scripts/check_next_state.py \
		$(NEXT_STATE_CASES)/desc_discard_vector.txt $(NEXT_STATE_CASES)/held_data.txt $(EQUIV_FINAL_BAD)
	@mkdir -p $(NEXT_STATE_DIR)/bad
	sed -f $(EQUIV_FINAL_BAD) $(FLOW_DIR)/place.v > $(NEXT_STATE_DIR)/bad/held_data.v
	@if cmp -s $(FLOW_DIR)/place.v $(NEXT_STATE_DIR)/bad/held_data.v; then echo "the held_data case changed nothing"; exit 1; fi
	@failed=""; \
	for case in $(NEXT_STATE_BAD_CASES); do \
		if [ $$case = desc_discard_vector ]; then netlist=$(FLOW_DIR)/place.v; order=desc_discard; \
		else netlist=$(NEXT_STATE_DIR)/bad/$$case.v; order=; fi; \
		if VECTOR_ORDER="$$order" $(call NEXT_STATE_CHECK,$(NEXT_STATE_UNIT),$$netlist,$(NEXT_STATE_DIR)/bad/$$case.txt) \
				> $(NEXT_STATE_DIR)/bad/$$case.log 2>&1; then \
			echo "next state check passed $$case"; failed="$$failed $$case"; continue; \
		fi; \
		grep ' differs' $(NEXT_STATE_DIR)/bad/$$case.txt | cut -d' ' -f1 | LC_ALL=C sort \
			| diff $(NEXT_STATE_CASES)/$$case.txt - > $(NEXT_STATE_DIR)/bad/$$case.diff \
			|| { tail -3 $(NEXT_STATE_DIR)/bad/$$case.log; cat $(NEXT_STATE_DIR)/bad/$$case.diff; \
				echo "next state check did not fail $$case at the registers listed"; failed="$$failed $$case"; continue; }; \
		echo "next state check failed $$case at the $$(wc -l < $(NEXT_STATE_CASES)/$$case.txt) registers listed, as it must"; \
	done; \
	test -z "$$failed"
