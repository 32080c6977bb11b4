# METAL-ONLY ECO
# A fix wired into the spare cells of a released level's final database, in
# the metal layers alone (specification, Metal-only ECO procedure). Neither
# make signoff nor make ci runs these targets:
#   make metal-eco METAL_ECO=NAME METAL_ECO_WIRING=FILE METAL_ECO_BASE_DB=build/LEVEL/final/6_final.odb
# NAME is the ECO's own build folder and the prefix of its new nets.
METAL_ECO ?=
METAL_ECO_WIRING ?=
METAL_ECO_BASE_DB ?= $(LANE)/final/6_final.odb
METAL_ECO_BASE_LEVEL := $(notdir $(patsubst %/final/6_final.odb,%,$(METAL_ECO_BASE_DB)))
METAL_ECO_DIR := build/$(METAL_ECO)
METAL_ECO_NETS_FILE := $(METAL_ECO_DIR)/patch/touched_nets.txt

METAL_ECO_TARGETS := metal-eco metal-eco-edit metal-eco-route metal-eco-final metal-eco-rerouted

.PHONY: $(METAL_ECO_TARGETS) metal-eco-case

# The edit on its two bad inputs must refuse the move and the spare input
# left open, and write no database. Any lane database with its spares serves,
# and CI gives it the spare stage's.
METAL_ECO_CASE_DB ?= $(LANE)/final/6_final.odb

metal-eco-case: $(METAL_ECO_CASE_DB)
	mkdir -p build/metal_eco_case
	for case in moved open; do \
		rm -f build/metal_eco_case/$$case.odb; \
		! INPUT_DB=$< WIRING_FILE=tests/cases/spare_wire_$$case.txt NET_PREFIX=metal_eco_case \
			NETS_FILE=build/metal_eco_case/$$case.txt REPORTS_DIR=build/metal_eco_case OUTPUT_DB=build/metal_eco_case/$$case.odb \
			$(OPENROAD) flow/functional_eco/spare_wire.tcl > build/metal_eco_case/$$case.log 2>&1 || exit 1; \
		test ! -e build/metal_eco_case/$$case.odb || exit 1; \
	done
	grep -q 'spare_wire_moved.txt:4: not an edit: move spare_c3_r3_buf' build/metal_eco_case/moved.log
	grep -q 'spare_c3_r3_buf/A is left open' build/metal_eco_case/open.log

ifeq ($(METAL_ECO),)
$(METAL_ECO_TARGETS):
	@echo "$@: METAL_ECO names no ECO"
	@exit 1
else ifneq ($(filter dpd_lane redwing_dpd,$(METAL_ECO)),)
$(error METAL_ECO $(METAL_ECO) is a level of the flow, and an ECO needs a folder of its own)
else
metal-eco: $(METAL_ECO_DIR)/final/6_final.gds metal-eco-rerouted
metal-eco-edit: $(METAL_ECO_DIR)/5_1_edit.odb
metal-eco-route: $(METAL_ECO_DIR)/5_2_route.odb
metal-eco-final: $(METAL_ECO_DIR)/final/6_final.odb

# EDIT
$(METAL_ECO_DIR)/edit.stamp: $(METAL_ECO_BASE_DB) $(METAL_ECO_WIRING) flow/functional_eco/spare_wire.tcl FORCE
	$(call stamp,$(METAL_ECO))

$(METAL_ECO_DIR)/5_1_edit.odb: $(METAL_ECO_DIR)/edit.stamp
	@test -n '$(METAL_ECO_WIRING)' || { echo "metal_eco: METAL_ECO_WIRING names no wiring file"; exit 1; }
	mkdir -p $(METAL_ECO_DIR)/patch $(METAL_ECO_DIR)/logs $(METAL_ECO_DIR)/reports
	INPUT_DB=$(METAL_ECO_BASE_DB) WIRING_FILE=$(METAL_ECO_WIRING) NET_PREFIX=$(METAL_ECO) NETS_FILE=$(METAL_ECO_NETS_FILE) \
		REPORTS_DIR=$(METAL_ECO_DIR)/reports OUTPUT_DB=$@ \
		$(OPENROAD) flow/functional_eco/spare_wire.tcl 2>&1 | tee $(METAL_ECO_DIR)/logs/5_1_edit.log

$(METAL_ECO_NETS_FILE): $(METAL_ECO_DIR)/5_1_edit.odb
	test -s $@

