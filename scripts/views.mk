# views of each revision for the chip
VIEWS := $(BUILD)/views
VIEW_REVISIONS := 128 133
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_SECONDS ?= 1800
# the model and comparison sessions run side by side, each on a share of the build's threads
VIEW_THREADS ?= 2
# the views' scripts source flow/settings.tcl, so a variant runs them through its overlay
view_openroad = timeout $(VIEW_SECONDS) env $(call run_script,$(1))

# the signed-off databases are named by their absolute path, which no stage rule of the Makefile
# matches, so that a changed flow input can never rebuild or rewrite them from here
view_database_128 := $(abspath $(PNR)/7_final.odb)
view_gds_128 := $(abspath $(PNR)/7_final.gds)
view_period_128 := 7.8125
view_database_133 := $(abspath $(BUILD)/eco133/final.odb)
view_gds_133 := $(abspath $(BUILD)/eco133/final.gds)
view_period_133 := 7.519

# pin order of the floorplan; a variant keeps its own table, with the released block's pins,
# edges and order
PIN_ORDER_DB ?= $(PNR)/1_floorplan.odb
PIN_ORDER_TABLE ?= doc/pin_order$(if $(VARIANT),_$(VARIANT)).csv
PIN_ORDER_BASE ?= $(if $(VARIANT),doc/pin_order.csv)

view_def_128 := $(abspath $(PNR)/7_final.def)
view_def_133 := $(abspath $(BUILD)/eco133/round_$(ECO_LAST).def)

# the kit's extraction rules are nominal, so the corners scale the capacitance as sign-off does
view_scale_slow := 1.12
view_scale_typical := 1.0
view_scale_fast := 0.88

# the views carry the cell name of the build's top; a late and an early timing model for each
# corner and mode
VIEW_SIDES := late early
view_models = $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(foreach side,$(VIEW_SIDES),$(TOP)_$(corner)_$(mode)_$(side).lib)))
view_files = $(TOP).gds $(TOP).lef $(TOP).v $(TOP).pg.v $(view_models) \
	$(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(TOP).$(mode).sdc)

.PHONY: views views-manifest $(addprefix views-,$(VIEW_REVISIONS)) pin-order check-pin-order \
	views-compare $(addprefix views-compare-,$(VIEW_REVISIONS)) views-compare-selftest views-compare-record

views: $(addprefix views-,$(VIEW_REVISIONS))

# every view file of both revisions with its size and MD5 sum, from the views as they stand
views-manifest:
	@for revision in $(VIEW_REVISIONS); do for file in $(view_files); do \
		if [ ! -s $(VIEWS)/$$revision/$$file ]; then \
			echo "views-manifest: FAIL $(VIEWS)/$$revision/$$file is missing or empty" >&2; exit 1; fi; \
	done; done
	@{ echo "# views of $(TOP), written by make$(if $(VARIANT), VARIANT=$(VARIANT)) views-manifest: file, bytes, MD5"; \
	for revision in $(VIEW_REVISIONS); do for file in $(view_files); do \
		echo "$$revision/$$file $$(stat -c %s $(VIEWS)/$$revision/$$file) $$(md5sum < $(VIEWS)/$$revision/$$file | cut -d ' ' -f 1)"; \
	done; done; } > $(VIEWS)/manifest.txt
	@cat $(VIEWS)/manifest.txt

# CORNER MODE: the late and early models of one corner and mode, written in one session
define view_model_rule
$(VIEWS)/$(1)/$(TOP)_$(2)_$(3)_late.lib $(VIEWS)/$(1)/$(TOP)_$(2)_$(3)_early.lib &: \
		$(VIEWS)/$(1)/$(TOP)_$(2).spef $(view_database_$(1)) \
		$(VIEWS)/$(1)/model_sdc/bhs_slice.$(3).sdc $(VIEWS)/$(1)/model_sdc/bhs_slice.ports.sdc \
		scripts/views_model.tcl scripts/views_common.tcl
	@mkdir -p $(VIEWS)/$(1)/logs
	VIEWS_DB=$(view_database_$(1)) VIEWS_PARASITICS="$(2) $(VIEWS)/$(1)/$(TOP)_$(2).spef" \
	VIEWS_SDC=$(VIEWS)/$(1)/model_sdc/bhs_slice.$(3).sdc VIEWS_MODE=$(3) VIEWS_CELL=$(TOP) \
	VIEWS_LIB_LATE=$(VIEWS)/$(1)/$(TOP)_$(2)_$(3)_late.lib VIEWS_LIB_EARLY=$(VIEWS)/$(1)/$(TOP)_$(2)_$(3)_early.lib \
	SAMPLE_PERIOD=$(view_period_$(1)) THREADS=$(VIEW_THREADS) $(call view_openroad,scripts/views_model.tcl) \
		> $(VIEWS)/$(1)/logs/model_$(2)_$(3).log 2>&1 || { tail -5 $(VIEWS)/$(1)/logs/model_$(2)_$(3).log; exit 1; }
