# Slack of the nets beside the metal-only ECO's wires, release 1.1 against 1.2

ECO_NEIGHBOURS_BEFORE ?= $(BACKEND_DIR)
ECO_NEIGHBOURS_AFTER ?= $(BUILD)/eco/backend
ECO_NEIGHBOURS_RECORD ?= $(ECO_NEIGHBOURS_AFTER)/eco_metal.txt
ECO_NEIGHBOURS_OUT ?= $(BUILD)/eco/neighbours
ECO_NEIGHBOURS_MODES ?= func mbist shift
ECO_NEIGHBOURS_CORNERS ?= slow fast
ECO_NEIGHBOURS_THREADS ?= 1

ECO_NEIGHBOURS = $(OPENROAD) -threads $(ECO_NEIGHBOURS_THREADS) scripts/eco_neighbours.tcl
ECO_NEIGHBOURS_CASE_DIR = $(ECO_NEIGHBOURS_OUT)/bad

.PHONY: eco-neighbours eco-neighbours-bad

eco-neighbours: $(foreach corner,$(ECO_NEIGHBOURS_CORNERS),$(ECO_NEIGHBOURS_OUT)/neighbours_$(corner).txt)

# One session per release, corner and mode, named SIDE_CORNER_MODE
$(ECO_NEIGHBOURS_OUT)/before_%.txt: scripts/eco_neighbours.tcl $(SDC_FILES)
	@mkdir -p $(dir $@)
	NEIGHBOURS_DEF=$(ECO_NEIGHBOURS_BEFORE)/final.def \
	NEIGHBOURS_SPEF=$(ECO_NEIGHBOURS_BEFORE)/views/mvm_$(word 1,$(subst _, ,$*)).spef \
	NEIGHBOURS_OTHER_SPEF=$(ECO_NEIGHBOURS_AFTER)/views/mvm_$(word 1,$(subst _, ,$*)).spef \
	NEIGHBOURS_RECORD=$(ECO_NEIGHBOURS_RECORD) NEIGHBOURS_CORNER=$(word 1,$(subst _, ,$*)) \
	NEIGHBOURS_MODE=$(word 2,$(subst _, ,$*)) NEIGHBOURS_THREADS=$(ECO_NEIGHBOURS_THREADS) NEIGHBOURS_OUT=$@ \
		$(ECO_NEIGHBOURS) > $(@:.txt=.log) 2>&1 || { tail -5 $(@:.txt=.log); exit 1; }
	grep '^eco neighbours' $(@:.txt=.log)

$(ECO_NEIGHBOURS_OUT)/after_%.txt: scripts/eco_neighbours.tcl $(SDC_FILES)
	@mkdir -p $(dir $@)
	NEIGHBOURS_DEF=$(ECO_NEIGHBOURS_AFTER)/final.def \
	NEIGHBOURS_SPEF=$(ECO_NEIGHBOURS_AFTER)/views/mvm_$(word 1,$(subst _, ,$*)).spef \
	NEIGHBOURS_OTHER_SPEF=$(ECO_NEIGHBOURS_BEFORE)/views/mvm_$(word 1,$(subst _, ,$*)).spef \
	NEIGHBOURS_RECORD=$(ECO_NEIGHBOURS_RECORD) NEIGHBOURS_CORNER=$(word 1,$(subst _, ,$*)) \
	NEIGHBOURS_MODE=$(word 2,$(subst _, ,$*)) NEIGHBOURS_THREADS=$(ECO_NEIGHBOURS_THREADS) NEIGHBOURS_OUT=$@ \
		$(ECO_NEIGHBOURS) > $(@:.txt=.log) 2>&1 || { tail -5 $(@:.txt=.log); exit 1; }
	grep '^eco neighbours' $(@:.txt=.log)

# Both releases joined, one table per corner over every mode
define eco_neighbours_corner
$(ECO_NEIGHBOURS_OUT)/neighbours_$(1).txt: $(foreach mode,$(ECO_NEIGHBOURS_MODES),\
		$(ECO_NEIGHBOURS_OUT)/before_$(1)_$(mode).txt $(ECO_NEIGHBOURS_OUT)/after_$(1)_$(mode).txt)
	NEIGHBOURS_BEFORE="$$(filter $(ECO_NEIGHBOURS_OUT)/before_%,$$^)" \
	NEIGHBOURS_AFTER="$$(filter $(ECO_NEIGHBOURS_OUT)/after_%,$$^)" \
	NEIGHBOURS_OUT=$$@ tclsh scripts/eco_neighbours.tcl
endef
$(foreach corner,$(ECO_NEIGHBOURS_CORNERS),$(eval $(call eco_neighbours_corner,$(corner))))

# A record that names a net which neither release holds must stop the session
eco-neighbours-bad: scripts/eco_neighbours.tcl
	@mkdir -p $(ECO_NEIGHBOURS_CASE_DIR)
	@{ cat $(ECO_NEIGHBOURS_RECORD); echo "net eco_neighbours_absent_net"; } > $(ECO_NEIGHBOURS_CASE_DIR)/record.txt
	@if NEIGHBOURS_DEF=$(ECO_NEIGHBOURS_AFTER)/final.def NEIGHBOURS_SPEF=$(ECO_NEIGHBOURS_AFTER)/views/mvm_slow.spef \
		NEIGHBOURS_OTHER_SPEF=$(ECO_NEIGHBOURS_BEFORE)/views/mvm_slow.spef \
		NEIGHBOURS_RECORD=$(ECO_NEIGHBOURS_CASE_DIR)/record.txt NEIGHBOURS_CORNER=slow NEIGHBOURS_MODE=func \
		NEIGHBOURS_OUT=$(ECO_NEIGHBOURS_CASE_DIR)/after_slow_func.txt \
		$(ECO_NEIGHBOURS) > $(ECO_NEIGHBOURS_CASE_DIR)/session.log 2>&1; then \
		echo "eco neighbours timed a record with an absent net"; exit 1; \
	elif grep -q 'FAIL.*eco_neighbours_absent_net' $(ECO_NEIGHBOURS_CASE_DIR)/session.log; then \
		grep '^eco neighbours' $(ECO_NEIGHBOURS_CASE_DIR)/session.log; \
		echo "eco neighbours stopped on the absent net, as it must"; \
	else \
		tail -5 $(ECO_NEIGHBOURS_CASE_DIR)/session.log; echo "eco neighbours failed without naming the absent net"; exit 1; \
	fi