# ROUTING
# functional_eco.mk's route and held route scripts, on the edit, with the
# base level's settings. Its own route rule is not called, since it brings the
# top's patch and the lane's views with it.
$(METAL_ECO_DIR)/route.stamp: $(METAL_ECO_DIR)/5_1_edit.odb $(METAL_ECO_NETS_FILE) $(wildcard flow/functional_eco/*) \
		flow/$(METAL_ECO_BASE_LEVEL)/settings.tcl $(COMMON_TCL) FORCE
	$(call stamp,$(METAL_ECO) $(HELD_ROUNDS) $(HELD_ITERATIONS))

$(METAL_ECO_DIR)/5_2_route.odb: $(METAL_ECO_DIR)/route.stamp
	LEVEL=$(METAL_ECO_BASE_LEVEL) PLATFORM_DIR=$(PLATFORM_DIR) REPORTS_DIR=$(METAL_ECO_DIR)/reports LANE_VIEWS=$(LANE)/final CORNERS= \
		NET_PREFIX=$(METAL_ECO) NETS_FILE=$(METAL_ECO_NETS_FILE) INPUT_DB=$(METAL_ECO_DIR)/5_1_edit.odb \
		OUTPUT_DB=$(METAL_ECO_DIR)/5_2_guides.odb HELD_DEF=$(METAL_ECO_DIR)/5_2_guides.def HELD_GUIDES=$(METAL_ECO_DIR)/5_2_guides.guide \
		$(OPENROAD) flow/functional_eco/route.tcl 2>&1 | tee $(METAL_ECO_DIR)/logs/5_2_guides.log
	PLATFORM_DIR=$(PLATFORM_DIR) LANE_VIEWS=$(LANE)/final OPENROAD='$(OPENROAD)' NETS_FILE=$(METAL_ECO_NETS_FILE) \
		flow/functional_eco/held_route.sh $(METAL_ECO_BASE_LEVEL) $(METAL_ECO_DIR) $(HELD_ROUNDS) $(HELD_ITERATIONS) $@ 2>&1 \
		| tee $(METAL_ECO_DIR)/logs/5_2_route.log

# FINAL VIEWS
# The flow's final stage, without the repair rounds, which add and resize
# cells. Its fill step must place nothing, since no cell has left.
$(METAL_ECO_DIR)/final.stamp: $(METAL_ECO_DIR)/5_2_route.odb flow/final.tcl flow/$(METAL_ECO_BASE_LEVEL)/settings.tcl FORCE
	$(call stamp)

$(METAL_ECO_DIR)/final/6_final.odb: $(METAL_ECO_DIR)/final.stamp
	mkdir -p $(METAL_ECO_DIR)/final $(METAL_ECO_DIR)/logs
	LEVEL=$(METAL_ECO_BASE_LEVEL) PLATFORM_DIR=$(PLATFORM_DIR) INPUT_DB=$(METAL_ECO_DIR)/5_2_route.odb \
		REPORTS_DIR=$(METAL_ECO_DIR)/reports CORNERS=SS FINAL_DIR=$(METAL_ECO_DIR)/final LANE_VIEWS=$(LANE)/final \
		$(OPENROAD) flow/final.tcl 2>&1 | tee $(METAL_ECO_DIR)/logs/6_final.log

# GDS
# The top cell keeps the base level's name.
$(METAL_ECO_DIR)/final/6_final.gds: $(METAL_ECO_DIR)/final/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(METAL_ECO_DIR)/final/klayout.lyt --reference-dir $(METAL_ECO_DIR)/final \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(if $(filter redwing_dpd,$(METAL_ECO_BASE_LEVEL)),$(LANE)/final/dpd_lane.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(METAL_ECO_BASE_LEVEL) -rd in_def=$(METAL_ECO_DIR)/final/6_final.def \
		-rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(if $(filter redwing_dpd,$(METAL_ECO_BASE_LEVEL)),$(LANE)/final/6_final.gds)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(METAL_ECO_DIR)/final/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(METAL_ECO_DIR)/logs/6_gds.log

# REROUTED NETS
# Every net whose wiring differs from the base, by name, for the run record
# to set against the touched and released nets and sign-off's count.
metal-eco-rerouted: $(METAL_ECO_DIR)/final/6_final.odb
	mkdir -p $(METAL_ECO_DIR)/reports
	BASE_DB=$(METAL_ECO_BASE_DB) ECO_DB=$< $(OPENROAD) scripts/rerouted_nets.tcl 2>&1 | tee $(METAL_ECO_DIR)/reports/rerouted_nets.rpt
endif
