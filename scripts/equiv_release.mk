# Release 2.1 against release 1.2, register by register
#
# Release 2.1's RTL is release 2.0's, and release 2.2 is proved equal to it with
# its clock gates read as load enables (make equiv-2.1), so this comparison takes
# release 2.1's netlist and keeps its list of differing points from release 2.0.

# Release 1.2's RTL is release 1.1's with the BIST status patch, as the capture
# bench of 1.2 builds it. Both sides are synthesized alike, so registers that
# the RTL left alone keep their names and pair.
RELEASE_OLD_COMMIT := a94c05c
RELEASE_OLD_PATCH := tests/cases/rtl_bist_status_1.2.patch
RELEASE_OLD_DIR := $(BUILD)/equiv_1.2
RELEASE_OLD_SRC := $(RELEASE_OLD_DIR)/src
RELEASE_OLD_NETLIST := $(RELEASE_OLD_DIR)/synth/mvm.v
RELEASE_DIFFERING ?= tests/cases/equiv_release/differing_1.2.txt
RELEASE_BAD_DIR := $(BUILD)/equiv_1.2_bad

.PHONY: equiv-1.2 equiv-1.2-list equiv-1.2-bad

$(RELEASE_OLD_NETLIST): $(RELEASE_OLD_PATCH) $(SDC_FILES) $(SYNTH_SCRIPT)
	rm -rf $(RELEASE_OLD_SRC)
	mkdir -p $(RELEASE_OLD_SRC) $(RELEASE_OLD_DIR)/synth
	git archive $(RELEASE_OLD_COMMIT) rtl design.json | tar -x -C $(RELEASE_OLD_SRC)
	patch -p1 -s -d $(RELEASE_OLD_SRC) < $(RELEASE_OLD_PATCH)
	$(SYNTHESIZE) $(RELEASE_OLD_DIR)/synth $(LANES) constraints/func.sdc \
		$(addprefix $(RELEASE_OLD_SRC)/,$(shell git show $(RELEASE_OLD_COMMIT):design.json \
			| python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')) \
		> $(RELEASE_OLD_DIR)/synth/synth.log 2>&1 || { tail -30 $(RELEASE_OLD_DIR)/synth/synth.log; exit 1; }
	cat $(RELEASE_OLD_DIR)/synth/summary.txt

# Points where the two netlists differ, and registers of one alone, one a line
$(RELEASE_OLD_DIR)/points.txt: $(RELEASE_OLD_NETLIST) $(GATING_OLD_NETLIST) $(EQUIV_DIFF)
	$(EQUIV_DIFF) $(RELEASE_OLD_DIR)/compare $(RELEASE_OLD_NETLIST) $(GATING_OLD_NETLIST) $@

# The differing points must match the committed list exactly, in both directions
equiv-1.2: $(RELEASE_OLD_DIR)/points.txt $(RELEASE_DIFFERING)
	@grep -v '^#' $(RELEASE_DIFFERING) | diff - $< > $(RELEASE_OLD_DIR)/list.diff; status=$$?; \
	if [ $$status -ne 0 ]; then \
		sed -n 's/^> /not on the list: /p; s/^< /listed but equal: /p' $(RELEASE_OLD_DIR)/list.diff; \
		echo "release 2.1 differs from release 1.2 elsewhere than the list says"; exit 1; \
	fi
	@awk '{unit = $$2 ~ /^u_/ ? substr($$2, 1, index($$2, ".") - 1) : "ports"; count[unit " " $$1]++} \
		END {for (key in count) print key, count[key]}' $< | sort
	@echo "release 2.1 differs from release 1.2 at exactly the $$(wc -l < $<) points listed"

# Writes the list from the last comparison, for review before it is committed
equiv-1.2-list: $(RELEASE_OLD_DIR)/points.txt
	mkdir -p $(dir $(RELEASE_DIFFERING))
	{ echo "# Points where release 2.0 differs from release 1.2, written by make equiv-1.2-list"; cat $<; } > $(RELEASE_DIFFERING)

# The check must fail on a list that lacks one differing register
equiv-1.2-bad: $(RELEASE_OLD_DIR)/points.txt $(RELEASE_DIFFERING)
	@mkdir -p $(RELEASE_BAD_DIR)
	@awk '!done && /^differs u_/{done = 1; next} {print}' $(RELEASE_DIFFERING) > $(RELEASE_BAD_DIR)/differing.txt
	@if $(MAKE) --no-print-directory equiv-1.2 RELEASE_DIFFERING=$(RELEASE_BAD_DIR)/differing.txt > $(RELEASE_BAD_DIR)/check.log 2>&1; then \
		echo "equiv-1.2 passed a list without $$(grep -m1 '^differs u_' $(RELEASE_DIFFERING))"; exit 1; \
	elif grep -q '^not on the list: ' $(RELEASE_BAD_DIR)/check.log; then \
		grep '^not on the list: ' $(RELEASE_BAD_DIR)/check.log; \
		echo "equiv-1.2 failed the list with one register removed, as it must"; \
	else \
		tail -20 $(RELEASE_BAD_DIR)/check.log; echo "equiv-1.2 did not run on the shortened list"; exit 1; \
	fi
