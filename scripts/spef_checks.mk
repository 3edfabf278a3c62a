# Read-back of each corner's hand-off (fill-aware) and fill-blind SPEF against
# the nominal extraction it was scaled from: unit of 1 PF, every capacitance
# times the corner's factor within the printed digits, resistances as extracted.

SPEF_DIR ?= $(BACKEND_DIR)/views
SPEF_SCALES ?= slow:1.12 typ:1.0 fast:0.88
SPEF_BAD_CASES ?= $(wildcard tests/cases/spef_*)

.PHONY: check-spef check-spef-bad check-spef-timer check-spef-timer-bad

check-spef: scripts/check_spef.py
	@failed=""; \
	for pair in $(SPEF_SCALES); do \
		corner=$${pair%%:*}; factor=$${pair#*:}; \
		$(PYTHON) scripts/check_spef.py $(SPEF_DIR)/ground/nominal.spef $(SPEF_DIR)/mvm_$$corner.spef $$factor \
			|| failed="$$failed $$corner"; \
		$(PYTHON) scripts/check_spef.py $(SPEF_DIR)/unfilled/nominal.spef $(SPEF_DIR)/mvm_$${corner}_unfilled.spef $$factor \
			|| failed="$$failed $${corner}_unfilled"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-spef failed:$$failed"; exit 1; fi

# Each bad case holds a nominal extraction, a slow corner's SPEF with one fault,
# and the words of the failure that the check must report
check-spef-bad: scripts/check_spef.py
	@test -n "$(SPEF_BAD_CASES)" || { echo "check-spef-bad: no bad cases"; exit 1; }
	@passed=""; \
	for case in $(SPEF_BAD_CASES); do \
		output=$$($(PYTHON) scripts/check_spef.py $$case/nominal.spef $$case/slow.spef 1.12); status=$$?; \
		echo "$$output"; \
		if [ $$status -eq 0 ] || ! echo "$$output" | grep -qF "$$(cat $$case/expected.txt)"; then passed="$$passed $$case"; fi; \
	done; \
	if [ -n "$$passed" ]; then echo "check-spef passed or failed for another reason:$$passed"; exit 1; fi; \
	echo "check-spef failed every bad case, as it must"

# A few nets' capacitance as the timer reads the slow SPEF, against the nominal
# extraction times the factor
SPEF_TIMER_CORNER ?= slow
SPEF_TIMER_FACTOR ?= 1.12
SPEF_TIMER_NETS ?= 12

check-spef-timer: scripts/spef_timer.tcl
	@mkdir -p $(SPEF_DIR)/timer
	awk -v count=$(SPEF_TIMER_NETS) '/^\*NAME_MAP/ { map = 1; next } map && /^\*[0-9]+ / { name[$$1] = $$2; next } \
		/^\*D_NET/ { nets[++total] = $$2 " " $$3 } \
		END { for (n = 1; n <= count; n++) { split(nets[int(n * total / (count + 1))], part, " "); \
			print (part[1] in name ? name[part[1]] : part[1]), part[2] } }' \
		$(SPEF_DIR)/ground/nominal.spef > $(SPEF_DIR)/timer/nets.txt
	SPEF_CORNER=$(SPEF_TIMER_CORNER) SPEF_FILE=$(SPEF_DIR)/mvm_$(SPEF_TIMER_CORNER).spef SPEF_FACTOR=$(SPEF_TIMER_FACTOR) \
		SPEF_NETS=$(SPEF_DIR)/timer/nets.txt SPEF_NETLIST=$(BACKEND_DIR)/final.v \
		$(OPENROAD) scripts/spef_timer.tcl > $(SPEF_DIR)/timer/timer_$(SPEF_TIMER_CORNER).log 2>&1; \
		status=$$?; grep -e '^spef timer' -e '^  ' $(SPEF_DIR)/timer/timer_$(SPEF_TIMER_CORNER).log \
		|| tail -20 $(SPEF_DIR)/timer/timer_$(SPEF_TIMER_CORNER).log; exit $$status

# The slow SPEF taken for the nominal extraction must fail
check-spef-timer-bad:
	@mkdir -p $(SPEF_DIR)/timer
	@if $(MAKE) --no-print-directory check-spef-timer SPEF_TIMER_FACTOR=1.0 > $(SPEF_DIR)/timer/bad.log 2>&1; then \
		grep '^spef timer' $(SPEF_DIR)/timer/bad.log; echo "the timer check passed the slow SPEF at factor 1.0"; exit 1; fi
	@grep '^spef timer' $(SPEF_DIR)/timer/bad.log
	@echo "the timer check failed the slow SPEF at factor 1.0, as it must"
