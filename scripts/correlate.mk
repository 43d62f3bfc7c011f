# the flow's extraction against sign-off on the same database, one corner a session
# both revisions read the clock check's nominal extraction, so run make own-checks and
# make own-checks-133 first
CORRELATE := $(BUILD)/correlate
CORRELATE_CORNERS := slow typical fast

.PHONY: correlate

correlate:
	@mkdir -p $(CORRELATE)
	@failed=0; pids=""; \
	for revision in 128 133; do \
		if [ $$revision = 128 ]; then database=$(PNR)/7_final.odb; parasitics=$(BUILD)/checks/clock/nominal.spef; period=7.8125; \
		else database=$(BUILD)/eco133/final.odb; parasitics=$(BUILD)/checks133/clock/nominal.spef; period=7.519; fi; \
		for corner in $(CORRELATE_CORNERS); do \
			SAMPLE_PERIOD=$$period CORRELATE_DB=$$database CORRELATE_CORNER=$$corner CORRELATE_PARASITICS=$$parasitics \
			CORRELATE_REPORT=$(CORRELATE)/$${revision}_$$corner timeout 900 $(OPENROAD) scripts/correlate.tcl \
				> $(CORRELATE)/$${revision}_$$corner.log 2>&1 & pids="$$pids $$!"; \
		done; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for revision in 128 133; do for corner in $(CORRELATE_CORNERS); do \
		log=$(CORRELATE)/$${revision}_$$corner.log; \
		if [ $$(grep -c "^correlate: $$corner: \(setup\|hold\) " $$log) -ne 2 ]; then \
			echo "correlate: FAIL $$log has no setup and hold figures" >&2; tail -5 $$log >&2; failed=1; fi; \
		sed -n "s/^correlate: /correlate: $$revision MHz /p" $$log; \
	done; done; \
	exit $$failed
