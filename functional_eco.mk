# FUNCTIONAL ECO
# A functional change to the released top, made on its final database. These
# targets were last run as release 1.2's ECO on release 1.1's top (record
# 23). Neither make signoff nor make ci runs them: an ECO names its level,
#   make functional-eco-route ECO_LEVEL=NAME ECO_PATCH=eco/NAME.patch
# The level brings flow/NAME/config.mk, whose VERILOG_FILES are the patched
# copy in build/NAME/rtl, flow/NAME/settings.tcl, and constraints/NAME_func.sdc
# and NAME_shift.sdc. From the routed database on, the flow's own stage rules
# take it through the repair rounds to its final database.
ECO_LEVEL ?=
ECO_PATCH ?=
ECO_BASE_DB ?= $(TOP)/final/6_final.odb
ECO_BASE_NETLIST ?= $(patsubst %/final/6_final.odb,%/synth/1_2_yosys.v,$(ECO_BASE_DB))
ECO_BASE_LEVEL ?= $(notdir $(patsubst %/final/6_final.odb,%,$(ECO_BASE_DB)))
ECO_DIR := build/$(ECO_LEVEL)
ECO_NETS_FILE ?= $(ECO_DIR)/patch/nets.txt
# The new nets and cells are named behind this prefix.
ECO_PREFIX ?= $(ECO_LEVEL)
HELD_ROUNDS ?= 10
HELD_ITERATIONS ?= 20

FUNCTIONAL_ECO_TARGETS := functional-eco-rtl functional-eco-cones functional-eco-patch functional-eco-route \
	functional-eco-gds functional-eco-release-check functional-eco-rerouted

.PHONY: $(FUNCTIONAL_ECO_TARGETS)

ifeq ($(ECO_LEVEL),)
$(FUNCTIONAL_ECO_TARGETS):
	@echo "$@: ECO_LEVEL names no level"
	@exit 1
else ifneq ($(filter dpd_lane redwing_dpd,$(ECO_LEVEL)),)
$(error ECO_LEVEL $(ECO_LEVEL) is a level of the flow, and an ECO needs a level of its own)
else
ECO_RTL := $(addprefix $(ECO_DIR)/,$(TOP_RTL))

functional-eco-rtl: $(ECO_RTL)
functional-eco-cones: $(ECO_DIR)/patch/cones.tcl
functional-eco-patch: $(ECO_DIR)/5_1_patch.odb
functional-eco-route: $(ECO_DIR)/5_2_route.odb
functional-eco-gds: $(ECO_DIR)/final/6_final.gds
functional-eco-release-check: $(ECO_DIR)/reports/release.check

# PATCHED RTL
$(ECO_DIR)/rtl.stamp: $(TOP_RTL) $(ECO_PATCH) FORCE
	$(call stamp)

$(ECO_RTL) &: $(ECO_DIR)/rtl.stamp
	@test -n '$(ECO_PATCH)' || { echo "functional_eco: ECO_PATCH names no patch"; exit 1; }
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)/rtl
	cp $(TOP_RTL) $(ECO_DIR)/rtl/
	cd $(ECO_DIR) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH)

# The flow's synthesis rule runs ORFS with the level's config.mk.
$(ECO_DIR)/synth.stamp: $(ECO_RTL) flow/$(ECO_LEVEL)/config.mk constraints/redwing_dpd_func.sdc FORCE
	$(call stamp,$(DONT_USE))

# CONES
# The register input cones of both syntheses are compared, and the cones of
# the changed and new registers are written out for the patch.
ECO_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(LANE)/final/dpd_lane.lef
ECO_LIBERTY := $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

$(ECO_DIR)/cones.stamp: $(ECO_BASE_NETLIST) $(ECO_DIR)/synth/1_2_yosys.v scripts/eco_cones.py $(LANE)/final/dpd_lane.lef FORCE
	$(call stamp,$(ECO_PREFIX))

$(ECO_DIR)/patch/cones.tcl: $(ECO_DIR)/cones.stamp
	mkdir -p $(ECO_DIR)/patch $(ECO_DIR)/reports $(ECO_DIR)/logs
	python3 scripts/eco_cones.py --top redwing_dpd --prefix $(ECO_PREFIX) --release $(ECO_BASE_NETLIST) \
		--patched $(ECO_DIR)/synth/1_2_yosys.v --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --tcl $@ \
		--report $(ECO_DIR)/reports/5_0_cones.rpt 2>&1 | tee $(ECO_DIR)/logs/5_0_cones.log

# PATCH
# The cones are copied into the base database, and the nets whose pins
# changed are listed for the route.
$(ECO_DIR)/patch.stamp: $(ECO_BASE_DB) $(ECO_DIR)/patch/cones.tcl flow/functional_eco/patch.tcl \
		flow/$(ECO_LEVEL)/settings.tcl $(COMMON_TCL) $(LANE_FINAL_VIEWS) FORCE
	$(call stamp)

