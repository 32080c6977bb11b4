# SPARE CELLS
# The spare check on both final databases, with the spares held by placement.
# A top with a metal-only ECO is checked and listed from its own folder with
# the ECO's wiring file, which names the spares that it uses. Both are set
# before this file is read, since the rules' prerequisites name them.
SPARES_TOP ?= $(TOP)
SPARES_TOP_WIRING ?=

.PHONY: spares spares-case spares-used-case spares-placed spare-lists
spares: $(LANE)/final/6_final.odb $(SPARES_TOP)/final/6_final.odb $(SPARES_TOP_WIRING)
	mkdir -p build/spares
	LEVEL=dpd_lane SPARES_HELD=1 PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=$(LANE)/final/6_final.odb \
		$(OPENROAD) scripts/spare_check.tcl 2>&1 | tee build/spares/dpd_lane.log
	LEVEL=redwing_dpd SPARES_HELD=1 SPARES_WIRING=$(SPARES_TOP_WIRING) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=$(SPARES_TOP)/final/6_final.odb \
		$(OPENROAD) scripts/spare_check.tcl 2>&1 | tee build/spares/redwing_dpd.log

# The check on its bad input must fail on exactly the used inverter and the
# group off its grid point.
spares-case: $(LANE)/3_1_spares.odb
	mkdir -p build/spares
	LEVEL=dpd_lane INPUT_DB=$< OUTPUT_DB=build/spares/spare_bad.odb \
		$(OPENROAD) tests/cases/spare_bad.tcl 2>&1 | tee build/spares/spare_bad.log
	! LEVEL=dpd_lane PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=build/spares/spare_bad.odb \
		$(OPENROAD) scripts/spare_check.tcl > build/spares/spares_case.log 2>&1
	cat build/spares/spares_case.log
	grep -q '^RESULT spare_share dpd_lane .* PASS$$' build/spares/spares_case.log
	grep -q '^RESULT spare_distance dpd_lane .* PASS$$' build/spares/spares_case.log
	grep -q '^RESULT spare_ties dpd_lane [0-9]* 0 PASS$$' build/spares/spares_case.log
	grep -q '^RESULT spare_outputs dpd_lane [0-9]* 1 FAIL$$' build/spares/spares_case.log
	grep -q '^RESULT spare_flops dpd_lane [0-9]* 0 PASS$$' build/spares/spares_case.log
	grep -q '^RESULT spare_grid dpd_lane [0-9]* 1 FAIL$$' build/spares/spares_case.log
	grep -q '^FAIL spare_outputs spare_c1_r2_inv0 drives ' build/spares/spares_case.log
	grep -q '^FAIL spare_grid spare_c3_r5 centre ' build/spares/spares_case.log
	test "$$(grep -c '^FAIL ' build/spares/spares_case.log)" -eq 2
	grep -q '^RESULT spare_check dpd_lane FAIL$$' build/spares/spares_case.log

