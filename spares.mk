# SPARE CELLS
# The spare check on both final databases, with the spares held by placement.
.PHONY: spares spares-case spares-placed spare-lists
spares: $(LANE)/final/6_final.odb $(TOP)/final/6_final.odb
	mkdir -p build/spares
	LEVEL=dpd_lane SPARES_HELD=1 PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=$(LANE)/final/6_final.odb \
		$(OPENROAD) scripts/spare_check.tcl 2>&1 | tee build/spares/dpd_lane.log
	LEVEL=redwing_dpd SPARES_HELD=1 PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=$(TOP)/final/6_final.odb \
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

# After global placement every group stands exactly on its grid point, and
# placement does not hold the spares yet.
spares-placed: $(LANE)/3_1_spares.odb
	mkdir -p build/spares
	LEVEL=dpd_lane PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=$< \
		$(OPENROAD) scripts/spare_check.tcl 2>&1 | tee build/spares/dpd_lane_placed.log

spare-lists: $(LANE)/final/dpd_lane_spares.csv $(TOP)/final/redwing_dpd_spares.csv

$(LANE)/final/dpd_lane_spares.csv: $(LANE)/final/6_final.odb scripts/spare_list.tcl
	INPUT_DB=$< SPARE_LIST=$@ $(OPENROAD) scripts/spare_list.tcl

$(TOP)/final/redwing_dpd_spares.csv: $(TOP)/final/6_final.odb scripts/spare_list.tcl
	INPUT_DB=$< SPARE_LIST=$@ $(OPENROAD) scripts/spare_list.tcl
