# final layout and the targets it is held to
CHECKS ?= $(BUILD)/checks
FINAL_ODB ?= $(PNR)/7_final.odb
FINAL_GDS ?= $(PNR)/7_final.gds
FINAL_NETLIST ?= $(CHECKS)/final.v
FLOORPLAN_ODB ?= $(PNR)/1_floorplan.odb
SCAN_REPORT ?= $(REPORTS)/scan_chains.txt
UTILIZATION_TARGET ?= 0.53
UTILIZATION_TOLERANCE ?= 0.01
CLOCK_INSERTION_LIMIT ?= 3.0
CLOCK_SKEW_LIMIT ?= 0.6

OWN_CHECKS := scan-shift xcheck clock-check scan-control utilization tm2-check macro-outputs antenna-strict

# a script that sources flow/settings.tcl takes the variant's overlay through run_script, and env
# lets it follow a command such as timeout
run_with_settings = env $(call run_script,$(1))

.PHONY: own-checks own-checks-133 own-checks-selftest antenna-strict-selftest $(OWN_CHECKS)

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
		echo "own-checks: $$check took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed" >&2; exit 1; fi; \
	echo "own-checks: all passed"

$(CHECKS)/final.v: $(FINAL_ODB)
	@mkdir -p $(dir $@)
	echo "read_db $<; write_verilog $@" > $(CHECKS)/write_netlist.tcl
	$(OPENROAD) $(CHECKS)/write_netlist.tcl > $(CHECKS)/write_netlist.log 2>&1 \
		|| { tail -5 $(CHECKS)/write_netlist.log; exit 1; }

scan-shift: $(FINAL_NETLIST)
	TOP=$(TOP) scripts/scan_shift.sh $(FINAL_NETLIST) $(SCAN_REPORT) $(CHECKS)/scan_shift

xcheck: $(FINAL_NETLIST)
	TOP=$(TOP) scripts/xcheck.sh $(FINAL_NETLIST) $(CHECKS)/xcheck

clock-check:
	CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) OPENROAD="$(OPENROAD)" \
		scripts/clock_check.sh $(FINAL_ODB) $(CHECKS)/clock

# scan_en and scan_mode at the slow corner, on the clock check's extraction scaled as it scales it
scan-control:
	@if ! grep -q '^\*C_UNIT 1 PF' $(CHECKS)/clock/nominal.spef; then \
		echo "scan_control: FAIL $(CHECKS)/clock/nominal.spef is missing or not in PF" >&2; exit 1; fi
	sed "0,/^\*C_UNIT 1 PF/s//*C_UNIT 1.12 PF/" $(CHECKS)/clock/nominal.spef > $(CHECKS)/scan_control_slow.spef
	SCAN_CONTROL_DB=$(FINAL_ODB) SCAN_CONTROL_PARASITICS=$(CHECKS)/scan_control_slow.spef \
	SCAN_CONTROL_REPORT=$(CHECKS)/scan_control.rpt $(if $(CHECK_PERIOD),SAMPLE_PERIOD=$(CHECK_PERIOD)) \
		timeout 600 $(call run_with_settings,scripts/scan_control.tcl)

utilization:
	UTILIZATION_FLOORPLAN=$(FLOORPLAN_ODB) UTILIZATION_FINAL=$(FINAL_ODB) \
	UTILIZATION_TARGET=$(UTILIZATION_TARGET) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) \
		timeout 300 $(call run_with_settings,scripts/utilization.tcl)

tm2-check:
	timeout 600 $(PYTHON) scripts/tm2_check.py --top $(TOP) $(FINAL_GDS)

# antennas in the layout, with a diode or driver counted only from the layer that joins it to
# the gate; the kit's deck counts it on every layer and passed faults that this reading shows
FINAL_DEF ?= $(PNR)/7_final.def
ANTENNA_THREADS ?= 4
antenna-strict:
	$(PYTHON) scripts/antenna_strict.py --gds $(FINAL_GDS) --top $(TOP) --out $(CHECKS)/antenna \
		--def $(FINAL_DEF) $(foreach lef,$(KIT_LEFS),--lef $(lef)) --threads $(ANTENNA_THREADS) \
		> $(CHECKS)/antenna_strict.log 2>&1; status=$$?; \
		grep -c 'antenna_strict: stands' $(CHECKS)/antenna_strict.log | sed 's/^/antenna_strict: ratios within the allowance: /'; \
		grep -v 'antenna_strict: stands' $(CHECKS)/antenna_strict.log | tail -n 20; exit $$status