$(ECO_DIR)/5_1_patch.odb: $(ECO_DIR)/patch.stamp
	$(call STAGE,$(ECO_LEVEL),$(ECO_BASE_DB),flow/functional_eco/patch.tcl,,CONES=$(ECO_DIR)/patch/cones.tcl \
		NETS_FILE=$(ECO_DIR)/patch/nets.txt LANE_VIEWS=$(LANE)/final)

$(ECO_DIR)/patch/nets.txt: $(ECO_DIR)/5_1_patch.odb
	test -s $@

# ROUTING
# Only the listed nets are routed again, with every other signal net held,
# and their wires are spliced into the patched database.
$(ECO_DIR)/route.stamp: $(ECO_DIR)/5_1_patch.odb $(ECO_NETS_FILE) $(wildcard flow/functional_eco/*) \
		flow/$(ECO_LEVEL)/settings.tcl $(COMMON_TCL) $(LANE)/final/dpd_lane.lef FORCE
	$(call stamp,$(ECO_PREFIX) $(HELD_ROUNDS) $(HELD_ITERATIONS))

$(ECO_DIR)/5_2_route.odb: $(ECO_DIR)/route.stamp
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	LEVEL=$(ECO_LEVEL) PLATFORM_DIR=$(PLATFORM_DIR) REPORTS_DIR=$(ECO_DIR)/reports LANE_VIEWS=$(LANE)/final CORNERS= \
		NET_PREFIX=$(ECO_PREFIX) NETS_FILE=$(ECO_NETS_FILE) INPUT_DB=$(ECO_DIR)/5_1_patch.odb \
		OUTPUT_DB=$(ECO_DIR)/5_2_guides.odb HELD_DEF=$(ECO_DIR)/5_2_guides.def HELD_GUIDES=$(ECO_DIR)/5_2_guides.guide \
		$(OPENROAD) flow/functional_eco/route.tcl 2>&1 | tee $(ECO_DIR)/logs/5_2_guides.log
	PLATFORM_DIR=$(PLATFORM_DIR) LANE_VIEWS=$(LANE)/final OPENROAD='$(OPENROAD)' NETS_FILE=$(ECO_NETS_FILE) \
		flow/functional_eco/held_route.sh $(ECO_LEVEL) $(ECO_DIR) $(HELD_ROUNDS) $(HELD_ITERATIONS) $@ 2>&1 \
		| tee $(ECO_DIR)/logs/5_2_route.log

# GDS
# The flow's rule streams its own two levels. This one holds the lane and the
# SRAMs, and its top cell keeps the module's name.
$(ECO_DIR)/final/6_final.gds: $(ECO_DIR)/final/6_final.odb $(LANE_FINAL_VIEWS) $(LANE)/final/6_final.gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(ECO_DIR)/final/klayout.lyt --reference-dir $(ECO_DIR)/final \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(LANE)/final/dpd_lane.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=redwing_dpd -rd in_def=$(ECO_DIR)/final/6_final.def \
		-rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(LANE)/final/6_final.gds" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_DIR)/final/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_DIR)/logs/6_gds.log

# CHECKS
# The base's own figures, on its final database and parasitics, to set
# beside the ECO's repair rounds.
$(ECO_DIR)/reports/release.check: $(ECO_BASE_DB) $(basename $(ECO_BASE_DB)).spef flow/eco_check.tcl $(LANE_FINAL_VIEWS)
	mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs
	for mode in func shift; do \
		for corner in SS FF; do \
			LEVEL=$(ECO_BASE_LEVEL) PLATFORM_DIR=$(PLATFORM_DIR) INPUT_DB=$(ECO_BASE_DB) SPEF=$(basename $(ECO_BASE_DB)).spef \
			CORNERS=$$corner LANE_VIEWS=$(LANE)/final MODE=$$mode CHECK_FILE=$(ECO_DIR)/reports/release_$${mode}_$$corner.check \
			$(OPENROAD) flow/eco_check.tcl > $(ECO_DIR)/logs/release_check_$${mode}_$$corner.log 2>&1 || exit 1; \
		done; \
	done
	cat $(ECO_DIR)/reports/release_*.check > $@

$(basename $(ECO_BASE_DB)).spef: $(ECO_BASE_DB)
	test -s $@

# Every net whose wiring differs between the base and the ECO's final
# database, by name.
functional-eco-rerouted: $(ECO_DIR)/final/6_final.odb
	mkdir -p $(ECO_DIR)/reports
	BASE_DB=$(ECO_BASE_DB) ECO_DB=$< $(OPENROAD) scripts/rerouted_nets.tcl 2>&1 | tee $(ECO_DIR)/reports/rerouted_nets.rpt
endif
