# Release 1.2: the metal-only ECO on release 1.1's finished database.
# The frozen sources stay as they are. The patches in eco/ are applied in name
# order to a copy of rtl/, tb/, model/ and design.json under ECO_SRC, and the
# copy's design file and file lists then name the copy.

ECO_DIR ?= $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_STAMP := $(ECO_SRC)/patched.done
FROZEN_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/*.f model/*.sv) design.json

.PHONY: eco-src

eco-src: $(ECO_STAMP)
$(ECO_STAMP): $(FROZEN_SOURCES) $(ECO_PATCHES) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > $(ECO_SRC)/patch.log 2>&1 \
			|| { cat $(ECO_SRC)/patch.log; exit 1; }; \
	done
	python3 -c 'import json, sys; \
		src = sys.argv[1]; design = json.load(open(src + "/design.json")); \
		moved = lambda path: src + "/" + path if path.split("/")[0] in ("rtl", "tb", "model") else path; \
		design["files"] = [moved(path) for path in design["files"]]; \
		design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
		design["model"] = moved(design["model"]); \
		json.dump(design, open(src + "/design.json", "w"), indent=2)' $(ECO_SRC)
	sed -i 's|^|$(ECO_SRC)/|' $(ECO_SRC)/tb/*.f
	touch $@

# Synthesis of the patched RTL, which the ECO netlist is proved equal to
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/mvm.v
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))

.PHONY: eco-synth eco eco-views eco-handoff eco-own-checks eco-view-checks eco-picture

eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_STAMP) $(SDC_FILES) $(SYNTH_SCRIPT)
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTHESIZE) $(ECO_SYNTH_DIR) $(LANES) constraints/func.sdc $(ECO_RTL) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }

# The metal-only edit and routing on release 1.1's finished database, then the
# finish of release 1.1 on the result: antenna check, fill (none is missing),
# DEF, netlist and GDS
ECO_BACKEND := $(ECO_DIR)/backend
ECO_ENV = ECO_BASE=$(BACKEND_DIR) ECO_OUT=$(ECO_BACKEND) SDC=$(BACKEND_SDC)

# The second make below, whose back-end folder is the ECO's, keeps these out
ifneq ($(BACKEND_DIR),$(ECO_BACKEND))
$(ECO_BACKEND)/eco_metal.odb: $(BACKEND_DIR)/eco.done flow/eco_metal.tcl flow/settings.tcl flow/corners.tcl \
		flow/extract.tcl | require-tools
	mkdir -p $(ECO_BACKEND)
	$(ECO_ENV) $(PNR) flow/eco_metal.tcl > $(ECO_BACKEND)/eco_metal.log 2>&1 \
		|| { tail -20 $(ECO_BACKEND)/eco_metal.log; exit 1; }
	grep -e '^eco:' $(ECO_BACKEND)/eco_metal.log

$(ECO_BACKEND)/eco.done: $(ECO_BACKEND)/eco_metal.odb flow/finish.tcl
	BACKEND_OUT=$(ECO_BACKEND) SDC=$(BACKEND_SDC) FINISH_FROM=$(ECO_BACKEND)/eco_metal.odb \
		$(PNR) flow/finish.tcl > $(ECO_BACKEND)/finish.log 2>&1 || { tail -20 $(ECO_BACKEND)/finish.log; exit 1; }
	grep -e 'Placed [0-9]* filler' -e 'Found [0-9]* net violations' $(ECO_BACKEND)/finish.log
	touch $@
endif

eco: $(ECO_BACKEND)/eco.done

# The spare list of release 1.1 with the use of each spare
ifneq ($(FLOW_DIR),$(ECO_DIR)/flow)
$(FLOW_DIR)/spare_cells.txt $(FLOW_DIR)/scan_chains.txt: $(FLOW_DIR)/place.odb ;
endif

$(ECO_DIR)/flow/spare_cells.txt: $(FLOW_DIR)/spare_cells.txt $(ECO_BACKEND)/eco.done
	mkdir -p $(@D)
	{ echo "# Spare cells of release 1.2: instance, cell, lower left x and y in um, band, use. Written by eco/eco.mk"; \
	  echo "# from the list of flow/spares.tcl and the record of flow/eco_metal.tcl."; \
	  awk 'FNR == NR { if ($$1 == "spare") used[$$2] = 1; next } /^#/ { next } \
		{ printf "%-28s %-18s %10s %9s %-12s %s\n", $$1, $$2, $$3, $$4, $$5, ($$1 in used) ? "used" : "free" }' \
		$(ECO_BACKEND)/eco_metal.txt $(FLOW_DIR)/spare_cells.txt; } > $@

$(ECO_DIR)/flow/scan_chains.txt: $(FLOW_DIR)/scan_chains.txt
	mkdir -p $(@D)
	cp $< $@

# Views, hand-off and own checks of the ECO database are those of release 1.1,
# run by a second make on the ECO's folders. Its finished database is taken as
# it stands, and a new one clears the views built from the last.
ECO_MAKE = $(MAKE) --no-print-directory -o $(ECO_BACKEND)/eco.done BACKEND_DIR=$(ECO_BACKEND) FLOW_DIR=$(ECO_DIR)/flow \
	HANDOFF_DIR=$(ECO_DIR)/handoff READBACK_DIR=$(ECO_DIR)/readback SIGNOFF_DIR=$(BUILD)/signoff/mvm_eco1

$(ECO_DIR)/handoff.done: $(ECO_BACKEND)/eco.done $(ECO_DIR)/flow/spare_cells.txt $(ECO_DIR)/flow/scan_chains.txt \
		flow/views.tcl flow/extract.tcl scripts/scale_spef.py scripts/scan_arcs.tcl $(wildcard constraints/*.sdc) scripts/handoff_sdc.tcl \
		scripts/pin_order.py scripts/gds_prefix.py scripts/model_post.py scripts/chip_check.tcl scripts/chip_compare.py \
		scripts/flat_sta.tcl
	rm -rf $(ECO_DIR)/handoff $(ECO_BACKEND)/views.done $(ECO_BACKEND)/views
	$(ECO_MAKE) handoff
	touch $@

eco-views eco-handoff: $(ECO_DIR)/handoff.done

eco-picture: $(ECO_BACKEND)/eco.done
	$(ECO_MAKE) picture

# Each check is called by the second make itself, because make does not pass
# -o down a level: own-checks' own calls would rebuild release 1.1's flow in
# the ECO's folders.
eco-own-checks: $(ECO_DIR)/handoff.done
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		$(ECO_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of the ECO failed:$$failed"; exit 1; fi; \
	echo "own checks of the ECO passed"

# Equivalence both ways. The ECO netlist must equal the patched RTL. Against
# release 1.1's netlist, which its sign-off proved equal to the frozen RTL, it
# must differ at exactly the registers that eco/frozen_differences.txt lists.
# The bad case compares release 1.1's netlist with itself, which must fail that
# list.
.PHONY: eco-equiv eco-equiv-frozen eco-equiv-frozen-bad

eco-equiv: $(ECO_BACKEND)/eco.done $(ECO_NETLIST)
	$(EQUIV_JOB) $(ECO_DIR)/equiv $(ECO_BACKEND)/final.v $(LANES) $(ECO_RTL)

eco-equiv-frozen: $(ECO_BACKEND)/eco.done eco/frozen_differences.txt
	$(EQUIV_DIFF) $(ECO_DIR)/equiv_frozen $(BACKEND_DIR)/final.v $(ECO_BACKEND)/final.v $(ECO_DIR)/equiv_frozen/points.txt
	grep -v '^#' eco/frozen_differences.txt | diff - $(ECO_DIR)/equiv_frozen/points.txt
	@echo "the ECO differs from release 1.1 at exactly the $$(grep -vc '^#' eco/frozen_differences.txt) registers intended"

eco-equiv-frozen-bad: $(BACKEND_DIR)/eco.done eco/frozen_differences.txt
	$(EQUIV_DIFF) $(ECO_DIR)/equiv_frozen_bad $(BACKEND_DIR)/final.v $(BACKEND_DIR)/final.v $(ECO_DIR)/equiv_frozen_bad/points.txt
	@if grep -v '^#' eco/frozen_differences.txt | cmp -s - $(ECO_DIR)/equiv_frozen_bad/points.txt; then \
		echo "the difference check passed release 1.1 against itself"; exit 1; fi
	@echo "the difference check failed release 1.1 against itself ($$(wc -l < $(ECO_DIR)/equiv_frozen_bad/points.txt) points differ), as it must"

$(ECO_BACKEND)/final.v $(ECO_BACKEND)/final.def $(ECO_BACKEND)/mvm.gds $(ECO_BACKEND)/eco_metal.txt: $(ECO_BACKEND)/eco.done ;

include eco/checks.mk
include eco/bench.mk

# Checks of the hand-off views of release 1.3 on the ECO's database, run by
# the second make as the own checks are
VIEW_CHECKS = check-gds gds-xor check-spef check-spef-timer flat-sta flat-sta-platform port-timing chip-check chip-check-signoff \
	chip-check-writer model-ports readback timing-compare

eco-view-checks: $(ECO_DIR)/handoff.done
	@failed=""; \
	for check in $(VIEW_CHECKS); do \
		echo "== $$check"; \
		$(ECO_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "view checks of the ECO failed:$$failed"; exit 1; fi; \
	echo "view checks of the ECO passed"

# The project's own checks of release 1.2, each run even when an earlier one
# fails. Bad cases are among them, since each must fail for make to pass.
ECO_CHECKS = eco-own-checks eco-view-checks check-mbist-capture check-mbist-capture-frozen check-mbist-capture-bad \
	layer-compare layer-compare-bad layer-compare-metal eco-equiv eco-equiv-frozen eco-equiv-frozen-bad \
	eco-area-picture eco-area-picture-bad eco-bench-faults eco-bench-frozen

.PHONY: eco-checks
eco-checks:
	@failed=""; \
	for check in $(ECO_CHECKS); do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO checks failed:$$failed"; exit 1; fi; \
	echo "ECO checks passed"
