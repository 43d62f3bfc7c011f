THREADS ?= 8
PYTHON ?= $(or $(PYTHON_EXE),python3)

# a derivative (VARIANT=t5) has its own top, settings overlays and build folder
VARIANT ?=
TOP := bhs_slice
ifneq ($(VARIANT),)
include flow/$(VARIANT)/variant.mk
endif

BUILD ?= build$(if $(VARIANT),/$(VARIANT))
PNR := $(BUILD)/pnr
LOGS := $(PNR)/logs
REPORTS := $(PNR)/reports
STAMPS := $(BUILD)/stamp
NETLIST := $(BUILD)/synth/$(TOP).v
STAMP := scripts/stamp.sh
# OpenROAD runs on a fixed set of cores, one a thread
CPUS ?= 0-$(shell expr $(THREADS) - 1)
OPENROAD := taskset -c $(CPUS) openroad -no_init -no_splash -exit
# a derivative runs the released stage and ECO scripts through flow/variant.tcl, which reads the
# overlay of each sourced settings file from the variant's folder beside it, runs the patched copy
# of a script that the variant's folder holds a patch for, and links its top
VARIANT_PATCHES := $(if $(VARIANT),$(wildcard flow/$(VARIANT)/*.patch eco/$(VARIANT)/*.patch))
VARIANT_FILES := $(if $(VARIANT),flow/variant.tcl $(wildcard flow/$(VARIANT)/*.tcl eco/$(VARIANT)/*.tcl) \
	VARIANT=$(VARIANT) TOP=$(TOP))
PATCHED_DIR := $(BUILD)/patched
patched_copies = $(foreach patch,$(1),$(PATCHED_DIR)/$(subst /$(VARIANT)/,/,$(patch:.patch=.tcl)))
# a stage's stamp takes the patch of its own script, so that a patch rebuilds from that stage on
stage_patch = $(if $(VARIANT),$(wildcard flow/$(VARIANT)/$(1).patch))
ECO_PATCHES := $(if $(VARIANT),$(wildcard eco/$(VARIANT)/*.patch))
run_script = $(if $(VARIANT),VARIANT=$(VARIANT) TOP=$(TOP) VARIANT_PATCHED=$(PATCHED_DIR) VARIANT_STAGE=$(1) \
	$(OPENROAD) flow/variant.tcl,$(OPENROAD) $(1))

export THREADS
export NETLIST
export PNR_DIR := $(PNR)
# scan_en and scan_mode stay free in the flow's stages so that shift paths get hold repair;
# the setting goes to those stages alone, since sign-off reads the same SDC and must see
# the func mode's case analysis
FLOW_ENV := FLOW_SCAN_FREE=1
# the layout picture is drawn without a display
export QT_QPA_PLATFORM := offscreen

SDC := constraints/bhs_slice.func.sdc constraints/bhs_slice.ports.sdc
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl $(SDC) THREADS=$(THREADS) $(VARIANT_FILES) \
	$(if $(SAMPLE_PERIOD),SAMPLE_PERIOD=$(SAMPLE_PERIOD))

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place repair cts route eco finish eco133 signoff revisions own-checks cases ci ci-function \
	ci-function-133 ci-early ci-flow ci-derivative check-constraints check-floorplan check-floorplan-selftest picture FORCE

all: repair

# synthesis
synth: $(NETLIST)

$(STAMPS)/synth.sha: FORCE
	@$(STAMP) $@ flow/synth.tcl $(sort $(wildcard rtl/*.sv)) TAPS=$(TAPS) SAMPLE_PERIOD=$(SAMPLE_PERIOD) \
		$(if $(VARIANT),VARIANT=$(VARIANT) TOP=$(TOP) SYNTH_PERIOD=$(SYNTH_PERIOD))

SYNTH_ENV := $(if $(VARIANT),TAPS=$(TAPS) TOP=$(TOP) BUILD_DIR=$(BUILD)/synth $(if $(SYNTH_PERIOD),SAMPLE_PERIOD=$(SYNTH_PERIOD)))

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(dir $@)
	$(SYNTH_ENV) yosys -c flow/synth.tcl > $(BUILD)/synth/yosys.log 2>&1 || { tail -20 $(BUILD)/synth/yosys.log; exit 1; }

# physical stages, one database each
floorplan: $(PNR)/1_floorplan.odb
pdn: $(PNR)/2_pdn.odb
place: $(PNR)/3_place.odb
repair: $(PNR)/4_repair.odb

$(STAMPS)/floorplan.sha: $(NETLIST) FORCE
	@$(STAMP) $@ flow/floorplan.tcl $(call stage_patch,floorplan) $(FLOW_COMMON) $(NETLIST)

$(STAMPS)/pdn.sha: $(PNR)/1_floorplan.odb FORCE
	@$(STAMP) $@ flow/pdn.tcl $(call stage_patch,pdn) $(FLOW_COMMON) $(PNR)/1_floorplan.odb

$(STAMPS)/place.sha: $(PNR)/2_pdn.odb FORCE
	@$(STAMP) $@ flow/place.tcl $(call stage_patch,place) flow/scan_chains.tcl $(FLOW_COMMON) $(PNR)/2_pdn.odb

$(STAMPS)/repair.sha: $(PNR)/3_place.odb FORCE
	@$(STAMP) $@ flow/repair.tcl $(call stage_patch,repair) flow/scan_tree.tcl $(FLOW_COMMON) $(PNR)/3_place.odb

# a variant's patched scripts, written before any stage is stamped
$(PATCHED_DIR)/flow/%.tcl: flow/%.tcl flow/$(VARIANT)/%.patch
	@mkdir -p $(@D)
	patch -s -p1 -o - < flow/$(VARIANT)/$*.patch > $@

$(PATCHED_DIR)/eco/%.tcl: eco/%.tcl eco/$(VARIANT)/%.patch
	@mkdir -p $(@D)
	patch -s -p1 -o - < eco/$(VARIANT)/$*.patch > $@

$(foreach stage,floorplan pdn place repair cts route eco finish,\
	$(eval $(STAMPS)/$(stage).sha: $(call patched_copies,$(call stage_patch,$(stage)))))

$(PNR)/1_floorplan.odb: $(STAMPS)/floorplan.sha
$(PNR)/2_pdn.odb: $(STAMPS)/pdn.sha
$(PNR)/3_place.odb: $(STAMPS)/place.sha
$(PNR)/4_repair.odb: $(STAMPS)/repair.sha

# the script of a stage is named after its database, 7_final.odb coming from flow/finish.tcl
stage_script = flow/$(patsubst final,finish,$(word 2,$(subst _, ,$(1)))).tcl

$(PNR)/%.odb:
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "openroad: $(call stage_script,$*), log in $(LOGS)/$*.log"
	@start=$$(date +%s); \
	$(FLOW_ENV) $(call run_script,$(call stage_script,$*)) > $(LOGS)/$*.log 2>&1 || { tail -20 $(LOGS)/$*.log; exit 1; }; \
	echo "$* $$(( $$(date +%s) - start )) s" | tee $(LOGS)/$*.time

# clock tree, routing and finishing
cts: $(PNR)/5_cts.odb
route: $(PNR)/6_route.odb
eco: $(PNR)/6_eco.odb
LAYOUT_PICTURE := runs/final_layout$(if $(VARIANT),_$(VARIANT)).png
finish: $(PNR)/7_final.gds $(LAYOUT_PICTURE)

$(STAMPS)/cts.sha: $(PNR)/4_repair.odb FORCE
	@$(STAMP) $@ flow/cts.tcl $(call stage_patch,cts) $(FLOW_COMMON) $(PNR)/4_repair.odb

$(STAMPS)/route.sha: $(PNR)/5_cts.odb FORCE
	@$(STAMP) $@ flow/route.tcl flow/macro_diodes.tcl $(call stage_patch,route) $(FLOW_COMMON) $(PNR)/5_cts.odb

# timing ECO on the routed database with extracted wires, then fill and the final views
$(STAMPS)/eco.sha: $(PNR)/6_route.odb FORCE
	@$(STAMP) $@ flow/eco.tcl flow/macro_diodes.tcl flow/clock_slew.tcl flow/clock_slew_check.tcl $(call stage_patch,eco) flow/extract.tcl $(FLOW_COMMON) $(PNR)/6_route.odb

$(STAMPS)/finish.sha: $(PNR)/6_eco.odb FORCE
	@$(STAMP) $@ flow/finish.tcl $(call stage_patch,finish) $(FLOW_COMMON) $(PNR)/6_eco.odb

$(PNR)/5_cts.odb: $(STAMPS)/cts.sha
$(PNR)/6_route.odb: $(STAMPS)/route.sha
$(PNR)/6_eco.odb: $(STAMPS)/eco.sha
$(PNR)/7_final.odb: $(STAMPS)/finish.sha

# GDS from the final DEF with the kit's layer map, cells and macros
KIT := $(PDK_ROOT)/ihp-sg13g2
SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
	RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
KIT_LEFS := $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(SRAMS),$(KIT)/libs.ref/sg13g2_sram/lef/$(sram).lef)
KIT_GDS := $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach sram,$(SRAMS),$(KIT)/libs.ref/sg13g2_sram/gds/$(sram).gds)
KIT_MAP := $(KIT)/libs.tech/klayout/tech/sg13g2.map

# the technology's LEF paths count from the DEF's folder, or the GDS loses its vias
$(PNR)/klayout.lyt: $(KIT)/libs.tech/klayout/tech/sg13g2.lyt
	@mkdir -p $(PNR)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(KIT_LEFS) --reference-dir $(PNR) --map-files $(KIT_MAP)

# the SRAMs' own GDS holds four empty edge and corner cells each
$(PNR)/7_final.gds: $(PNR)/7_final.odb $(PNR)/klayout.lyt
	@echo "klayout: $@, log in $(LOGS)/7_final_gds.log"
	GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_16x2_(EDGE_TB|CORNER|LE_con_corner|LE_con_edge_lr)$$' klayout -zz -rd design_name=$(TOP) -rd in_def=$(PNR)/7_final.def -rd in_files="$(KIT_GDS)" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(PNR)/klayout.lyt -rd layer_map=$(KIT_MAP) \
		-r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/7_final_gds.log 2>&1 || { tail -20 $(LOGS)/7_final_gds.log; exit 1; }

$(LAYOUT_PICTURE): $(PNR)/7_final.odb
	cp $(PNR)/7_final.png $@

# 133 MHz revision
# each round in eco/ reads the routed database of the round before it, the first the signed-off
# 128 MHz database, and writes its own with fill, DEF and netlist
ECO133 := $(BUILD)/eco133
ECO_ROUNDS := $(sort $(patsubst eco/round_%.tcl,%,$(wildcard eco/round_*.tcl)))
ECO_LAST := $(lastword $(ECO_ROUNDS))
eco_input = $(if $(filter 1,$(1)),$(PNR)/7_final.odb,$(ECO133)/round_$(shell expr $(1) - 1).odb)
GDS_ENV = GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_16x2_(EDGE_TB|CORNER|LE_con_corner|LE_con_edge_lr)$$'

define eco_round
$(STAMPS)/eco133_round_$(1).sha: $(call eco_input,$(1)) FORCE
	@$$(STAMP) $$@ eco/round_$(1).tcl eco/common.tcl eco/settings.tcl flow/macro_diodes.tcl flow/clock_slew.tcl flow/clock_slew_check.tcl flow/extract.tcl $$(FLOW_COMMON) $$(ECO_PATCHES) \
		$(call eco_input,$(1))

$(ECO133)/round_$(1).odb: $(STAMPS)/eco133_round_$(1).sha
	@mkdir -p $(ECO133)
	@echo "openroad: eco/round_$(1).tcl, log in $(ECO133)/round_$(1).log"
	@start=$$$$(date +%s); \
	ECO_IN=$(call eco_input,$(1)) ECO_OUT=$$@ $$(call run_script,eco/round_$(1).tcl) > $(ECO133)/round_$(1).log 2>&1 \
		|| { tail -20 $(ECO133)/round_$(1).log; exit 1; }; \
	echo "eco133 round $(1) $$$$(( $$$$(date +%s) - start )) s" | tee $(ECO133)/round_$(1).time

$(ECO133)/round_$(1).gds: $(ECO133)/round_$(1).odb $(ECO133)/klayout.lyt
	@echo "klayout: $$@, log in $(ECO133)/round_$(1)_gds.log"
	$$(GDS_ENV) klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO133)/round_$(1).def -rd in_files="$$(KIT_GDS)" \
		-rd seal_file= -rd out_file=$$@ -rd tech_file=$(ECO133)/klayout.lyt -rd layer_map=$$(KIT_MAP) \
		-r $$(FLOW_HOME)/util/def2stream.py > $(ECO133)/round_$(1)_gds.log 2>&1 || { tail -20 $(ECO133)/round_$(1)_gds.log; exit 1; }
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round))))
$(foreach round,$(ECO_ROUNDS),$(STAMPS)/eco133_round_$(round).sha): $(call patched_copies,$(ECO_PATCHES))

$(ECO133)/klayout.lyt: $(KIT)/libs.tech/klayout/tech/sg13g2.lyt
	@mkdir -p $(ECO133)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(KIT_LEFS) --reference-dir $(ECO133) --map-files $(KIT_MAP)

# the last round is the revision's final database and GDS
$(ECO133)/final.odb: $(ECO133)/round_$(ECO_LAST).odb
	cp $< $@

$(ECO133)/final.gds: $(ECO133)/round_$(ECO_LAST).gds
	cp $< $@

eco133: $(ECO133)/final.odb $(ECO133)/final.gds

# the project's own checks beside the sign-off command
# everything from a clean build, then sign-off and the project's own checks
# without stamps every stage runs again, so nothing is deleted while another make may read it
# then every 133 MHz round in order, its sign-off and its own checks
# SIGNOFF_FLAGS=--release gives the release run, which compares its figures with
# runs/signoff.csv; sign-off refuses --record beside --release, so after a change that
# moves the figures they are recorded first, by signoff run --record in a run of its own
# the four-tap block's two revisions and the five-tap derivative's build side by side, each
# with its own cores and log
SIGNOFF_FLAGS ?= --record
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_CONFIG_133 := signoff/$(TOP)_133.toml
DERIVATIVE_CPUS ?= 7-14
signoff:
	@mkdir -p build/t5
	$(MAKE) revisions > build/signoff_bhs_slice.log 2>&1 & base_job=$$!; \
	$(MAKE) VARIANT=t5 CPUS=$(DERIVATIVE_CPUS) revisions > build/t5/signoff_bhs_slice_t5.log 2>&1; derivative=$$?; \
	wait $$base_job; base=$$?; \
	tail -n 2 build/signoff_bhs_slice.log build/t5/signoff_bhs_slice_t5.log; \
	echo "make signoff: bhs_slice $$base, bhs_slice_t5 $$derivative"; \
	exit $$(( base || derivative ))

revisions:
	rm -f $(STAMPS)/*.sha
	$(MAKE) finish
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS); verdict=$$?; \
	$(MAKE) own-checks; checks=$$?; \
	$(MAKE) eco133; eco=$$?; \
	signoff run $(SIGNOFF_CONFIG_133) $(SIGNOFF_FLAGS); verdict133=$$?; \
	$(MAKE) own-checks-133; checks133=$$?; \
	echo "make signoff: $(TOP) 128 MHz sign-off $$verdict, own checks $$checks; 133 MHz ECO $$eco, sign-off $$verdict133, own checks $$checks133"; \
	exit $$(( verdict || checks || eco || verdict133 || checks133 ))

# placement picture
picture: $(PNR)/4_repair.odb
	echo "read_db $(PNR)/4_repair.odb; write_def $(PNR)/4_repair.def" > $(PNR)/write_def.tcl
	$(OPENROAD) $(PNR)/write_def.tcl > $(LOGS)/write_def.log 2>&1
	$(PYTHON) scripts/place_picture.py $(PNR)/4_repair.def $(PNR)/place.png

# constraints on the placed netlist: a name that matches nothing or an unconstrained endpoint fails
CONSTRAINTS_LOG ?= $(LOGS)/check_constraints.log
check-constraints: $(PNR)/3_place.odb
	$(FLOW_ENV) $(call run_script,flow/check_constraints.tcl) > $(CONSTRAINTS_LOG) 2>&1 \
		|| { tail -20 $(CONSTRAINTS_LOG); exit 1; }
	@if grep '\[WARNING STA-' $(CONSTRAINTS_LOG); then \
		echo "check-constraints: the SDC names objects that do not exist" >&2; exit 1; fi
	@tail -1 $(CONSTRAINTS_LOG)

# floorplan and scan targets
check-floorplan: $(PNR)/1_floorplan.odb $(PNR)/3_place.odb
	$(call run_script,scripts/check_floorplan.tcl)

check-floorplan-selftest: $(PNR)/1_floorplan.odb $(PNR)/3_place.odb
	scripts/check_floorplan_selftest.sh

# continuous integration: through global placement, the constraints and the floorplan check
ci-flow: place check-constraints check-floorplan check-floorplan-selftest check-pin-order

# test cases
cases:
	python3 model/make_cases.py --period 7.8125 --out tests/cases/p7812
	python3 model/make_cases.py --period 7.519 --out tests/cases/p7519
	python3 model/make_cases.py --taps 5 --period 7.8125 --out tests/cases/t5/p7812
	python3 model/make_cases.py --taps 5 --period 7.519 --out tests/cases/t5/p7519

# sign-off groups that need only the sources, then the placed database's constraints
SIGNOFF := signoff run $(SIGNOFF_CONFIG)

ci-function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_function

# the 133 MHz revision's testbench on the RTL, with the 7.519 ns cases
ci-function-133:
	signoff run $(SIGNOFF_CONFIG_133) --only design,bench --out $(BUILD)/signoff/ci_function_133

# the five-tap derivative's testbench at both periods, and its flow through global placement
ci-derivative:
	signoff run signoff/bhs_slice_t5.toml --only lock,design,bench --out build/t5/signoff/ci_function
	signoff run signoff/bhs_slice_t5_133.toml --only design,bench --out build/t5/signoff/ci_function_133
	$(MAKE) VARIANT=t5 place check-constraints check-floorplan check-pin-order ci-early

ci-early: $(PNR)/3_place.odb
	$(SIGNOFF) --early $(PNR)/3_place.odb --out $(BUILD)/signoff/ci_early

# continuous integration, as the README gives it
ci: ci-function ci-function-133 ci-flow ci-early ci-derivative antenna-strict-selftest

# the project's own checks
include scripts/own_checks.mk
include scripts/eco_checks.mk
include scripts/views.mk
include scripts/pictures.mk
include scripts/correlate.mk