endef

define view_rules
views-$(1): $(addprefix $(VIEWS)/$(1)/,$(view_files))
	@cd $(VIEWS)/$(1) && for file in $(view_files); do \
		if [ ! -s $$$$file ]; then echo "views: FAIL $(VIEWS)/$(1)/$$$$file is missing or empty" >&2; exit 1; fi; \
	done
	@echo "views: revision $(1) complete in $(VIEWS)/$(1)"
	@cd $(VIEWS)/$(1) && ls -l $(view_files)

# layout
$(VIEWS)/$(1)/$(TOP).gds: $(view_gds_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@
	@test -s $$@ || { echo "views: FAIL $$< is empty" >&2; exit 1; }

# abstract and netlists
$(VIEWS)/$(1)/$(TOP).lef $(VIEWS)/$(1)/$(TOP).v $(VIEWS)/$(1)/$(TOP).pg.v &: \
		$(view_database_$(1)) scripts/views_write.tcl scripts/views_common.tcl
	@mkdir -p $(VIEWS)/$(1)/logs
	VIEWS_DB=$(view_database_$(1)) VIEWS_CELL=$(TOP) VIEWS_LEF=$(VIEWS)/$(1)/$(TOP).lef VIEWS_NETLIST=$(VIEWS)/$(1)/$(TOP).v \
	VIEWS_PG_NETLIST=$(VIEWS)/$(1)/$(TOP).pg.v $(call view_openroad,scripts/views_write.tcl) \
		> $(VIEWS)/$(1)/logs/write.log 2>&1 || { tail -5 $(VIEWS)/$(1)/logs/write.log; exit 1; }

# parasitics, extracted once and scaled for each corner
$(VIEWS)/$(1)/extract/nominal.spef: $(view_database_$(1)) scripts/views_extract.tcl scripts/views_common.tcl
	@mkdir -p $$(@D) $(VIEWS)/$(1)/logs
	VIEWS_DB=$(view_database_$(1)) VIEWS_SPEF=$$@ $(call view_openroad,scripts/views_extract.tcl) \
		> $(VIEWS)/$(1)/logs/extract.log 2>&1 || { tail -5 $(VIEWS)/$(1)/logs/extract.log; exit 1; }

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(TOP)_$(corner).spef): \
		$(VIEWS)/$(1)/$(TOP)_%.spef: $(VIEWS)/$(1)/extract/nominal.spef
	@grep -q '^\*C_UNIT 1 PF' $$< || { echo "views: FAIL $$< does not give capacitance in PF" >&2; exit 1; }
	sed "0,/^\*C_UNIT 1 PF/s//*C_UNIT $$(view_scale_$$*) PF/" $$< > $$@
	@grep -q '^\*C_UNIT $$(view_scale_$$*) PF' $$@ || { echo "views: FAIL $$@ is not scaled" >&2; exit 1; }

# a driving cell on the clock port would add its delay into every arc of the models, and the
# output load would be counted twice, once in the arrival that the clock-to-output table starts
# from and again when the chip's load indexes the table, so the models are built from copies of
# the constraints without either
$(foreach name,func shift ports,$(VIEWS)/$(1)/model_sdc/bhs_slice.$(name).sdc): \
		$(VIEWS)/$(1)/model_sdc/%: constraints/%
	@mkdir -p $$(@D)
	grep -v '^[[:space:]]*\(set_driving_cell\|set_load\)' $$< > $$@
	@if grep -q 'set_driving_cell\|set_load' $$@; then echo "views: FAIL $$@ still sets a driving cell or a load" >&2; exit 1; fi

