# RELEASE 1.2 ECO
# The top of release 1.1 is frozen, so make still rebuilds its database. The
# functional change is a patch in eco/, applied to a copy of the RTL, and the
# layout change is a script on the release's final database.
ECO_PATCH := eco/command_taken.patch
ECO_RTL := $(addprefix $(ECO)/,$(TOP_RTL))

.PHONY: eco-rtl eco-synth eco-sources
eco-rtl: $(ECO_RTL)
eco-synth: $(ECO)/synth/1_2_yosys.v

# The sources that the ECO's sign-off configuration names.
eco-sources: $(ECO_RTL) $(ECO)/tb/redwing_dpd_tb.sv

# PATCHED RTL
$(ECO)/rtl.stamp: $(TOP_RTL) $(ECO_PATCH) FORCE
	$(call stamp)

$(ECO_RTL) &: $(ECO)/rtl.stamp
	rm -rf $(ECO)/rtl
	mkdir -p $(ECO)/rtl
	cp $(TOP_RTL) $(ECO)/rtl/
	cd $(ECO) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH)

# SYNTHESIS
# The generic rule runs ORFS with flow/redwing_dpd_eco1/config.mk, which is the
# top's own with the patched sources.
$(ECO)/synth.stamp: $(ECO_RTL) flow/redwing_dpd_eco1/config.mk flow/redwing_dpd/config.mk constraints/redwing_dpd_func.sdc FORCE
	$(call stamp,$(DONT_USE))

# FUNCTIONAL PATCH
# The register input cones of both syntheses are compared, and the cones of
# the changed and new registers are copied into the release's final database.
ECO_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(LANE)/final/dpd_lane.lef
ECO_LIBERTY := $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

$(ECO)/cones.stamp: $(TOP)/synth/1_2_yosys.v $(ECO)/synth/1_2_yosys.v scripts/eco_cones.py $(LANE)/final/dpd_lane.lef FORCE
	$(call stamp)

$(ECO)/patch/cones.tcl: $(ECO)/cones.stamp
	mkdir -p $(ECO)/patch $(ECO)/reports $(ECO)/logs
	python3 scripts/eco_cones.py --top redwing_dpd --release $(TOP)/synth/1_2_yosys.v --patched $(ECO)/synth/1_2_yosys.v \
		--lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --tcl $@ --report $(ECO)/reports/5_0_cones.rpt 2>&1 | tee $(ECO)/logs/5_0_cones.log

$(ECO)/patch.stamp: $(TOP)/final/6_final.odb $(ECO)/patch/cones.tcl flow/eco1/patch.tcl flow/redwing_dpd_eco1/settings.tcl \
		flow/redwing_dpd/settings.tcl constraints/redwing_dpd_func.sdc $(COMMON_TCL) $(LANE_FINAL_VIEWS) FORCE
	$(call stamp)

$(ECO)/5_1_patch.odb $(ECO)/patch/nets.txt &: $(ECO)/patch.stamp
	$(call STAGE,redwing_dpd_eco1,$(TOP)/final/6_final.odb,flow/eco1/patch.tcl,,CONES=$(ECO)/patch/cones.tcl NETS_FILE=$(ECO)/patch/nets.txt LANE_VIEWS=$(LANE)/final)

# ROUTING
# Only the nets whose pins changed are routed again. The global route and the
# fill run on the patched database (route.tcl). The detailed route runs in
# scratch sessions with every other signal net held as special wiring
# (held_route.sh, held_route.tcl), and the splice copies the routed nets'
# wires into the patched database (splice.tcl), so no other wire moves. A round
# that ends with markers, the router's or new ones where the splice landed,
# releases the held nets that they name to the next.
HELD_ROUNDS := 10
HELD_ITERATIONS := 20
$(ECO)/route.stamp: $(ECO)/5_1_patch.odb $(ECO)/patch/nets.txt flow/eco1/route.tcl flow/eco1/held_route.sh \
		flow/eco1/held_route.tcl flow/eco1/splice.tcl flow/eco1/region_check.tcl flow/redwing_dpd_eco1/settings.tcl \
		flow/redwing_dpd/settings.tcl $(COMMON_TCL) $(LANE)/final/dpd_lane.lef FORCE
	$(call stamp,$(HELD_ROUNDS) $(HELD_ITERATIONS))