# The edit wires a buffer and an inverter into the lane's spare stage. The
# check passes with the edit's own wiring file, and fails on exactly the
# inverter that the bad file leaves out and the one it names that the edit
# left tied. The list marks the two spares that the edit used.
spares-used-case: $(LANE)/3_1_spares.odb
	mkdir -p build/spares_used
	rm -f build/spares_used/spare_used.odb
	INPUT_DB=$< WIRING_FILE=tests/cases/spare_used_edit.txt NET_PREFIX=spare_used_case \
		NETS_FILE=build/spares_used/touched_nets.txt REPORTS_DIR=build/spares_used OUTPUT_DB=build/spares_used/spare_used.odb \
		$(OPENROAD) flow/functional_eco/spare_wire.tcl 2>&1 | tee build/spares_used/spare_used_edit.log
	LEVEL=dpd_lane SPARES_WIRING=tests/cases/spare_used_edit.txt PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=build/spares_used/spare_used.odb \
		$(OPENROAD) scripts/spare_check.tcl 2>&1 | tee build/spares_used/spares_used_pass.log
	grep -q '^RESULT spare_wiring dpd_lane 2 0 PASS$$' build/spares_used/spares_used_pass.log
	! LEVEL=dpd_lane SPARES_WIRING=tests/cases/spare_used_bad.txt PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=build/spares_used/spare_used.odb \
		$(OPENROAD) scripts/spare_check.tcl > build/spares_used/spares_used_case.log 2>&1
	cat build/spares_used/spares_used_case.log
	grep -q '^RESULT spare_share dpd_lane .* PASS$$' build/spares_used/spares_used_case.log
	grep -q '^RESULT spare_used dpd_lane spare_c1_r2_inv1 inv FAIL$$' build/spares_used/spares_used_case.log
	grep -q '^RESULT spare_used dpd_lane spare_c3_r3_buf buf PASS$$' build/spares_used/spares_used_case.log
	grep -q '^RESULT spare_free dpd_lane inv 79$$' build/spares_used/spares_used_case.log
	grep -q '^RESULT spare_free dpd_lane buf 39$$' build/spares_used/spares_used_case.log
	grep -q '^RESULT spare_wiring dpd_lane 2 1 FAIL$$' build/spares_used/spares_used_case.log
	grep -q '^RESULT spare_distance dpd_lane [0-9.]*$$' build/spares_used/spares_used_case.log
	grep -q '^RESULT spare_distance_buf dpd_lane [0-9.]*$$' build/spares_used/spares_used_case.log
	grep -q '^RESULT spare_ties dpd_lane [0-9]* 1 FAIL$$' build/spares_used/spares_used_case.log
	grep -q '^RESULT spare_outputs dpd_lane [0-9]* 1 FAIL$$' build/spares_used/spares_used_case.log
	grep -q '^RESULT spare_flops dpd_lane [0-9]* 0 PASS$$' build/spares_used/spares_used_case.log
	grep -q '^RESULT spare_grid dpd_lane [0-9]* 0 PASS$$' build/spares_used/spares_used_case.log
	grep -q '^FAIL spare_wiring spare_c1_r2_inv1 is still tied: ' build/spares_used/spares_used_case.log
	grep -q '^FAIL spare_ties spare_c3_r3_inv0/A is on spare_used_case_buffered, not spare_c3_r3_low$$' build/spares_used/spares_used_case.log
	grep -q '^FAIL spare_outputs spare_c3_r3_inv0 drives ' build/spares_used/spares_used_case.log
	test "$$(grep -c '^FAIL ' build/spares_used/spares_used_case.log)" -eq 3
	grep -q '^RESULT spare_check dpd_lane FAIL$$' build/spares_used/spares_used_case.log
	SPARES_WIRING=tests/cases/spare_used_edit.txt INPUT_DB=build/spares_used/spare_used.odb SPARE_LIST=build/spares_used/spare_used.csv \
		$(OPENROAD) scripts/spare_list.tcl
	test "$$(grep -c ',spare_used_edit$$' build/spares_used/spare_used.csv)" -eq 2
	grep -q '^spare_c3_r3_inv0,.*,spare_used_edit$$' build/spares_used/spare_used.csv

# After global placement every group stands exactly on its grid point, and
# placement does not hold the spares yet.
spares-placed: $(LANE)/3_1_spares.odb
	mkdir -p build/spares
	LEVEL=dpd_lane PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=$< \
		$(OPENROAD) scripts/spare_check.tcl 2>&1 | tee build/spares/dpd_lane_placed.log

spare-lists: $(LANE)/final/dpd_lane_spares.csv $(SPARES_TOP)/final/redwing_dpd_spares.csv

$(LANE)/final/dpd_lane_spares.csv: $(LANE)/final/6_final.odb scripts/spare_list.tcl
	INPUT_DB=$< SPARE_LIST=$@ $(OPENROAD) scripts/spare_list.tcl

$(SPARES_TOP)/final/redwing_dpd_spares.csv: $(SPARES_TOP)/final/6_final.odb scripts/spare_list.tcl $(SPARES_TOP_WIRING)
	SPARES_WIRING=$(SPARES_TOP_WIRING) INPUT_DB=$< SPARE_LIST=$@ $(OPENROAD) scripts/spare_list.tcl
