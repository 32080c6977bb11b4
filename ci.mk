# CONTINUOUS INTEGRATION
# The checks of every landing, side by side within the machine's 15 cores. Each
# check writes its verdict to build/ci/NAME.result, and a check with no verdict
# counts as failed.
CI_DIR := build/ci
CI_CHECKS := model top-bench lane-bench lane-flow top-early port-case held-case exceptions-case eco-bench eco-frozen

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

# The release 1.2 ECO: its patched RTL and bench under the ECO's own
# configuration, and its new bench run on release 1.1's RTL, which must fail
# there at k = -1 alone.
ECO_BENCH_CHECKS := lock,design,bench

ci-eco-bench:
	$(call ci_check,eco-bench,$(MAKE) --no-print-directory eco-sources && signoff run signoff/redwing_dpd_eco1.toml --only $(ECO_BENCH_CHECKS) -j 3 --out $(CI_DIR)/eco)

ci-eco-frozen:
	$(call ci_check,eco-frozen,$(MAKE) --no-print-directory eco-bench-frozen)
