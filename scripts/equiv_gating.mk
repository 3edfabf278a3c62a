# Release 2.2 against release 2.1, register by register, with clock gates as load enables

# Both releases are synthesized alike, so a register group that moved behind a
# clock gate keeps its names and pairs with its 2.1 self. The design is compared
# with release 2.1's RTL plus the frame start change of 2.2, which keeps every
# register paired. The trial and faulty cases are release 2.1's RTL with a
# patch, compared with release 2.1 itself.
GATING_OLD_COMMIT := cc586bc
GATING_OLD_DIR := $(BUILD)/equiv_2.1
GATING_OLD_NETLIST := $(GATING_OLD_DIR)/synth/mvm.v
GATING_OLD_FILES = $(shell git show $(GATING_OLD_COMMIT):design.json \
	| python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')
GATING_CASES := tests/cases/equiv_gating
GATING_REFERENCE ?= $(BUILD)/equiv_2.1_frame_start/synth/mvm.v
GATING_CANDIDATE ?= $(NETLIST)
GATING_WORK ?= $(BUILD)/equiv_2.1_current
GATING_LIST ?= tests/cases/equiv_release/one_sided_2.2.txt

.PHONY: equiv-2.1 equiv-2.1-list equiv-2.1-trial equiv-2.1-bad

# Release 2.1's RTL in folder $(1), with patch $(2) if given, synthesized there
define synthesize-2.1
rm -rf $(1)/src $(1)/synth
mkdir -p $(1)/src $(1)/synth
git archive $(GATING_OLD_COMMIT) rtl design.json | tar -x -C $(1)/src
$(if $(2),patch -p1 -s -d $(1)/src < $(2))
$(SYNTHESIZE) $(1)/synth $(LANES) constraints/func.sdc $(addprefix $(1)/src/,$(GATING_OLD_FILES)) \
	> $(1)/synth/synth.log 2>&1 || { tail -30 $(1)/synth/synth.log; exit 1; }
cat $(1)/synth/summary.txt
endef

$(GATING_OLD_NETLIST): $(SDC_FILES) $(SYNTH_SCRIPT)
	$(call synthesize-2.1,$(GATING_OLD_DIR))

$(BUILD)/equiv_2.1_%/synth/mvm.v: $(GATING_CASES)/%.patch $(SDC_FILES) $(SYNTH_SCRIPT)
	$(call synthesize-2.1,$(BUILD)/equiv_2.1_$*,$<)

# Points that differ, and registers and clock gates of one release alone
$(GATING_WORK)/points.txt: $(GATING_REFERENCE) $(GATING_CANDIDATE) $(EQUIV_DIFF)
	$(EQUIV_GATED_DIFF) $(GATING_WORK)/compare $(GATING_REFERENCE) $(GATING_CANDIDATE) $@

$(GATING_LIST):
	@echo "$@ is missing: write it with make equiv-2.1-list and review it"; exit 1

# Every paired register and output must be equal, and the objects of one
# release alone must match the committed list exactly
equiv-2.1: $(GATING_WORK)/points.txt $(GATING_LIST)
	@if grep -q '^differs ' $<; then \
		sed -n 's/^differs /differs from release 2.1: /p' $<; \
		echo "release 2.2 differs from release 2.1 at $$(grep -c '^differs ' $<) points"; exit 1; \
	fi
	@grep -v '^#' $(GATING_LIST) | diff - $< > $(GATING_WORK)/list.diff; status=$$?; \
	if [ $$status -ne 0 ]; then \
		sed -n 's/^> /not on the list: /p; s/^< /listed but not found: /p' $(GATING_WORK)/list.diff; \
		echo "the objects of one release alone are not the ones listed"; exit 1; \
	fi
	@echo "release 2.2 equals release 2.1 at every paired register and output," \
		"with $$(grep -c '^added ' $<) added and $$(grep -c '^removed ' $<) removed objects, as listed"

# Writes the list from the last comparison, for review before it is committed
equiv-2.1-list: $(GATING_WORK)/points.txt
	@if grep -q '^differs ' $<; then \
		echo "release 2.2 differs from release 2.1 at $$(grep -c '^differs ' $<) points, so no list is written"; exit 1; \
	fi
	mkdir -p $(dir $(GATING_LIST))
	{ echo "# Objects of release 2.2 or 2.1 alone, written by make equiv-2.1-list"; cat $<; } > $(GATING_LIST)

# Release 2.1 with two register groups of the collocated fetch gated
equiv-2.1-trial: $(BUILD)/equiv_2.1_col_fetch_gated/synth/mvm.v $(GATING_OLD_NETLIST)
	$(MAKE) --no-print-directory equiv-2.1 GATING_REFERENCE=$(GATING_OLD_NETLIST) GATING_CANDIDATE=$< \
		GATING_WORK=$(BUILD)/equiv_2.1_col_fetch_gated GATING_LIST=$(GATING_CASES)/col_fetch_gated.txt

# The comparison must fail on a faulty gate at exactly the registers behind it:
# the row gate without its frame-start clear, and the address gate shut on the
# fourth burst of a row
GATING_BAD_CASES := col_fetch_no_clear col_fetch_short_load
equiv-2.1-bad: $(addprefix equiv-2.1-bad-,$(GATING_BAD_CASES))

equiv-2.1-bad-%: $(BUILD)/equiv_2.1_%/synth/mvm.v $(GATING_OLD_NETLIST) $(GATING_CASES)/%.txt
	@if $(MAKE) --no-print-directory equiv-2.1 GATING_REFERENCE=$(GATING_OLD_NETLIST) GATING_CANDIDATE=$< \
			GATING_WORK=$(BUILD)/equiv_2.1_$* \
			GATING_LIST=$(GATING_CASES)/col_fetch_gated.txt > $(BUILD)/equiv_2.1_$*/check.log 2>&1; then \
		echo "equiv-2.1 passed $*"; exit 1; \
	fi
	@grep '^differs ' $(BUILD)/equiv_2.1_$*/points.txt | diff $(GATING_CASES)/$*.txt - \
		> $(BUILD)/equiv_2.1_$*/differs.diff || { \
		tail -20 $(BUILD)/equiv_2.1_$*/check.log; cat $(BUILD)/equiv_2.1_$*/differs.diff; \
		echo "equiv-2.1 did not fail $* at the registers listed in $(GATING_CASES)/$*.txt"; exit 1; }
	@grep -m3 '^differs from release 2.1: ' $(BUILD)/equiv_2.1_$*/check.log
	@echo "equiv-2.1 failed $* at its $$(wc -l < $(GATING_CASES)/$*.txt) registers, as it must"
