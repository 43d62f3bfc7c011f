# views of each revision for the chip
VIEWS := $(BUILD)/views
VIEW_REVISIONS := 128 133
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_SECONDS ?= 1800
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

# the kit's extraction rules are nominal, so the corners scale the capacitance as sign-off does
view_scale_slow := 1.12
view_scale_typical := 1.0
view_scale_fast := 0.88

# the views carry the cell name of the build's top
view_files = $(TOP).gds $(TOP).lef $(TOP).v $(TOP).pg.v \
	$(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) \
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

# timing models, one session for each corner
$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(TOP)_$(corner).lib): \
		$(VIEWS)/$(1)/$(TOP)_%.lib: $(VIEWS)/$(1)/$(TOP)_%.spef $(view_database_$(1)) \
		$(VIEWS)/$(1)/model_sdc/bhs_slice.func.sdc $(VIEWS)/$(1)/model_sdc/bhs_slice.ports.sdc \
		scripts/views_model.tcl scripts/views_common.tcl
	@mkdir -p $(VIEWS)/$(1)/logs
	VIEWS_DB=$(view_database_$(1)) VIEWS_PARASITICS="$$* $$<" VIEWS_SDC=$(VIEWS)/$(1)/model_sdc/bhs_slice.func.sdc \
	VIEWS_CELL=$(TOP) VIEWS_LIB=$$@ SAMPLE_PERIOD=$(view_period_$(1)) $(call view_openroad,scripts/views_model.tcl) \
		> $(VIEWS)/$(1)/logs/model_$$*.log 2>&1 || { tail -5 $(VIEWS)/$(1)/logs/model_$$*.log; exit 1; }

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

# each revision's slow model in a wrapper against its flat netlist and SPEF, with sign-off's
# constraints at the revision's period; it reads the views as they are and never builds them
VIEWS_COMPARE_LIMIT ?= 0.020
# the func constraints hold scan_en and scan_mode at 0, so no timed path starts at them
VIEWS_COMPARE_UNTIMED ?= scan_en scan_mode

views-compare: $(addprefix views-compare-,$(VIEW_REVISIONS))

define view_compare_rules
views-compare-$(1):
	@rm -rf $(VIEWS)/$(1)/compare && mkdir -p $(VIEWS)/$(1)/compare
	@start=$$$$(date +%s); failed=0; pids=""; \
	for side in netlist model; do \
		VIEWS_COMPARE_SIDE=$$$$side VIEWS_DIR=$(VIEWS)/$(1) VIEWS_CELL=$(TOP) \
		VIEWS_COMPARE_LIB=$(VIEWS)/$(1)/$(TOP)_slow.lib \
		VIEWS_COMPARE_TABLE=$(VIEWS)/$(1)/compare/$$$$side.txt SAMPLE_PERIOD=$(view_period_$(1)) \
		$(call view_openroad,scripts/views_compare.tcl) > $(VIEWS)/$(1)/compare/$$$$side.log 2>&1 & pids="$$$$pids $$$$!"; \
	done; \
	for pid in $$$$pids; do wait $$$$pid || failed=1; done; \
	for side in netlist model; do \
		if ! grep -q "^views: wrote $(VIEWS)/$(1)/compare/$$$$side.txt" $(VIEWS)/$(1)/compare/$$$$side.log; then \
			tail -5 $(VIEWS)/$(1)/compare/$$$$side.log >&2; \
			echo "views-compare: FAIL the $$$$side session of revision $(1) stopped, log in $(VIEWS)/$(1)/compare/$$$$side.log" >&2; failed=1; \
		fi; \
	done; \
	if [ $$$$failed -ne 0 ]; then exit 1; fi; \
	VIEWS_COMPARE_NETLIST=$(VIEWS)/$(1)/compare/netlist.txt VIEWS_COMPARE_MODEL=$(VIEWS)/$(1)/compare/model.txt \
	VIEWS_COMPARE_REPORT=$(VIEWS)/$(1)/compare/report.txt VIEWS_COMPARE_SUMMARY=$(VIEWS)/$(1)/compare/summary.txt \
	VIEWS_COMPARE_REVISION="$(TOP) $(1) ($(view_period_$(1)) ns)" VIEWS_COMPARE_LIMIT=$(VIEWS_COMPARE_LIMIT) \
	VIEWS_COMPARE_UNTIMED="$(VIEWS_COMPARE_UNTIMED)" tclsh scripts/views_compare_report.tcl > $(VIEWS)/$(1)/compare/report.log; \
	status=$$$$?; \
	echo "views-compare: revision $(1) took $$$$(( $$$$(date +%s) - start )) s" >> $(VIEWS)/$(1)/compare/summary.txt; \
	grep -v ' differs by ' $(VIEWS)/$(1)/compare/report.log | tail -20; \
	echo "views-compare: $$$$(grep -c ' differs by ' $(VIEWS)/$(1)/compare/report.log) figures over $(VIEWS_COMPARE_LIMIT) ns, summary in $(VIEWS)/$(1)/compare/summary.txt"; \
	exit $$$$status
endef

$(foreach revision,$(VIEW_REVISIONS),$(eval $(call view_compare_rules,$(revision))))

# a model with one arc moved by 50 ps, a model without one pin and a view folder without
# its SPEF, each of which the comparison must reject
views-compare-selftest:
	VIEWS_DIR=$(VIEWS)/128 SAMPLE_PERIOD=$(view_period_128) TOP=$(TOP) VARIANT=$(VARIANT) VARIANT_PATCHED=$(PATCHED_DIR) \
		VIEWS_COMPARE_UNTIMED="$(VIEWS_COMPARE_UNTIMED)" VIEWS_COMPARE_LIMIT=$(VIEWS_COMPARE_LIMIT) \
		OPENROAD="timeout $(VIEW_SECONDS) $(OPENROAD)" scripts/views_compare_selftest.sh

# the record of both blocks' revisions, kept in runs/
VIEWS_COMPARE_RECORD := runs/views_compare.txt
views-compare-record:
	@$(MAKE) -k --no-print-directory views-compare; base=$$?; \
	$(MAKE) -k --no-print-directory VARIANT=t5 views-compare; derivative=$$?; \
	{ echo "Generated by make views-compare-record, which runs make views-compare and make VARIANT=t5 views-compare"; \
	  echo "and collects the summary of each revision. A model figure is compared with the flat netlist's at each port,"; \
	  echo "and a difference over $(VIEWS_COMPARE_LIMIT) ns fails."; \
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
# a variant keeps its own table, with the released block's pins, edges and order
PIN_ORDER_DB ?= $(PNR)/1_floorplan.odb
PIN_ORDER_TABLE ?= doc/pin_order$(if $(VARIANT),_$(VARIANT)).csv
PIN_ORDER_BASE ?= $(if $(VARIANT),doc/pin_order.csv)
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
