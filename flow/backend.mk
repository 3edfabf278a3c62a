# Back-end stages after placement, hand-off views and the project's own checks.
# PNR (place and route) and NETLIST_SIM (gate-level simulator, a template with
# {files} and {top}) come from the tool settings in tools/.

BACKEND_DIR ?= build/backend
FLOW_DIR ?= build/flow
PLACED_DB ?= $(FLOW_DIR)/place.odb
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
BACKEND_SDC ?= constraints/func.sdc
SIGNOFF_DIR ?= build/signoff/mvm
OPENROAD ?= openroad
TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
MACRO_LEFS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
PYTHON ?= python3

BACKEND_ENV = BACKEND_OUT=$(BACKEND_DIR) SDC=$(BACKEND_SDC) PLACED_DB=$(PLACED_DB) PNR_SETTINGS=$(PNR_SETTINGS)
VIEW_CORNERS = slow typ fast
CHECKS_DIR = $(BACKEND_DIR)/checks
BAD_DIR = $(BACKEND_DIR)/bad

.PHONY: cts route finish eco fill views handoff picture own-checks own-checks-beside own-checks-after run-own-checks own-checks-bad check-clock-bad clock-spread \
	check-scan-shift check-mbist check-mbist-capture check-mbist-capture-bad check-four-state check-supply check-clock \
	check-topmetal2 require-tools

require-tools:
	@test -n "$(PNR)" || { echo "PNR names no place and route command (see tools/)"; exit 1; }
	@test -n "$(NETLIST_SIM)" || { echo "NETLIST_SIM names no simulator command (see tools/)"; exit 1; }

# Stages

$(BACKEND_DIR)/cts.odb: $(PLACED_DB) flow/cts.tcl flow/settings.tcl flow/corners.tcl flow/pin_side.tcl flow/gate_split.tcl flow/gate_retap.tcl \
		flow/trunk_rule.tcl | require-tools
	mkdir -p $(BACKEND_DIR)
	$(BACKEND_ENV) $(PNR) flow/cts.tcl > $(BACKEND_DIR)/cts.log 2>&1 || { tail -20 $(BACKEND_DIR)/cts.log; exit 1; }

$(BACKEND_DIR)/route.odb: $(BACKEND_DIR)/cts.odb flow/route.tcl flow/corners.tcl flow/pin_side.tcl
	$(BACKEND_ENV) $(PNR) flow/route.tcl > $(BACKEND_DIR)/route.log 2>&1 || { tail -20 $(BACKEND_DIR)/route.log; exit 1; }

$(BACKEND_DIR)/routed.done: $(BACKEND_DIR)/route.odb flow/finish.tcl flow/corners.tcl flow/route_clean.tcl
	$(BACKEND_ENV) $(PNR) flow/finish.tcl > $(BACKEND_DIR)/finish.log 2>&1 || { tail -20 $(BACKEND_DIR)/finish.log; exit 1; }
	touch $@

# The ECO round starts from the finished database and finishes again from its own
$(BACKEND_DIR)/eco.done: $(BACKEND_DIR)/routed.done flow/eco.tcl flow/route_clean.tcl flow/corners.tcl flow/extract.tcl flow/pin_side.tcl \
		flow/trunk_rule.tcl flow/reset_nets.tcl flow/kept_nets.tcl $(PNR_SETTINGS)
	$(BACKEND_ENV) $(PNR) flow/eco.tcl > $(BACKEND_DIR)/eco.log 2>&1 || { tail -20 $(BACKEND_DIR)/eco.log; exit 1; }
	touch $@

# The last violations are mended in place, then the database is finished again
$(BACKEND_DIR)/eco_last.done: $(BACKEND_DIR)/eco.done flow/eco_last.tcl flow/output_paths.tcl flow/route_clean.tcl flow/corners.tcl flow/extract.tcl \
		flow/finish.tcl
	$(BACKEND_ENV) $(PNR) flow/eco_last.tcl > $(BACKEND_DIR)/eco_last.log 2>&1 || { tail -20 $(BACKEND_DIR)/eco_last.log; exit 1; }
	grep '^eco last:' $(BACKEND_DIR)/eco_last.log
	$(BACKEND_ENV) FINISH_FROM=$(BACKEND_DIR)/eco_last.odb $(PNR) flow/finish.tcl > $(BACKEND_DIR)/finish_eco.log 2>&1 \
		|| { tail -20 $(BACKEND_DIR)/finish_eco.log; exit 1; }
	touch $@

