# instances the 133 MHz ECO touched against the frozen 128 MHz base
CHECKS133 ?= $(BUILD)/checks133
ECO_TOUCH_BASE ?= $(PNR)/7_final.odb
ECO_TOUCH_FINAL ?= $(BUILD)/eco133/final.odb
ECO_TOUCH_LIMIT ?= 3.0
ECO_TOUCH_REPORT ?= $(CHECKS133)/eco_touch.rpt

.PHONY: eco-touch eco-touch-selftest

# the base is not a prerequisite, because its rule would rebuild the signed-off database
eco-touch:
	@mkdir -p $(dir $(ECO_TOUCH_REPORT))
	ECO_TOUCH_BASE=$(ECO_TOUCH_BASE) ECO_TOUCH_FINAL=$(ECO_TOUCH_FINAL) ECO_TOUCH_LIMIT=$(ECO_TOUCH_LIMIT) \
	ECO_TOUCH_REPORT=$(ECO_TOUCH_REPORT) timeout 300 $(OPENROAD) scripts/eco_touch.tcl

eco-touch-selftest:
	ECO_TOUCH_BASE=$(ECO_TOUCH_BASE) ECO_TOUCH_WORK=$(CHECKS133)/eco_touch_selftest OPENROAD="$(OPENROAD)" \
		scripts/eco_touch_selftest.sh