# constraints of each mode as the tool writes them, driving cells included
$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(TOP).$(mode).sdc): \
		$(VIEWS)/$(1)/$(TOP).%.sdc: constraints/bhs_slice.%.sdc constraints/bhs_slice.ports.sdc \
		$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(TOP)_$(corner).spef) $(view_database_$(1)) \
		scripts/views_sdc.tcl scripts/views_common.tcl
	@mkdir -p $(VIEWS)/$(1)/logs
	VIEWS_DB=$(view_database_$(1)) VIEWS_SDC=constraints/bhs_slice.$$*.sdc VIEWS_OUT=$$@ \
	VIEWS_PARASITICS="$(foreach corner,$(VIEW_CORNERS),$(corner) $(VIEWS)/$(1)/$(TOP)_$(corner).spef)" \
	SAMPLE_PERIOD=$(view_period_$(1)) $(call view_openroad,scripts/views_sdc.tcl) \
		> $(VIEWS)/$(1)/logs/sdc_$$*.log 2>&1 || { tail -5 $(VIEWS)/$(1)/logs/sdc_$$*.log; exit 1; }
endef

$(foreach revision,$(VIEW_REVISIONS),$(eval $(call view_rules,$(revision))))

# timing models, one session for each corner and mode
$(foreach revision,$(VIEW_REVISIONS),$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),\
	$(eval $(call view_model_rule,$(revision),$(corner),$(mode))))))

# each revision's late and early models in a wrapper against its flat netlist and SPEF, with
# sign-off's constraints at the revision's period, at every corner and in both modes; it reads
# the views as they are and never builds them
VIEWS_COMPARE_LIMIT ?= 0.020
# the func constraints hold scan_en and scan_mode at 0, so no timed path starts at them
VIEWS_COMPARE_UNTIMED ?= scan_en scan_mode
view_compare_cases := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(corner)_$(mode)))

views-compare: $(addprefix views-compare-,$(VIEW_REVISIONS))

# REVISION CORNER MODE: both sides of one comparison side by side, then the report
define view_compare_case
.PHONY: views-compare-$(1)-$(2)_$(3)
views-compare-$(1)-$(2)_$(3):
	@rm -rf $(VIEWS)/$(1)/compare/$(2)_$(3) && mkdir -p $(VIEWS)/$(1)/compare/$(2)_$(3)
	@start=$$$$(date +%s); failed=0; pids=""; folder=$(VIEWS)/$(1)/compare/$(2)_$(3); \
	for side in netlist model; do \
		VIEWS_COMPARE_SIDE=$$$$side VIEWS_DIR=$(VIEWS)/$(1) VIEWS_CELL=$(TOP) \
		VIEWS_COMPARE_CORNER=$(2) VIEWS_COMPARE_MODE=$(3) \
		VIEWS_COMPARE_LATE=$(VIEWS)/$(1)/$(TOP)_$(2)_$(3)_late.lib VIEWS_COMPARE_EARLY=$(VIEWS)/$(1)/$(TOP)_$(2)_$(3)_early.lib \
		VIEWS_COMPARE_TABLE=$$$$folder/$$$$side.txt SAMPLE_PERIOD=$(view_period_$(1)) THREADS=$(VIEW_THREADS) \
		$(call view_openroad,scripts/views_compare.tcl) > $$$$folder/$$$$side.log 2>&1 & pids="$$$$pids $$$$!"; \
	done; \
	for pid in $$$$pids; do wait $$$$pid || failed=1; done; \
	for side in netlist model; do \
		if ! grep -q "^views: wrote $$$$folder/$$$$side.txt" $$$$folder/$$$$side.log; then \
			tail -5 $$$$folder/$$$$side.log >&2; \
			echo "views-compare: FAIL the $$$$side session of revision $(1), $(2) $(3), stopped, log in $$$$folder/$$$$side.log" >&2; failed=1; \
		fi; \
	done; \
	if [ $$$$failed -ne 0 ]; then exit 1; fi; \
	VIEWS_COMPARE_NETLIST=$$$$folder/netlist.txt VIEWS_COMPARE_MODEL=$$$$folder/model.txt \
	VIEWS_COMPARE_REPORT=$$$$folder/report.txt VIEWS_COMPARE_SUMMARY=$$$$folder/summary.txt \
	VIEWS_COMPARE_REVISION="$(TOP) $(1) ($(view_period_$(1)) ns), $(2) corner, $(3) mode" VIEWS_COMPARE_LIMIT=$(VIEWS_COMPARE_LIMIT) \
	VIEWS_COMPARE_UNTIMED="$(VIEWS_COMPARE_UNTIMED)" VIEWS_COMPARE_UNTIMED_LISTED=$(if $(filter func,$(3)),1,0) \
	tclsh scripts/views_compare_report.tcl > $$$$folder/report.log; \
	status=$$$$?; \
	echo "views-compare: revision $(1), $(2) $(3), took $$$$(( $$$$(date +%s) - start )) s" >> $$$$folder/summary.txt; \
	grep -v ' differs by ' $$$$folder/report.log | tail -5; \
	echo "views-compare: $(1) $(2) $(3): $$$$(grep -c ' differs by ' $$$$folder/report.log) figures over $(VIEWS_COMPARE_LIMIT) ns"; \
	exit $$$$status