# Metal fill of the ECO's finished database, which writes the final database,
# DEF, netlists and GDS
$(BACKEND_DIR)/fill.done: $(BACKEND_DIR)/eco_last.done flow/fill.tcl flow/fill_rules.tcl flow/gds.tcl flow/corners.tcl \
		flow/extract.tcl scripts/fill_pack.py
	$(BACKEND_ENV) KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) $(PNR) flow/fill.tcl > $(BACKEND_DIR)/fill.log 2>&1 || { tail -20 $(BACKEND_DIR)/fill.log; exit 1; }
	grep '^fill:' $(BACKEND_DIR)/fill.log
	touch $@

$(BACKEND_DIR)/mvm.gds: $(BACKEND_DIR)/fill.done ;

# The fill stage must refuse the filled database. A metal-only change that
# clears Metal2 and Metal3 and fills them again must leave the other layers'
# fill as it was.
.PHONY: fill-refusal
FILL_CASE_DIR = $(BAD_DIR)/fill
fill-refusal: $(BACKEND_DIR)/fill.done flow/fill_clear.tcl | require-tools
	@rm -rf $(FILL_CASE_DIR); mkdir -p $(FILL_CASE_DIR)/refill
	@if $(BACKEND_ENV) BACKEND_OUT=$(FILL_CASE_DIR) FILL_FROM=$(BACKEND_DIR)/final.odb $(PNR) flow/fill.tcl \
		> $(FILL_CASE_DIR)/refused.log 2>&1; then echo "the fill stage filled a database that holds fill"; exit 1; fi
	@grep '^fill: REFUSED' $(FILL_CASE_DIR)/refused.log || { echo "the fill stage failed for another reason"; exit 1; }
	$(BACKEND_ENV) FILL_FROM=$(BACKEND_DIR)/final.odb FILL_OUT=$(FILL_CASE_DIR)/cleared.odb FILL_LAYERS="Metal2 Metal3" \
		$(PNR) flow/fill_clear.tcl > $(FILL_CASE_DIR)/clear.log 2>&1 || { tail -5 $(FILL_CASE_DIR)/clear.log; exit 1; }
	@grep '^fill clear:' $(FILL_CASE_DIR)/clear.log
	$(BACKEND_ENV) BACKEND_OUT=$(FILL_CASE_DIR)/refill FILL_FROM=$(FILL_CASE_DIR)/cleared.odb FILL_LAYERS="Metal2 Metal3" \
		$(PNR) flow/fill.tcl > $(FILL_CASE_DIR)/refill.log 2>&1 || { tail -5 $(FILL_CASE_DIR)/refill.log; exit 1; }
	@grep '^fill:' $(FILL_CASE_DIR)/refill.log
	$(PYTHON) scripts/compare_fill.py $(BACKEND_DIR)/final.def $(FILL_CASE_DIR)/refill/final.def Metal1 Metal4 Metal5 TopMetal1
	@if $(PYTHON) scripts/compare_fill.py $(BACKEND_DIR)/final.def $(BACKEND_DIR)/unfilled.def Metal1 \
		> $(FILL_CASE_DIR)/compare_bad.log 2>&1; then echo "the fill comparison passed a DEF without fill"; exit 1; fi
	@tail -1 $(FILL_CASE_DIR)/compare_bad.log
	@echo "the fill stage refused the filled database, and refilled Metal2 and Metal3 alone"

# Fill-blind and fill-aware parasitics of the final layout at each corner. The
# extractor skips the DEF's fill, so the fill-aware SPEF comes from a copy with
# the fill as VSS supply wires. It is the hand-off SPEF.
$(BACKEND_DIR)/views/parasitics.done: $(BACKEND_DIR)/fill.done flow/fill_ground.tcl flow/extract.tcl scripts/scale_spef.py
	mkdir -p $(BACKEND_DIR)/views
	$(BACKEND_ENV) $(PNR) flow/fill_ground.tcl > $(BACKEND_DIR)/fill_ground.log 2>&1 \
		|| { tail -20 $(BACKEND_DIR)/fill_ground.log; exit 1; }
	grep '^fill ground:' $(BACKEND_DIR)/fill_ground.log
	touch $@