$(ECO)/5_2_route.odb: $(ECO)/route.stamp
	mkdir -p $(ECO)/logs $(ECO)/reports
	LEVEL=redwing_dpd_eco1 PLATFORM_DIR=$(PLATFORM_DIR) REPORTS_DIR=$(ECO)/reports LANE_VIEWS=$(LANE)/final CORNERS= \
		NETS_FILE=$(ECO)/patch/nets.txt INPUT_DB=$(ECO)/5_1_patch.odb OUTPUT_DB=$(ECO)/5_2_guides.odb \
		HELD_DEF=$(ECO)/5_2_guides.def HELD_GUIDES=$(ECO)/5_2_guides.guide \
		$(OPENROAD) flow/eco1/route.tcl 2>&1 | tee $(ECO)/logs/5_2_guides.log
	PLATFORM_DIR=$(PLATFORM_DIR) LANE_VIEWS=$(LANE)/final OPENROAD='$(OPENROAD)' \
		flow/eco1/held_route.sh redwing_dpd_eco1 $(ECO) $(HELD_ROUNDS) $(HELD_ITERATIONS) $@ 2>&1 | tee $(ECO)/logs/5_2_route.log

# TIMING
# The base flow's rounds check the extraction at both corners in both modes,
# and repair only if a check misses. The level has no clock trim, so the
# released clock tree stays as it is.
$(ECO)/eco.stamp: $(ECO)/5_2_route.odb flow/eco_rounds.sh flow/eco.tcl flow/eco_check.tcl flow/extract.tcl \
		flow/redwing_dpd_eco1/settings.tcl flow/redwing_dpd/settings.tcl constraints/redwing_dpd_eco1_func.sdc \
		constraints/redwing_dpd_eco1_shift.sdc $(COMMON_TCL) $(LANE_FINAL_VIEWS) FORCE
	$(call stamp,$(ECO_ROUNDS))

$(ECO)/5_3_eco.odb: $(ECO)/eco.stamp
	PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD='$(OPENROAD)' CORNERS='SS FF' LANE_VIEWS=$(LANE)/final \
		flow/eco_rounds.sh redwing_dpd_eco1 $(ECO_ROUNDS) 2>&1 | tee $(ECO)/logs/5_3_eco.log

# The release's own figures, on its final database and parasitics.
$(ECO)/reports/release.check: $(TOP)/final/6_final.odb $(TOP)/final/6_final.spef flow/eco_check.tcl $(LANE_FINAL_VIEWS)
	mkdir -p $(ECO)/reports $(ECO)/logs
	for mode in func shift; do \
		for corner in SS FF; do \
			LEVEL=redwing_dpd PLATFORM_DIR=$(PLATFORM_DIR) INPUT_DB=$(TOP)/final/6_final.odb SPEF=$(TOP)/final/6_final.spef \
			CORNERS=$$corner LANE_VIEWS=$(LANE)/final MODE=$$mode CHECK_FILE=$(ECO)/reports/release_$${mode}_$$corner.check \
			$(OPENROAD) flow/eco_check.tcl > $(ECO)/logs/release_check_$${mode}_$$corner.log 2>&1 || exit 1; \
		done; \
	done
	cat $(ECO)/reports/release_*.check > $@

# FINISH
$(ECO)/final.stamp: $(ECO)/5_3_eco.odb flow/final.tcl flow/redwing_dpd_eco1/settings.tcl flow/redwing_dpd/settings.tcl FORCE
	$(call stamp)

$(ECO)/final/6_final.odb: $(ECO)/final.stamp
	mkdir -p $(ECO)/final
	$(call STAGE,redwing_dpd_eco1,$(ECO)/5_3_eco.odb,flow/final.tcl,SS,FINAL_DIR=$(ECO)/final LANE_VIEWS=$(LANE)/final)

# The level holds the lane and the SRAMs, whose LEFs and GDS join the
# stream. The top cell keeps the module's name.
$(ECO)/final/6_final.gds: $(ECO)/final/6_final.odb $(LANE_FINAL_VIEWS) $(LANE)/final/6_final.gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(ECO)/final/klayout.lyt --reference-dir $(ECO)/final \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(LANE)/final/dpd_lane.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=redwing_dpd -rd in_def=$(ECO)/final/6_final.def \
		-rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(LANE)/final/6_final.gds" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO)/final/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO)/logs/6_gds.log

.PHONY: eco-patch eco-route eco-final eco-release-check
eco-patch: $(ECO)/5_1_patch.odb
eco-route: $(ECO)/5_2_route.odb
eco-final: $(ECO)/final/6_final.gds
eco-release-check: $(ECO)/reports/release.check