endef

$(foreach revision,$(VIEW_REVISIONS),$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),\
	$(eval $(call view_compare_case,$(revision),$(corner),$(mode))))))

# each revision's cases, and one summary of them; a case that stopped is named in it
define view_compare_rules
views-compare-$(1):
	@$$(MAKE) --no-print-directory -k $(addprefix views-compare-$(1)-,$(view_compare_cases)); status=$$$$?; \
	for case in $(view_compare_cases); do \
		echo; echo; \
		if [ -s $(VIEWS)/$(1)/compare/$$$$case/summary.txt ]; then cat $(VIEWS)/$(1)/compare/$$$$case/summary.txt; \
		else echo "$(VIEWS)/$(1)/compare/$$$$case: no summary, the comparison stopped"; status=1; fi; \
	done > $(VIEWS)/$(1)/compare/summary.txt; \
	echo "views-compare: revision $(1) $$$$( [ $$$$status -eq 0 ] && echo PASS || echo FAIL ), summary in $(VIEWS)/$(1)/compare/summary.txt"; \
	exit $$$$status
endef

$(foreach revision,$(VIEW_REVISIONS),$(eval $(call view_compare_rules,$(revision))))

# a model with one output's late arcs 50 ps later, models without one pin, a table line of an
# unknown form, a view folder without its SPEF, a model whose early arcs at one output are its
# late ones and models written without the block's variation, each of which the comparison
# must reject
views-compare-selftest:
	VIEWS_DIR=$(VIEWS)/128 VIEWS_DB=$(view_database_128) SAMPLE_PERIOD=$(view_period_128) TOP=$(TOP) VARIANT=$(VARIANT) \
		VARIANT_PATCHED=$(PATCHED_DIR) VIEWS_COMPARE_UNTIMED="$(VIEWS_COMPARE_UNTIMED)" VIEWS_COMPARE_LIMIT=$(VIEWS_COMPARE_LIMIT) \
		PYTHON=$(PYTHON) THREADS=$(VIEW_THREADS) OPENROAD="timeout $(VIEW_SECONDS) $(OPENROAD)" scripts/views_compare_selftest.sh

# every view read back against the database and constraints that it came from
VIEWS_READBACK = $(PYTHON) scripts/views_readback.py --top $(TOP) --netlist $(VIEWS)/$(1)/$(TOP).v \
	--lef $(VIEWS)/$(1)/$(TOP).lef --def $(view_def_$(1)) --pin-order $(PIN_ORDER_TABLE) \
	--liberty $(addprefix $(VIEWS)/$(1)/,$(view_models)) \
	$(foreach corner,$(VIEW_CORNERS),--spef $(corner) $(VIEWS)/$(1)/$(TOP)_$(corner).spef --scale $(corner) $(view_scale_$(corner))) \
	$(foreach mode,$(VIEW_MODES),--sdc $(mode) $(VIEWS)/$(1)/$(TOP).$(mode).sdc constraints/bhs_slice.$(mode).sdc) \
	--period $(view_period_$(1))
.PHONY: views-readback views-readback-selftest $(addprefix views-readback-,$(VIEW_REVISIONS))

views-readback: $(addprefix views-readback-,$(VIEW_REVISIONS))

$(foreach revision,$(VIEW_REVISIONS),$(eval views-readback-$(revision): ; \
	@$(call VIEWS_READBACK,$(revision)) > $(VIEWS)/$(revision)/readback.txt 2>&1; status=$$$$?; \
	tail -n 3 $(VIEWS)/$(revision)/readback.txt; exit $$$$status))

# a fault planted in each part, on the first revision's views
views-readback-selftest:
	$(call VIEWS_READBACK,128) --selftest