# Each corner's views, one session for each mode's model, the scan enable tree
# and the reference arrival. The reference runs in OpenROAD, as sign-off does,
# because the router's timer picked another register than sign-off for core_clk
# at the slow corner of release 1.2, with a mean 1 ps away.
VIEW_SESSIONS = func mbist shift scan_enable

$(BACKEND_DIR)/views.done: $(BACKEND_DIR)/views/parasitics.done flow/views.tcl scripts/scan_arcs.tcl \
		$(wildcard constraints/*.sdc)
	for corner in $(VIEW_CORNERS); do \
		for session in $(VIEW_SESSIONS); do \
			log=$(BACKEND_DIR)/views_$${corner}_$$session.log; \
			$(BACKEND_ENV) VIEW_CORNER=$$corner VIEW_SESSION=$$session $(PNR) flow/views.tcl > $$log 2>&1 \
				|| { tail -20 $$log; exit 1; }; \
			grep '^views:' $$log; \
		done; \
		log=$(BACKEND_DIR)/views_$${corner}_reference.log; \
		$(BACKEND_ENV) VIEW_CORNER=$$corner VIEW_SESSION=reference $(OPENROAD) flow/views.tcl > $$log 2>&1 \
			|| { tail -20 $$log; exit 1; }; \
		grep '^views:' $$log; \
	done
	touch $@

$(BACKEND_DIR)/layout.png: $(BACKEND_DIR)/fill.done flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BACKEND_DIR)/final.def PNG=$@ RESOLUTION=2 \
		$(OPENROAD) flow/picture.tcl > $(BACKEND_DIR)/picture.log 2>&1

# The scan arc check of the shift model must fail a model whose scan_out[0] has no arc
.PHONY: views-bad
views-bad: scripts/scan_arcs.tcl
	@mkdir -p $(BAD_DIR)
	@if tclsh scripts/scan_arcs.tcl tests/cases/shift_scan_arcs/mvm_shift.lib $(BAD_DIR)/scan_arcs.txt 'scan_in[0]' 'scan_out[0]'; \
	then echo "the scan arc check passed a shift model without a scan_out arc"; exit 1; fi
	@cat $(BAD_DIR)/scan_arcs.txt
	@echo "the scan arc check failed the shift model without a scan_out arc, as it must"

cts: $(BACKEND_DIR)/cts.odb
route: $(BACKEND_DIR)/route.odb
finish: $(BACKEND_DIR)/routed.done
eco: $(BACKEND_DIR)/fill.done
views: $(BACKEND_DIR)/views.done
picture: $(BACKEND_DIR)/layout.png

# Hand-off views for the chip, each built on its own from the final layout or the constraints
HANDOFF_DIR ?= build/handoff
CHIP_DIR ?= $(BACKEND_DIR)/chip
HANDOFF_MODES = func mbist shift
HANDOFF_FILES = mvm.gds mvm.lef $(VIEW_CORNERS:%=mvm_%.lib) $(VIEW_CORNERS:%=mvm_mbist_%.lib) $(VIEW_CORNERS:%=mvm_shift_%.lib) \
	mvm.v $(VIEW_CORNERS:%=mvm_%.spef) $(VIEW_CORNERS:%=mvm_%_unfilled.spef) \
	$(HANDOFF_MODES:%=mvm_%.sdc) mvm_pins.txt mvm_spares.txt
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))

handoff: $(HANDOFF_VIEWS)

# The block's own cells take its prefix, and each SRAM its kit's own top cell
$(HANDOFF_DIR)/mvm.gds: $(BACKEND_DIR)/fill.done scripts/gds_prefix.py
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/gds_prefix.py $(BACKEND_DIR)/mvm.gds $@ --prefix $(GDS_PREFIX) --kit $(GDS_KIT) \
		--kit-macros $(GDS_KIT_MACROS)

$(HANDOFF_DIR)/mvm.v: $(BACKEND_DIR)/fill.done
	mkdir -p $(@D)
	cp $(BACKEND_DIR)/final.v $@

$(HANDOFF_DIR)/mvm.lef: $(BACKEND_DIR)/views.done
	mkdir -p $(@D)
	cp $(BACKEND_DIR)/views/mvm.lef $@

# The models are written by the model step (scripts/chip_check.mk)
$(HANDOFF_DIR)/mvm_%.lib: $(CHIP_DIR)/models.done
	@test -f $@ || { echo "$@ was not written by the model step"; exit 1; }

$(HANDOFF_DIR)/mvm_%.spef: $(BACKEND_DIR)/views.done
	mkdir -p $(@D)
	cp $(BACKEND_DIR)/views/mvm_$*.spef $@

$(HANDOFF_DIR)/mvm_%.sdc: constraints/%.sdc $(wildcard constraints/*.sdc) scripts/handoff_sdc.tcl $(BACKEND_DIR)/views.done
	mkdir -p $(@D) $(BACKEND_DIR)
	SDC_IN=$< SDC_OUT=$@ SDC_REFERENCE_SLOW=$(BACKEND_DIR)/views/reference_slow.tsv \
		SDC_REFERENCE_TYP=$(BACKEND_DIR)/views/reference_typ.tsv SDC_REFERENCE_FAST=$(BACKEND_DIR)/views/reference_fast.tsv \
		$(OPENROAD) scripts/handoff_sdc.tcl > $(BACKEND_DIR)/handoff_sdc_$*.log 2>&1 \
		|| { cat $(BACKEND_DIR)/handoff_sdc_$*.log; exit 1; }

$(HANDOFF_DIR)/mvm_spares.txt: $(BACKEND_DIR)/fill.done
	mkdir -p $(@D)
	cp $(FLOW_DIR)/spare_cells.txt $@

$(HANDOFF_DIR)/mvm_pins.txt: $(BACKEND_DIR)/fill.done scripts/pin_order.py
	mkdir -p $(@D)
	$(PYTHON) scripts/pin_order.py $(BACKEND_DIR)/final.def $@

# Read-back of the views as the chip reads them, a session for each corner and
# mode with that mode's model. Each session first compares the pins of abstract,
# model, netlist and pin order, and fails on a disagreement.
READBACK_DIR ?= build/readback
CELL_LEF ?= $(CELL_VIEWS)/lef/sg13g2_stdcell.lef
READBACK_ENV = HANDOFF=$(HANDOFF_DIR) READBACK_OUT=$(READBACK_DIR) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF)

.PHONY: readback readback-bad

readback: $(HANDOFF_VIEWS) scripts/readback.tcl scripts/compare_pins.tcl
	@mkdir -p $(READBACK_DIR)
	@for corner in $(VIEW_CORNERS); do \
		for mode in $(HANDOFF_MODES); do \
			log=$(READBACK_DIR)/readback_$${corner}_$$mode.log; \
			$(READBACK_ENV) READBACK_CORNER=$$corner READBACK_MODE=$$mode $(OPENROAD) scripts/readback.tcl > $$log 2>&1 \
				|| { grep -e FAIL -e ': ' $$log | grep -v -e '^\[INFO' -e '^Features'; exit 1; }; \
			if grep -e WARNING -e ERROR $$log; then echo "readback: warnings in $$log"; exit 1; fi; \
			tail -1 $$log; \
		done; \
	done
	@{ echo "# Read-back of $(HANDOFF_DIR), views of $(BACKEND_DIR)/final.odb"; \
		for corner in $(VIEW_CORNERS); do \
			echo; awk 'BEGIN { RS = "" } NR <= 2' $(READBACK_DIR)/readback_$${corner}_func.txt; \
			sed 1,7d $(READBACK_DIR)/readback_$${corner}_func.txt > $(READBACK_DIR)/func.table; \
			if sed 1,7d $(READBACK_DIR)/readback_$${corner}_mbist.txt | cmp -s $(READBACK_DIR)/func.table -; \
			then echo "  mbist mode: the same figures"; else echo "  mbist mode: figures differ, see readback_$${corner}_mbist.txt"; fi; \
			echo; awk 'BEGIN { RS = "" } NR == 2' $(READBACK_DIR)/readback_$${corner}_shift.txt; \
		done; } > $(READBACK_DIR)/readback.txt
	@cat $(READBACK_DIR)/readback.txt

# The comparison must fail on a pin whose direction the abstract flips, the
# constraint writer on a budget at an inner pin and on a slew limit on the
# design, a net or ports, and the shift read-back on a small shift model whose
# scan_out[0] has lost its arc. The same small views with the arc must pass.
READBACK_SHIFT_CASE = tests/cases/readback_shift
readback-bad: scripts/readback.tcl scripts/compare_pins.tcl scripts/handoff_sdc.tcl
	@rm -rf $(READBACK_DIR)/bad_shift; mkdir -p $(READBACK_DIR)/bad_shift/views; \
	cp $(READBACK_SHIFT_CASE)/mvm* $(READBACK_DIR)/bad_shift/views/; \
	cp $(READBACK_SHIFT_CASE)/no_scan_out_arc.lib $(READBACK_DIR)/bad_shift/views/mvm_shift_slow.lib; \
	$(READBACK_ENV) HANDOFF=$(READBACK_SHIFT_CASE) READBACK_OUT=$(READBACK_DIR)/bad_shift/good READBACK_CORNER=slow \
		READBACK_MODE=shift $(OPENROAD) scripts/readback.tcl > $(READBACK_DIR)/bad_shift/good.log 2>&1 \
		|| { grep FAIL $(READBACK_DIR)/bad_shift/good.log; echo "the shift read-back failed the small views"; exit 1; }
	@mkdir -p $(READBACK_DIR); passed=""; \
	case=tests/cases/pin_direction_flipped; \
	TECH_LEF=$(TECH_LEF) PIN_LEF=$$case/mvm.lef PIN_LIB=$$case/mvm.lib PIN_NETLIST=$$case/mvm.v PIN_LIST=$$case/mvm_pins.txt \
		$(OPENROAD) scripts/compare_pins.tcl > $(READBACK_DIR)/bad_pins.log 2>&1 && passed="$$passed pin-comparison"; \
	grep "pin comparison" $(READBACK_DIR)/bad_pins.log; \
	SDC_IN=tests/cases/sdc_inner_pin.sdc SDC_OUT=$(READBACK_DIR)/bad_inner_pin.sdc \
		$(OPENROAD) scripts/handoff_sdc.tcl > $(READBACK_DIR)/bad_sdc.log 2>&1 && passed="$$passed handoff-sdc"; \
	grep "handoff sdc" $(READBACK_DIR)/bad_sdc.log; \
	for target in design net port; do \
		log=$(READBACK_DIR)/bad_slew_$$target.log; \
		SDC_IN=tests/cases/sdc_slew_on_$$target.sdc SDC_OUT=$(READBACK_DIR)/bad_slew_$$target.sdc \
			$(OPENROAD) scripts/handoff_sdc.tcl > $$log 2>&1 && passed="$$passed slew-on-$$target"; \
		grep "handoff sdc FAIL" $$log || passed="$$passed slew-on-$$target"; \
	done; \
	grep -q "current_design names the whole block" $(READBACK_DIR)/bad_slew_design.log || passed="$$passed slew-design-cause"; \
	grep -q "get_nets u_xbar.grant_md names objects inside the block" $(READBACK_DIR)/bad_slew_net.log || passed="$$passed slew-net-cause"; \
	grep -q "slew limit only on clocks" $(READBACK_DIR)/bad_slew_port.log || passed="$$passed slew-port-cause"; \
	$(READBACK_ENV) HANDOFF=$(READBACK_DIR)/bad_shift/views READBACK_OUT=$(READBACK_DIR)/bad_shift/out READBACK_CORNER=slow \
		READBACK_MODE=shift $(OPENROAD) scripts/readback.tcl > $(READBACK_DIR)/bad_shift/bad.log 2>&1 && passed="$$passed shift"; \
	grep "readback FAIL" $(READBACK_DIR)/bad_shift/bad.log || passed="$$passed shift"; \
	grep -q "times no path through scan_out\[0\]" $(READBACK_DIR)/bad_shift/bad.log || passed="$$passed shift-cause"; \
	if [ -n "$$passed" ]; then echo "passed a bad case or failed for another cause:$$passed"; exit 1; fi; \
	echo "pin comparison, constraint writer and shift read-back failed their bad cases, as they must"

# Own checks on the final layout and netlist. They run after the sign-off, whose
# drop analysis check-supply reads.

check-scan-shift: $(BACKEND_DIR)/fill.done | require-tools
	NETLIST_SIM="$(NETLIST_SIM)" $(PYTHON) scripts/sim_scan_shift.py $(BACKEND_DIR)/final.v $(SCAN_CHAINS) $(CHECKS_DIR)/scan_shift

check-mbist: $(BACKEND_DIR)/fill.done | require-tools
	NETLIST_SIM="$(NETLIST_SIM)" $(PYTHON) scripts/sim_mbist.py $(BACKEND_DIR)/final.v $(CHECKS_DIR)/mbist

# Memory BIST status captured through the test access port in every ring cycle
# around done, with a stuck bit in one macro
CAPTURE_CHECK = NETLIST_SIM="$(NETLIST_SIM)" $(PYTHON) scripts/sim_mbist_capture.py
CAPTURE_FAULTS = tests/cases/mbist_stuck_bit/faults.txt

check-mbist-capture: $(BACKEND_DIR)/fill.done | require-tools
	$(CAPTURE_CHECK) $(BACKEND_DIR)/final.v $(CHECKS_DIR)/mbist_capture $(CAPTURE_FAULTS)

# Each bad case must fail for its own reason: one run fewer than a scan's seven
# cycles leaves a cycle around done without a capture, and the status cases of
# the bench's make include force the ring side's busy low or done high.
check-mbist-capture-bad: $(BACKEND_DIR)/fill.done | require-tools
	@mkdir -p $(BAD_DIR)/mbist_capture; passed=""; \
	$(CAPTURE_CHECK) $(BACKEND_DIR)/final.v $(BAD_DIR)/mbist_capture/six_runs $(CAPTURE_FAULTS) --runs 6 \
		> $(BAD_DIR)/mbist_capture/six_runs.log 2>&1 && passed="$$passed six_runs"; \
	grep "no capture after" $(BAD_DIR)/mbist_capture/six_runs.log || passed="$$passed six_runs"; \
	if [ -n "$$passed" ]; then echo "the capture check missed a bad case:$$passed"; exit 1; fi; \
	$(MAKE) --no-print-directory check-mbist-capture-status-bad STATUS_BAD_NETLIST=$(BACKEND_DIR)/final.v \
		STATUS_BAD_DIR=$(BAD_DIR)/mbist_capture_status

check-four-state: $(BACKEND_DIR)/fill.done | require-tools
	NETLIST_SIM="$(NETLIST_SIM)" $(PYTHON) scripts/sim_four_state.py $(BACKEND_DIR)/final.v $(CHECKS_DIR)/four_state

check-supply: $(BACKEND_DIR)/fill.done
	$(PYTHON) scripts/check_supply.py $(BACKEND_DIR)/final.def $(TECH_LEF) $(SIGNOFF_DIR)/ir $(CHECKS_DIR)/supply \
		$(addprefix --macro-lef ,$(MACRO_LEFS))

# Insertion delay and clock pin slews at every corner and in every mode, on the
# fill-aware and fill-blind parasitics
CLOCK_CHECK_SDC ?= constraints/func.sdc constraints/mbist.sdc constraints/shift.sdc

check-clock: $(BACKEND_DIR)/views/parasitics.done
	@mkdir -p $(CHECKS_DIR); \
	CHECK_DEF=$(BACKEND_DIR)/final.def CHECK_SDC="$(CLOCK_CHECK_SDC)" CHECK_SPEF_DIR=$(BACKEND_DIR)/views \
		CHECK_OUT=$(CHECKS_DIR)/clock $(OPENROAD) scripts/check_clock.tcl > $(CHECKS_DIR)/clock.log 2>&1; \
	status=$$?; grep -v -e '^\[INFO' -e '^OpenROAD' -e '^Features' -e 'license' $(CHECKS_DIR)/clock.log; exit $$status

check-topmetal2: $(BACKEND_DIR)/fill.done
	$(PYTHON) scripts/check_topmetal2.py $(BACKEND_DIR)/mvm.gds mvm

OWN_CHECKS = check-scan-shift check-mbist check-mbist-capture check-mbist-capture-bad check-four-state check-supply \
	check-clock check-topmetal2 check-scan-enable check-spares check-spare-clocks check-density check-fill-rules check-fill-timing \
	check-next-state

# Every check runs even when an earlier one fails, and make fails if any did.
# own-checks-beside leaves out the checks that read sign-off's reports, the
# supply check (its drop analysis) and the fill-aware timing (its timing), so
# that it can run beside the sign-off; own-checks-after runs those two.
OWN_CHECKS_AFTER = check-supply check-fill-timing
own-checks:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) run-own-checks CHECKS_RUN="$(OWN_CHECKS)"

own-checks-beside:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) run-own-checks \
		CHECKS_RUN="$(filter-out $(OWN_CHECKS_AFTER),$(OWN_CHECKS))"

own-checks-after:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) run-own-checks CHECKS_RUN="$(OWN_CHECKS_AFTER)"

run-own-checks:
	@failed=""; \
	for check in $(CHECKS_RUN); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(CHECKS_RUN)"

# Each check on its bad case from tests/cases must fail
own-checks-bad: $(BACKEND_DIR)/fill.done | require-tools
	@mkdir -p $(BAD_DIR); passed=""; \
	NETLIST_SIM="$(NETLIST_SIM)" $(PYTHON) scripts/sim_scan_shift.py tests/cases/scan_stuck/netlist.v \
		tests/cases/scan_stuck/chains.txt $(BAD_DIR)/scan_stuck && passed="$$passed scan-shift"; \
	NETLIST_SIM="$(NETLIST_SIM)" $(PYTHON) scripts/sim_mbist.py $(BACKEND_DIR)/final.v $(BAD_DIR)/mbist \
		tests/cases/mbist_stuck_bit/faults.txt && passed="$$passed mbist"; \
	NETLIST_SIM="$(NETLIST_SIM)" $(PYTHON) scripts/sim_four_state.py tests/cases/unknown_valid/netlist.v \
		$(BAD_DIR)/unknown_valid && passed="$$passed four-state"; \
	$(PYTHON) scripts/check_supply.py tests/cases/supply_overload/layout.def $(TECH_LEF) \
		tests/cases/supply_overload $(BAD_DIR)/supply && passed="$$passed supply"; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-clock-bad || passed="$$passed clock"; \
	$(PYTHON) scripts/check_topmetal2.py tests/cases/topmetal2_close/lines.txt && passed="$$passed topmetal2"; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fill-refusal || passed="$$passed fill-refusal"; \
	if [ -n "$$passed" ]; then echo "checks passed on a bad case:$$passed"; exit 1; fi; \
	echo "every own check failed on its bad case"

# The clock check on its bad cases: a trunk without its rule, the same below a
# clock gate, and clock nets over a 10 ps slew limit
check-clock-bad: scripts/check_clock.tcl
	@mkdir -p $(BAD_DIR); passed=""; \
	CHECK_DEF=tests/cases/clock_no_rule/layout.def CHECK_SDC=tests/cases/clock_no_rule/mvm.sdc \
		CHECK_SPEF_DIR=tests/cases/clock_no_rule CHECK_OUT=$(BAD_DIR)/clock \
		$(OPENROAD) scripts/check_clock.tcl > $(BAD_DIR)/clock.log 2>&1 && passed="$$passed clock"; \
	grep -e PASS -e FAIL -e '^hold cells' -e '^trunk' $(BAD_DIR)/clock.log; \
	CHECK_DEF=tests/cases/clock_gate_no_rule/layout.def CHECK_SDC=tests/cases/clock_no_rule/mvm.sdc \
		CHECK_SPEF_DIR=tests/cases/clock_no_rule CHECK_OUT=$(BAD_DIR)/clock_gate \
		$(OPENROAD) scripts/check_clock.tcl > $(BAD_DIR)/clock_gate.log 2>&1 && passed="$$passed clock-gate"; \
	grep -q '^trunk net gated_clk has no non-default rule' $(BAD_DIR)/clock_gate.log || passed="$$passed clock-gate-cause"; \
	grep -e FAIL -e '^trunk' $(BAD_DIR)/clock_gate.log; \
	CHECK_DEF=tests/cases/clock_no_rule/layout.def CHECK_SDC=tests/cases/clock_slew_tight.sdc \
		CHECK_SPEF_DIR=tests/cases/clock_no_rule CHECK_OUT=$(BAD_DIR)/clock_slew \
		$(OPENROAD) scripts/check_clock.tcl > $(BAD_DIR)/clock_slew.log 2>&1 && passed="$$passed clock-slew"; \
	grep -q 'clock nets over their slew limit at the slow corner' $(BAD_DIR)/clock_slew.log || passed="$$passed clock-slew-cause"; \
	grep -e 'over their slew limit' $(BAD_DIR)/clock_slew.log; \
	if [ -n "$$passed" ]; then echo "the clock check passed on a bad case:$$passed"; exit 1; fi; \
	echo "the clock check failed on each bad case"

# Routed timing of the flow against sign-off's, endpoint by endpoint, on the 20
# worst port and internal paths for setup at the slow corner and hold at the fast
# one. The bad case is the corner setup before the extraction moved to OpenRCX,
# from commit ab15270, and it must fail.
COMPARE_DIR ?= $(BACKEND_DIR)/compare
COMPARE_DB ?= $(BACKEND_DIR)/final.odb
COMPARE_ENV = BACKEND_THREADS=3 ROUTED_DB=$(COMPARE_DB) SDC=$(BACKEND_SDC) SIGNOFF_DIR=$(SIGNOFF_DIR)

.PHONY: timing-compare timing-compare-bad

timing-compare: scripts/compare_timing.tcl flow/corners.tcl flow/extract.tcl | require-tools
	mkdir -p $(COMPARE_DIR)
	$(COMPARE_ENV) COMPARE_OUT=$(COMPARE_DIR) $(PNR) scripts/compare_timing.tcl > $(COMPARE_DIR)/compare.log 2>&1; \
		status=$$?; grep -e "^timing comparison" -e "worst difference" -e "only in" $(COMPARE_DIR)/compare.log \
		|| tail -20 $(COMPARE_DIR)/compare.log; exit $$status

timing-compare-bad: scripts/compare_timing.tcl | require-tools
	mkdir -p $(COMPARE_DIR)/bad
	git show ab15270:flow/corners.tcl > $(COMPARE_DIR)/bad/corners_unfixed.tcl
	@if $(COMPARE_ENV) COMPARE_OUT=$(COMPARE_DIR)/bad CORNERS_SCRIPT=$(COMPARE_DIR)/bad/corners_unfixed.tcl \
		$(PNR) scripts/compare_timing.tcl > $(COMPARE_DIR)/bad/compare.log 2>&1; \
	then echo "timing comparison passed the unfixed corner setup"; exit 1; fi
	@grep -e "^timing comparison" -e "worst difference" $(COMPARE_DIR)/bad/compare.log
	@echo "timing comparison failed the unfixed corner setup, as it must"

# Clock arrivals at the registers by branch of the tree, slow corner
clock-spread: $(BACKEND_DIR)/views.done scripts/clock_spread.tcl
	@mkdir -p $(CHECKS_DIR)
	SPREAD_DEF=$(BACKEND_DIR)/final.def SPREAD_SDC=$(BACKEND_DIR)/final.sdc SPREAD_SPEF=$(BACKEND_DIR)/views/mvm_slow.spef \
		SPREAD_OUT=$(CHECKS_DIR)/clock_spread.rpt $(OPENROAD) scripts/clock_spread.tcl > $(CHECKS_DIR)/clock_spread.log 2>&1 \
		|| { tail -20 $(CHECKS_DIR)/clock_spread.log; exit 1; }
	cat $(CHECKS_DIR)/clock_spread.rpt

# Density of each layer that the kit's density rules govern, over the block's
# outline, for the integration notes. TopMetal2 is the chip's and may be empty.
.PHONY: layer-density

layer-density: $(BACKEND_DIR)/fill.done scripts/layer_density.py
	@mkdir -p $(CHECKS_DIR)
	$(KLAYOUT_PYTHON) scripts/layer_density.py $(BACKEND_DIR)/mvm.gds mvm $(CHECKS_DIR)/layer_density.rpt --undrawn TopMetal2

# Area that fill can reach on each layer, counted on the final GDS with its fill
# left out, for the plan's density budget. FILL_REACH_FLAGS takes --space
# LAYER=UM for another distance to metal.
.PHONY: fill-reach
FILL_REACH_FLAGS ?=
fill-reach: $(BACKEND_DIR)/fill.done scripts/fill_reach.py
	@mkdir -p $(CHECKS_DIR)
	$(KLAYOUT_PYTHON) scripts/fill_reach.py $(BACKEND_DIR)/mvm.gds mvm $(CHECKS_DIR)/fill_reach.rpt $(FILL_REACH_FLAGS)
