# Checks of the hand-off views, on the final layout in BACKEND_DIR and the views
# in HANDOFF_DIR. Sign-off's reports feed port-timing, chip-check-signoff and
# timing-compare, so make signoff runs these after it.

VIEW_CHECKS = check-gds gds-xor check-spef check-spef-timer flat-sta port-timing chip-check chip-check-signoff \
	model-ports readback timing-compare

.PHONY: view-checks ci-views

view-checks: handoff
	@failed=""; \
	for check in $(VIEW_CHECKS); do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "view checks failed:$$failed"; exit 1; fi; \
	echo "view checks passed"

# Bad cases of the view checks, on small committed inputs; each target passes
# only when its check fails as it must
ci-views: chip-check-bad model-post-bad model-ports-bad check-gds-bad check-spef-bad flat-sta-bad views-bad readback-bad check-liberty-bad check-scan-enable-bad check-spares-bad check-spare-clocks-bad check-density-bad check-fill-rules-bad layer-compare-bad density-signoff-bad \
	check-fill-timing-bad check-clock-bad
