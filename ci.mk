# CONTINUOUS INTEGRATION
# The checks of every landing, side by side within the machine's 15 cores. Each
# check writes its verdict to build/ci/NAME.result, and a check with no verdict
# counts as failed.
CI_DIR := build/ci
CI_CHECKS := model top-bench lane-bench lane-flow top-early port-case held-case exceptions-case spares-case

.PHONY: ci $(addprefix ci-,$(CI_CHECKS))

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	-$(MAKE) --no-print-directory -k -j $(words $(CI_CHECKS)) $(addprefix ci-,$(CI_CHECKS))
	python3 scripts/ci_summary.py $(CI_DIR) $(CI_CHECKS)

# One check: run the recipe, log it, and record PASS or FAIL.
define ci_check
	@mkdir -p $(CI_DIR)
	@echo "ci: $(1) started"
	@if ( $(2) ) > $(CI_DIR)/$(1).log 2>&1; then echo PASS > $(CI_DIR)/$(1).result; else echo FAIL > $(CI_DIR)/$(1).result; fi
	@echo "ci: $(1) $$(cat $(CI_DIR)/$(1).result)"
endef

# The port buffer check on its bad input, which it must fail.
ci-port-case:
	$(call ci_check,port-case,$(MAKE) --no-print-directory port-buffers-case)

# The proof of the flat shift-mode false paths on its bad input.
ci-held-case:
	$(call ci_check,held-case,$(MAKE) --no-print-directory held-data-case)

# The hand-off's exception notes on their bad input.
ci-exceptions-case:
	$(call ci_check,exceptions-case,$(MAKE) --no-print-directory exceptions-case)

ci-model:
	$(call ci_check,model,python3 -m unittest discover -s model -v)

# Bench, mutants and coverage of the top, with every lane tested in place.
TOP_BENCH_CHECKS := lock,design,bench,coverage,mutants
LANE_BENCH_CHECKS := lock,design,bench

ci-top-bench:
	$(call ci_check,top-bench,signoff run signoff/redwing_dpd.toml --only $(TOP_BENCH_CHECKS) -j 5 --out $(CI_DIR)/top)

ci-lane-bench:
	$(call ci_check,lane-bench,signoff run signoff/dpd_lane.toml --only $(LANE_BENCH_CHECKS) -j 2 --out $(CI_DIR)/lane)

# The lane from synthesis through global placement, held to its constraints,
# supplies and floorplan targets, then the early sign-off on that database.
ci-lane-flow:
	$(call ci_check,lane-flow,$(MAKE) --no-print-directory ci-lane THREADS=6 && signoff run signoff/dpd_lane.toml --early $(LANE)/3_1_global_place.odb --out $(CI_DIR)/lane-early)

# The top is not placed in CI: its early sign-off reads the synthesized netlist.
ci-top-early:
	$(call ci_check,top-early,$(MAKE) --no-print-directory top-synth THREADS=1 && signoff run signoff/redwing_dpd.toml --early $(TOP)/synth/1_2_yosys.v --out $(CI_DIR)/top-early)

# The spare check on its two bad inputs, then on the lane's spare stage, and
# the metal-only ECO's edit on its two bad inputs. Making
# that stage walks the lane's stamps from synthesis on, in the build folder
# that ci-lane-flow writes, so this check starts once that one has ended and
# finds the global placement built.
ci-spares-case: ci-lane-flow
	$(call ci_check,spares-case,$(MAKE) --no-print-directory spares-case spares-used-case spares-placed metal-eco-case METAL_ECO_CASE_DB=$(LANE)/3_1_spares.odb THREADS=4)