antenna-strict-selftest:
	PYTHON=$(PYTHON) scripts/antenna_strict_selftest.sh $(BUILD)/antenna_selftest

# SRAM output pins on the placed database's estimate and on the clock check's extraction,
# scaled to the slow corner as sign-off scales it
PLACED_ODB ?= $(PNR)/4_repair.odb
MACRO_CAP_MARGIN ?= 5
macro-outputs:
	@if ! grep -q '^\*C_UNIT 1 PF' $(CHECKS)/clock/nominal.spef; then \
		echo "macro_outputs: FAIL $(CHECKS)/clock/nominal.spef is missing or not in PF" >&2; exit 1; fi
	sed "0,/^\*C_UNIT 1 PF/s//*C_UNIT 1.12 PF/" $(CHECKS)/clock/nominal.spef > $(CHECKS)/macro_outputs_slow.spef
	MACRO_DB=$(PLACED_ODB) MACRO_PARASITICS=placement MACRO_CAP_MARGIN=$(MACRO_CAP_MARGIN) \
	MACRO_REPORT=$(CHECKS)/macro_outputs_placed.rpt timeout 600 $(OPENROAD) scripts/macro_outputs.tcl \
		> $(CHECKS)/macro_outputs_placed.log 2>&1 || { tail -3 $(CHECKS)/macro_outputs_placed.log; exit 1; }
	@tail -1 $(CHECKS)/macro_outputs_placed.log
	MACRO_DB=$(FINAL_ODB) MACRO_PARASITICS=$(CHECKS)/macro_outputs_slow.spef MACRO_CAP_MARGIN=$(MACRO_CAP_MARGIN) \
	MACRO_REPORT=$(CHECKS)/macro_outputs_final.rpt timeout 600 $(OPENROAD) scripts/macro_outputs.tcl \
		> $(CHECKS)/macro_outputs_final.log 2>&1 || { tail -3 $(CHECKS)/macro_outputs_final.log; exit 1; }
	@tail -1 $(CHECKS)/macro_outputs_final.log

# the 133 MHz revision takes the same checks on its own layout, and the count of instances that
# its rounds touched; its period goes to the checks alone, since the flow's stamps read
# SAMPLE_PERIOD and would rebuild the frozen base
own-checks-133:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-checks CHECKS=$(BUILD)/checks133 \
		FINAL_ODB=$(BUILD)/eco133/final.odb FINAL_GDS=$(BUILD)/eco133/final.gds CHECK_PERIOD=7.519 \
		FINAL_DEF=$(BUILD)/eco133/round_$(ECO_LAST).def \
		OWN_CHECKS="$(OWN_CHECKS) eco-touch"

own-checks-selftest:
	CHECKS=$(CHECKS) FINAL_ODB=$(FINAL_ODB) FINAL_GDS=$(FINAL_GDS) FLOORPLAN_ODB=$(FLOORPLAN_ODB) \
	SCAN_REPORT=$(SCAN_REPORT) PYTHON=$(PYTHON) VARIANT=$(VARIANT) TOP=$(TOP) VARIANT_PATCHED=$(PATCHED_DIR) OPENROAD="$(OPENROAD)" \
		scripts/own_checks_selftest.sh
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-touch-selftest

# the floorplan check and its self-test, in the Makefile, hold the build to its own filter length
# and run their scripts through the variant's overlay
check-floorplan: private export CHECK_TAPS := $(TAPS)
check-floorplan-selftest: private export CHECK_TAPS := $(TAPS)
check-floorplan-selftest: private export VARIANT := $(VARIANT)
check-floorplan-selftest: private export TOP := $(TOP)
check-floorplan-selftest: private export VARIANT_PATCHED := $(PATCHED_DIR)
check-floorplan-selftest: private export OPENROAD := $(OPENROAD)