# the record of both blocks' revisions, kept in runs/; the two blocks run side by side, each
# with its own cores and four cases at a time
VIEW_JOBS ?= 4
VIEWS_COMPARE_RECORD := runs/views_compare.txt
views-compare-record:
	@mkdir -p build/views build/t5/views
	@$(MAKE) -k -j$(VIEW_JOBS) --no-print-directory views-compare > build/views/compare.log 2>&1 & base_job=$$!; \
	$(MAKE) -k -j$(VIEW_JOBS) --no-print-directory VARIANT=t5 CPUS=$(DERIVATIVE_CPUS) views-compare \
		> build/t5/views/compare.log 2>&1; derivative=$$?; \
	wait $$base_job; base=$$?; \
	{ echo "Generated by make views-compare-record, which runs make views-compare and make VARIANT=t5 views-compare"; \
	  echo "and collects the summary of each revision, corner and mode. The late and early models are timed in a wrapper"; \
	  echo "beside the flat netlist and SPEF at each port, rise and fall apart, at three points of the index ranges and at"; \
	  echo "the constraints' drivers and loads; a difference over $(VIEWS_COMPARE_LIMIT) ns fails."; \
	  for folder in build/views/128 build/views/133 build/t5/views/128 build/t5/views/133; do \
		echo; echo; \
		if [ -s $$folder/compare/summary.txt ]; then cat $$folder/compare/summary.txt; \
		else echo "$$folder: no summary, the comparison stopped"; fi; \
	  done; } > $(VIEWS_COMPARE_RECORD); \
	echo "views-compare-record: bhs_slice $$base, bhs_slice_t5 $$derivative, record in $(VIEWS_COMPARE_RECORD)"; \
	exit $$(( base || derivative ))

$(foreach revision,$(VIEW_REVISIONS),$(view_database_$(revision)) $(view_gds_$(revision))):
	@echo "views: FAIL $@ is missing, and the views never build a database or GDS of their own" >&2; exit 1

# pin order of the floorplan
PIN_ORDER_CHECK := $(BUILD)/pin_order

pin-order:
	PIN_ORDER_DB=$(PIN_ORDER_DB) PIN_ORDER_OUT=$(PIN_ORDER_TABLE) timeout 300 $(OPENROAD) scripts/pin_order.tcl

check-pin-order:
	@mkdir -p $(PIN_ORDER_CHECK)
	PIN_ORDER_DB=$(PIN_ORDER_DB) PIN_ORDER_OUT=$(PIN_ORDER_CHECK)/pin_order.csv \
		timeout 300 $(OPENROAD) scripts/pin_order.tcl > $(PIN_ORDER_CHECK)/pin_order.log 2>&1 \
		|| { tail -5 $(PIN_ORDER_CHECK)/pin_order.log; exit 1; }
	@if [ ! -s $(PIN_ORDER_TABLE) ]; then \
		echo "check-pin-order: FAIL $(PIN_ORDER_TABLE) is missing or empty" >&2; exit 1; fi
	@if ! diff -u $(PIN_ORDER_TABLE) $(PIN_ORDER_CHECK)/pin_order.csv > $(PIN_ORDER_CHECK)/pin_order.diff; then \
		head -20 $(PIN_ORDER_CHECK)/pin_order.diff; \
		echo "check-pin-order: FAIL the pins of $(PIN_ORDER_DB) differ from $(PIN_ORDER_TABLE)" >&2; exit 1; fi
	@echo "check-pin-order: $(PIN_ORDER_TABLE) matches the $$(( $$(wc -l < $(PIN_ORDER_TABLE)) - 2 )) pins of $(PIN_ORDER_DB)"
ifneq ($(PIN_ORDER_BASE),)
	@if [ ! -s $(PIN_ORDER_BASE) ]; then \
		echo "check-pin-order: FAIL $(PIN_ORDER_BASE) is missing or empty" >&2; exit 1; fi
	@cut -d , -f 1-4 $(PIN_ORDER_BASE) > $(PIN_ORDER_CHECK)/base_order.csv
	@cut -d , -f 1-4 $(PIN_ORDER_TABLE) > $(PIN_ORDER_CHECK)/order.csv
	@if ! diff -u $(PIN_ORDER_CHECK)/base_order.csv $(PIN_ORDER_CHECK)/order.csv > $(PIN_ORDER_CHECK)/order.diff; then \
		head -20 $(PIN_ORDER_CHECK)/order.diff; \
		echo "check-pin-order: FAIL $(PIN_ORDER_TABLE) differs from $(PIN_ORDER_BASE) in pins, directions, edges, layers or order" >&2; \
		exit 1; fi
	@echo "check-pin-order: $(PIN_ORDER_TABLE) has the pins of $(PIN_ORDER_BASE) on the same edges and layers in the same order"
endif
