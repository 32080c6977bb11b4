SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
OPENROAD := openroad -exit -no_init -threads $(THREADS)

LANE := build/dpd_lane
TOP := build/redwing_dpd
# The lane's forwarded clock output, given one combinational arc in its views.
FORWARDED_CLOCK := tx_clk
# The slew in ps of core_clk at the lane's pin at SS, for the lane's clock
# latency that the top's tree is balanced to.
LANE_CLOCK_SLEW := 70
LANE_VIEWS := $(LANE)/abstract/dpd_lane.lef $(foreach corner,SS TT FF,$(LANE)/abstract/dpd_lane_$(corner).lib) $(LANE)/abstract/dpd_lane.clock

LANE_RTL := rtl/dpd_lane.v $(sort $(wildcard rtl/lane_*.v)) rtl/clock_gate.v rtl/clock_mux.v rtl/sync_2ff.v rtl/reset_sync.v
TOP_RTL := $(sort $(wildcard rtl/*.v))

# The platform's own list, and DFFHQx4, which has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: pictures all place lane-synth lane-floorplan lane-pdn lane-global-place lane-spares lane-place lane-abstract \
        top-synth top-floorplan top-pdn top-global-place top-spares top-place lane-cts lane-grt lane-route lane-final \
        top-cts top-grt top-route top-final ci-lane check-floorplan early port-buffers port-buffers-case held-data-case \
        exceptions-case FORCE
.SECONDARY:
.DELETE_ON_ERROR:

all: place

place: lane-place top-place

lane-synth: $(LANE)/synth/1_2_yosys.v
lane-floorplan: $(LANE)/2_1_floorplan.odb
lane-pdn: $(LANE)/2_2_pdn.odb
lane-global-place: $(LANE)/3_1_global_place.odb
lane-spares: $(LANE)/3_1_spares.odb
lane-place: $(LANE)/3_2_place.odb $(LANE)/reports/3_2_place_timing.rpt
lane-abstract: $(LANE_VIEWS)

top-synth: $(TOP)/synth/1_2_yosys.v
top-floorplan: $(TOP)/2_1_floorplan.odb
top-pdn: $(TOP)/2_2_pdn.odb
top-global-place: $(TOP)/3_1_global_place.odb
top-spares: $(TOP)/3_1_spares.odb
top-place: $(TOP)/3_2_place.odb $(TOP)/reports/3_2_place_timing.rpt

# CONTENT STAMPS
# A stage runs again only when the content of its inputs changes. Each stamp
# holds a hash of its inputs and is rewritten only when that hash differs, so
# make sees a new date exactly then.
define stamp
	@mkdir -p $(@D)
	@{ sha1sum $(filter-out FORCE,$^); echo '$(1)'; } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# SYNTHESIS
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1)/orfs \
	RESULTS_DIR=$(CURDIR)/build/$(1)/synth \
	LOG_DIR=$(CURDIR)/build/$(1)/synth/logs \
	REPORTS_DIR=$(CURDIR)/build/$(1)/synth/reports \
	OBJECTS_DIR=$(CURDIR)/build/$(1)/orfs/objects \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(DONT_USE)'

$(LANE)/synth.stamp: $(LANE_RTL) flow/dpd_lane/config.mk constraints/dpd_lane_func.sdc FORCE
	$(call stamp,$(DONT_USE))

$(TOP)/synth.stamp: $(TOP_RTL) flow/redwing_dpd/config.mk constraints/redwing_dpd_func.sdc FORCE
	$(call stamp,$(DONT_USE))

build/%/synth/1_2_yosys.v: build/%/synth.stamp
	rm -rf build/$*/synth build/$*/orfs
	$(call ORFS,$*) do-yosys-canonicalize do-yosys

# PHYSICAL STAGES
# Each stage is one OpenROAD session that reads the database of the stage
# before and writes its own.
STAGE = mkdir -p build/$(1)/logs build/$(1)/reports && \
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) INPUT_DB=$(2) OUTPUT_DB=$@ REPORTS_DIR=build/$(1)/reports CORNERS='$(4)' $(5) \
	$(OPENROAD) $(3) 2>&1 | tee build/$(1)/logs/$(notdir $(basename $@)).log

COMMON_TCL := flow/libraries.tcl flow/wires.tcl flow/constraints.tcl flow/launch.tcl

build/%/floorplan.stamp: build/%/synth/1_2_yosys.v flow/%/floorplan.tcl flow/%/settings.tcl flow/row.tcl flow/scan.tcl $(COMMON_TCL) FORCE
	$(call stamp)

build/%/2_1_floorplan.odb: build/%/floorplan.stamp
	$(call STAGE,$*,,flow/$*/floorplan.tcl)

build/%/pdn.stamp: build/%/2_1_floorplan.odb flow/%/pdn.tcl FORCE
	$(call stamp)

build/%/2_2_pdn.odb: build/%/pdn.stamp
	$(call STAGE,$*,build/$*/2_1_floorplan.odb,flow/$*/pdn.tcl)

build/%/global_place.stamp: build/%/2_2_pdn.odb flow/global_place.tcl flow/%/settings.tcl constraints/%_func.sdc $(COMMON_TCL) FORCE
	$(call stamp)

build/%/3_1_global_place.odb: build/%/global_place.stamp
	$(call STAGE,$*,build/$*/2_2_pdn.odb,flow/global_place.tcl)

# SPARE CELLS
# Spare groups on a grid, after global placement, for detailed placement to
# legalize with the rest.
build/%/spares.stamp: build/%/3_1_global_place.odb flow/spares.tcl flow/spare_plan.tcl flow/%/settings.tcl flow/libraries.tcl FORCE
	$(call stamp)

build/%/3_1_spares.odb: build/%/spares.stamp
	$(call STAGE,$*,build/$*/3_1_global_place.odb,flow/spares.tcl)

build/%/place.stamp: build/%/3_1_spares.odb flow/place.tcl flow/%/settings.tcl constraints/%_func.sdc $(COMMON_TCL) FORCE
	$(call stamp)

build/%/3_2_place.odb: build/%/place.stamp
	$(call STAGE,$*,build/$*/3_1_spares.odb,flow/place.tcl)

# SCAN CHAINS
build/%/scan.stamp: build/%/3_2_place.odb flow/scan_stitch.tcl flow/%/settings.tcl $(COMMON_TCL) FORCE
	$(call stamp)

build/%/3_3_scan.odb: build/%/scan.stamp
	$(call STAGE,$*,build/$*/3_2_place.odb,flow/scan_stitch.tcl)

# CLOCK TREE, ROUTING AND FINISH
# From the clock tree on, each stage loads the slow and the fast corner.
build/%/cts.stamp: build/%/3_3_scan.odb flow/cts.tcl flow/%/settings.tcl constraints/%_func.sdc $(COMMON_TCL) FORCE
	$(call stamp)

build/%/4_cts.odb: build/%/cts.stamp
	$(call STAGE,$*,build/$*/3_3_scan.odb,flow/cts.tcl,SS FF,LANE_VIEWS=$(LANE)/final)

build/%/shift.stamp: build/%/4_cts.odb flow/shift_hold.tcl flow/%/settings.tcl constraints/%_shift.sdc $(COMMON_TCL) FORCE
	$(call stamp)

build/%/4_2_shift_hold.odb: build/%/shift.stamp
	$(call STAGE,$*,build/$*/4_cts.odb,flow/shift_hold.tcl,SS FF,LANE_VIEWS=$(LANE)/final)

build/%/grt.stamp: build/%/4_2_shift_hold.odb flow/global_route.tcl flow/%/settings.tcl constraints/%_func.sdc $(COMMON_TCL) FORCE
	$(call stamp)

build/%/5_1_grt.odb: build/%/grt.stamp
	$(call STAGE,$*,build/$*/4_2_shift_hold.odb,flow/global_route.tcl,SS FF,LANE_VIEWS=$(LANE)/final)

build/%/drt.stamp: build/%/5_1_grt.odb flow/detail_route.tcl flow/%/settings.tcl FORCE
	$(call stamp)

build/%/5_2_route.odb: build/%/drt.stamp
	$(call STAGE,$*,build/$*/5_1_grt.odb,flow/detail_route.tcl,SS FF,LANE_VIEWS=$(LANE)/final)

# Repair rounds on the routed database, each checked on its extraction at
# both corners in both modes.
ECO_ROUNDS := 2

build/%/eco.stamp: build/%/5_2_route.odb flow/eco_rounds.sh flow/eco.tcl flow/eco_check.tcl flow/extract.tcl \
		flow/%/settings.tcl constraints/%_func.sdc constraints/%_shift.sdc $(COMMON_TCL) FORCE
	$(call stamp,$(ECO_ROUNDS))

build/%/5_3_eco.odb: build/%/eco.stamp
	PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD='$(OPENROAD)' CORNERS='SS FF' LANE_VIEWS=$(LANE)/final \
		flow/eco_rounds.sh $* $(ECO_ROUNDS) 2>&1 | tee build/$*/logs/5_3_eco.log

build/%/final.stamp: build/%/5_3_eco.odb flow/final.tcl flow/%/settings.tcl FORCE
	$(call stamp)

build/%/final/6_final.odb: build/%/final.stamp
	mkdir -p build/$*/final
	$(call STAGE,$*,build/$*/5_3_eco.odb,flow/final.tcl,SS,FINAL_DIR=build/$*/final LANE_VIEWS=$(LANE)/final)

# GDS
# The KLayout technology file names the LEFs relative to the DEF's folder, so
# it is written beside the DEF.
build/%/final/6_final.gds: build/%/final/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output build/$*/final/klayout.lyt --reference-dir build/$*/final \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(if $(filter redwing_dpd,$*),$(LANE)/final/dpd_lane.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$* -rd in_def=build/$*/final/6_final.def \
		-rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(if $(filter redwing_dpd,$*),$(LANE)/final/6_final.gds)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=build/$*/final/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee build/$*/logs/6_gds.log

$(TOP)/final/6_final.gds: $(LANE_FINAL_VIEWS) $(LANE)/final/6_final.gds

lane-cts: $(LANE)/4_cts.odb
lane-grt: $(LANE)/5_1_grt.odb
lane-route: $(LANE)/5_2_route.odb
lane-final: $(LANE)/final/6_final.gds
top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_2_route.odb
top-final: $(TOP)/final/6_final.gds

# PLACEMENT REPORT
build/%/reports/3_2_place_timing.rpt: build/%/3_2_place.odb flow/report_timing.tcl flow/%/settings.tcl
	mkdir -p build/$*/reports
	LEVEL=$* PLATFORM_DIR=$(PLATFORM_DIR) INPUT_DB=$< OUTPUT_REPORT=$@ $(OPENROAD) flow/report_timing.tcl 2>&1 | tee build/$*/logs/3_2_place_timing.log

# LANE ABSTRACT
# Views of the placed lane, with a trial clock tree, for starting the top's
# floorplan before the lane is routed (LANE_VIEWS=build/dpd_lane/abstract).
# The top's own flow reads the routed lane's views below.
$(LANE)/abstract.stamp: $(LANE)/3_2_place.odb flow/abstract.tcl scripts/forwarded_clock_arc.py constraints/dpd_lane_func.sdc $(COMMON_TCL) FORCE
	$(call stamp)

# One session for each corner: with several corners loaded, every view would
# get the slow corner's clock to output.
$(LANE_VIEWS) $(LANE)/abstract/dpd_lane.clock_slew &: $(LANE)/abstract.stamp
	mkdir -p $(LANE)/abstract $(LANE)/logs
	for corner in SS TT FF; do \
		CORNER=$$corner LEVEL=dpd_lane PLATFORM_DIR=$(PLATFORM_DIR) INPUT_DB=$(LANE)/3_2_place.odb VIEWS_DIR=$(LANE)/abstract \
		LANE_CLOCK_SLEW=$(LANE_CLOCK_SLEW) \
		$(OPENROAD) flow/abstract.tcl 2>&1 | tee $(LANE)/logs/4_abstract_$$corner.log || exit 1; \
		python3 scripts/forwarded_clock_arc.py $(LANE)/abstract/dpd_lane_$$corner.lib $(FORWARDED_CLOCK) || exit 1; \
	done

# The routed lane's views, from its extracted parasitics, time the top from
# its clock tree on, and the mean clock latency of the lane's registers its
# tree is balanced to.
LANE_FINAL_VIEWS := $(LANE)/final/dpd_lane.lef $(foreach corner,SS TT FF,$(LANE)/final/dpd_lane_$(corner).lib) $(LANE)/final/dpd_lane.clock

# The lane's latency at a range of pin slews at SS and FF, which the top's
# ECO reads, is written with them.
LANE_CLOCK_SLEWS := $(LANE)/final/dpd_lane.clock_slew $(LANE)/final/dpd_lane_FF.clock_slew

$(LANE)/views.stamp: $(LANE)/final/6_final.odb flow/abstract.tcl scripts/forwarded_clock_arc.py FORCE
	$(call stamp)

$(LANE_FINAL_VIEWS) $(LANE_CLOCK_SLEWS) &: $(LANE)/views.stamp
	for corner in SS TT FF; do \
		CORNER=$$corner LEVEL=dpd_lane PLATFORM_DIR=$(PLATFORM_DIR) INPUT_DB=$(LANE)/final/6_final.odb \
		SPEF=$(LANE)/final/6_final.spef VIEWS_DIR=$(LANE)/final LANE_CLOCK_SLEW=$(LANE_CLOCK_SLEW) \
		$(OPENROAD) flow/abstract.tcl 2>&1 | tee $(LANE)/logs/6_abstract_$$corner.log || exit 1; \
		python3 scripts/forwarded_clock_arc.py $(LANE)/final/dpd_lane_$$corner.lib $(FORWARDED_CLOCK) || exit 1; \
	done

# The top is floorplanned and placed with the routed lane's LEF, the one that
# its GDS is streamed with and sign-off reads.
$(TOP)/floorplan.stamp: $(LANE_FINAL_VIEWS)

$(TOP)/cts.stamp: $(LANE_FINAL_VIEWS) flow/redwing_dpd/clock_trunk.tcl flow/redwing_dpd/clock_balance.tcl flow/redwing_dpd/clock_aim.tcl \
	flow/redwing_dpd/clock_reach.tcl
$(TOP)/grt.stamp: flow/redwing_dpd/clock_trim.tcl flow/redwing_dpd/clock_aim.tcl
$(TOP)/eco.stamp: $(LANE_FINAL_VIEWS) $(LANE_CLOCK_SLEWS) flow/redwing_dpd/eco_clock.tcl flow/redwing_dpd/eco_clock_trim.tcl \
	flow/redwing_dpd/eco_clock_check.tcl flow/redwing_dpd/clock_aim.tcl flow/redwing_dpd/clock_reach.tcl flow/redwing_dpd/eco_route.tcl \
	flow/redwing_dpd/eco_shift_hold.tcl flow/redwing_dpd/eco_shift_slack.tcl

# CHECKS
check-floorplan: $(LANE)/3_3_scan.odb $(TOP)/3_3_scan.odb
	LEVEL=dpd_lane PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=$(LANE)/3_3_scan.odb $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=redwing_dpd PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=$(TOP)/3_3_scan.odb $(OPENROAD) scripts/check_floorplan.tcl

# The lane through global placement, with its constraints, supplies and
# floorplan held to their targets.
ci-lane: $(LANE)/3_1_global_place.odb
	LEVEL=dpd_lane PLATFORM_DIR=$(PLATFORM_DIR) INPUT_DB=$< $(OPENROAD) flow/ci_checks.tcl
	LEVEL=dpd_lane PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

early: $(LANE)/3_2_place.odb $(TOP)/3_2_place.odb
	signoff run signoff/dpd_lane.toml --early $(LANE)/3_2_place.odb --out $(LANE)/early
	signoff run signoff/redwing_dpd.toml --early $(TOP)/3_2_place.odb --out $(TOP)/early

FORCE:

# LAYOUT PICTURES
# Small pictures of the placed levels for the run records and the README.
runs/%_placed.png: build/%/3_2_place.odb scripts/layout_picture.tcl scripts/layout_picture.py
	PICTURE_DB=$< PICTURE_BOXES=build/$*/picture.boxes openroad -no_init -exit scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/$*/picture.boxes $@ $(if $(filter redwing_dpd%,$*),900,260)

runs/%_routed.png: build/%/final/6_final.odb scripts/layout_picture.tcl scripts/layout_picture.py
	PICTURE_DB=$< PICTURE_BOXES=build/$*/routed_picture.boxes openroad -no_init -exit scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/$*/routed_picture.boxes $@ $(if $(filter redwing_dpd%,$*),900,260)

pictures: runs/dpd_lane_placed.png runs/redwing_dpd_placed.png runs/dpd_lane_routed.png runs/redwing_dpd_routed.png

include ci.mk
include spares.mk
include handoff.mk
include functional_eco.mk
include metal_eco.mk

# SIGN-OFF
# Both levels are built from the RTL to GDS, signed off by the signoff
# command, and held by the project's own scripts to the targets that the
# command does not measure, each on the level's final database. A failing
# step does not stop the others, and any failure fails the target.
# The lane is signed off while the top's flow runs beside it, so it takes
# fewer cores. The second pass names the top's sign-off first, so that it
# starts as soon as the top's GDS is written and the own checks share the
# other job. SIGNOFF_FLAGS passes --record or --release.
SIGNED_TOP ?= $(TOP)
SIGNOFF_LANE_JOBS ?= 4
SIGNOFF_FLAGS ?=
LANE_SIGNOFF := build/signoff/dpd_lane/report.json
OWN_CHECKS := check-final slvt-share lane-utilization reset-four-state scan-shift port-buffers \
	flat-func-SS flat-func-FF flat-shift-SS flat-shift-FF view-windows-SS view-windows-FF spares spare-lists
SIGNOFF_CHECKS := signoff-lane signoff-top $(OWN_CHECKS)

.PHONY: signoff $(SIGNOFF_CHECKS)
signoff:
	status=0; \
	$(MAKE) -k signoff-lane $(SIGNED_TOP)/final/6_final.gds || status=1; \
	$(MAKE) -k signoff-top $(OWN_CHECKS) || status=1; \
	exit $$status

signoff-lane: $(LANE)/final/6_final.gds
	signoff run signoff/dpd_lane.toml -j $(SIGNOFF_LANE_JOBS) $(SIGNOFF_FLAGS)

# The top's check of levels reads the lane's last sign-off.
$(LANE_SIGNOFF): | $(LANE)/final/6_final.gds
	signoff run signoff/dpd_lane.toml -j $(SIGNOFF_LANE_JOBS) $(SIGNOFF_FLAGS)

signoff-top: $(TOP)/final/6_final.gds $(LANE_FINAL_VIEWS) | $(LANE_SIGNOFF)
	signoff run signoff/redwing_dpd.toml -j $(THREADS) $(SIGNOFF_FLAGS)

check-final: $(LANE)/final/6_final.odb $(SIGNED_TOP)/final/6_final.odb
	LEVEL=dpd_lane PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=$(LANE)/final/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=redwing_dpd PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=$(SIGNED_TOP)/final/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl

slvt-share: $(LANE)/final/6_final.odb $(SIGNED_TOP)/final/6_final.odb
	CHECK_DB=$(LANE)/final/6_final.odb $(OPENROAD) scripts/slvt_share.tcl
	CHECK_DB=$(SIGNED_TOP)/final/6_final.odb $(OPENROAD) scripts/slvt_share.tcl

# The target is the lane's starting utilization, so it is read at the
# floorplan, before placement adds buffers.
lane-utilization: $(LANE)/2_2_pdn.odb
	CHECK_DB=$< $(OPENROAD) scripts/lane_utilization.tcl

reset-four-state: $(LANE)/final/6_final.odb $(SIGNED_TOP)/final/6_final.odb
	PLATFORM_DIR=$(PLATFORM_DIR) FOUR_STATE_DIR=build/four_state/dpd_lane tclsh scripts/reset_four_state.tcl dpd_lane $(LANE)/final/6_final.v
	PLATFORM_DIR=$(PLATFORM_DIR) FOUR_STATE_DIR=build/four_state/redwing_dpd tclsh scripts/reset_four_state.tcl redwing_dpd $(SIGNED_TOP)/final/6_final.v $(LANE)/final/6_final.v

scan-shift: $(LANE)/final/6_final.odb $(SIGNED_TOP)/final/6_final.odb
	python3 scripts/scan_shift.py --top dpd_lane --work build/scan_shift/dpd_lane $(LANE)/final/6_final.v
	python3 scripts/scan_shift.py --top redwing_dpd --work build/scan_shift/redwing_dpd $(SIGNED_TOP)/final/6_final.v $(LANE)/final/6_final.v \
		--model tb/fakeram_256x64.v --model tb/fakeram_256x128.v

# Sign-off reads each lane as a hardened block, so the receive and transmit
# ports meet no cell there; this check follows them into the lane's netlist.
port-buffers: $(LANE)/final/6_final.odb $(SIGNED_TOP)/final/6_final.odb
	NETLISTS="$(LANE)/final/6_final.v $(SIGNED_TOP)/final/6_final.v" TOP=redwing_dpd SDC=constraints/redwing_dpd_func.sdc \
		PLATFORM_DIR=$(PLATFORM_DIR) sta -no_splash -exit scripts/port_buffers.tcl < /dev/null 2>&1 | tee build/port_buffers.log

# The same check on its bad input must fail on exactly the three bad ports.
port-buffers-case:
	! NETLISTS=tests/cases/port_buffers_bad.v TOP=port_buffers_bad SDC=tests/cases/port_buffers_bad.sdc \
		PLATFORM_DIR=$(PLATFORM_DIR) sta -no_splash -exit scripts/port_buffers.tcl < /dev/null > build/port_buffers_case.log 2>&1
	grep -q '^RESULT port_buffers 5 3 FAIL$$' build/port_buffers_case.log
	test "$$(grep -c '^FAIL ' build/port_buffers_case.log)" -eq 3

# The proof behind the flat session's shift-mode false paths on the receive
# inputs, on its bad input, must list exactly the three bad ports.
held-data-case:
	mkdir -p build
	PLATFORM_DIR=$(PLATFORM_DIR) sta -no_splash -exit scripts/held_data_case.tcl < /dev/null 2>&1 | tee build/held_data_case.log
	grep -q '^RESULT unheld_data_ends listed {d_out d_plain d_unheld}$$' build/held_data_case.log

# The exception notes of the hand-off, on their bad input, must name exactly
# the two exceptions that have no reason.
exceptions-case:
	mkdir -p build
	! python3 scripts/handoff_exceptions.py tests/cases/exceptions_bad.sdc build/exceptions_case.txt > build/exceptions_case.log 2>&1
	cat build/exceptions_case.log
	test ! -e build/exceptions_case.txt
	grep -q '^handoff_exceptions: tests/cases/exceptions_bad.sdc:5: set_case_analysis has no reason' build/exceptions_case.log
	grep -q '^handoff_exceptions: tests/cases/exceptions_bad.sdc:12: set_max_delay has no reason' build/exceptions_case.log
	test "$$(grep -c 'has no reason' build/exceptions_case.log)" -eq 2

FLAT_INPUTS = TOP_NETLIST=$(SIGNED_TOP)/final/6_final.v LANE_NETLIST=$(LANE)/final/6_final.v \
	TOP_SPEF=$(SIGNED_TOP)/final/6_final.spef LANE_SPEF=$(LANE)/final/6_final.spef \
	LANE_LIB_DIR=$(LANE)/final REPORT_DIR=build/flat PLATFORM_DIR=$(PLATFORM_DIR)

FLAT_CHECKS := flat-func-SS flat-func-FF flat-shift-SS flat-shift-FF

$(FLAT_CHECKS): flat-%: $(LANE)/final/6_final.odb $(SIGNED_TOP)/final/6_final.odb
	mkdir -p build/flat
	$(FLAT_INPUTS) MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
		sta -no_splash -exit scripts/flat_checks.tcl < /dev/null 2>&1 | tee build/flat/flat_$*.log

# The transmit and receive windows of every lane on the lane's timing view,
# as the top's sign-off sees them.
VIEW_WINDOWS := view-windows-SS view-windows-FF

$(VIEW_WINDOWS): view-windows-%: $(SIGNED_TOP)/final/6_final.odb $(LANE_FINAL_VIEWS)
	mkdir -p build/view_windows
	CORNER=$* LEVEL=redwing_dpd PLATFORM_DIR=$(PLATFORM_DIR) LANE_VIEWS=$(LANE)/final TOP_DB=$(SIGNED_TOP)/final/6_final.odb \
		TOP_SPEF=$(SIGNED_TOP)/final/6_final.spef REPORT_DIR=build/view_windows \
		$(OPENROAD) scripts/view_windows.tcl 2>&1 | tee build/view_windows/view_windows_$*.log
