# RELEASE 2.1 BENCH
# The bench copy is release 2.0's bench with the checks of the latch fix. In
# command_reset an UPDATE dropped at k = -1 must leave P_LATCHED as it was,
# both after a cfg reset and over an earlier latch, and the next taken UPDATE
# must weight its own configuration. In restart a BUF_RESTART meets the core
# reset at every k. The design file already holds the twelve runs that
# sign-off allows, so the checks extend those two runs.
METAL1_BENCH_PATCH := eco/metal1_bench.patch
METAL1_BENCH := $(METAL1)/tb/redwing_dpd_tb.sv

$(METAL1)/tb/bench.stamp: tb/redwing_dpd_tb.sv $(METAL1_BENCH_PATCH) FORCE
	$(call stamp)

# GNU patch will not write through a symbolic link, which build/ is, so the
# copy goes through standard output.
$(METAL1_BENCH): $(METAL1)/tb/bench.stamp
	patch --quiet --fuzz=0 --no-backup-if-mismatch --reject-file=- --output=- tb/redwing_dpd_tb.sv $(METAL1_BENCH_PATCH) > $@

# BENCH BUILDS
# Both builds use sign-off's Verilator options and the runs of the ECO's
# design file, once on release 2.0's RTL and once on the patched copy.
ECO_BENCH_FROZEN := build/eco_bench_frozen
ECO_BENCH_PATCHED := build/eco_bench_patched
ECO_BENCH_JOBS ?= 4
ECO_BENCH_PERIOD := 0.90422
ECO_BENCH_MODELS := tb/fakeram_256x64.v tb/fakeram_256x128.v
ECO_BENCH_RUNS := $(shell sed -n 's/^ *"+test=\([a-z_]*\)",\{0,1\}$$/\1/p' designs/redwing_dpd_metal1.json)
ECO_BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	-Wno-TIMESCALEMOD -Wno-ZERODLY --top-module redwing_dpd_tb --x-initial unique --x-assign unique \
	--output-split-cfuncs 1000 --output-groups 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: eco-bench-frozen eco-bench-patched

$(ECO_BENCH_FROZEN)/build.stamp: $(METAL1_BENCH) $(TOP_RTL) $(ECO_BENCH_MODELS) FORCE
	$(call stamp,$(ECO_BENCH_FLAGS))

$(ECO_BENCH_PATCHED)/build.stamp: $(METAL1_BENCH) $(METAL1_RTL) $(ECO_BENCH_MODELS) FORCE
	$(call stamp,$(ECO_BENCH_FLAGS))

# The clock gate is the kit's cell, so it gets a model of its latch here.
define eco_bench_build
	rm -rf $(1)/obj
	printf '%s\n' '`timescale 1ns/1ps' \
		'module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);' \
		'  logic state; always_latch if (!CLK) state = ENA | SE;' \
		'  assign GCLK = CLK & state;' \
		'endmodule' > $(1)/models.sv
	verilator $(ECO_BENCH_FLAGS) -j $(ECO_BENCH_JOBS) --Mdir $(1)/obj -o bench \
		$(1)/models.sv $(ECO_BENCH_MODELS) $(2) $(METAL1_BENCH) \
		> $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

$(ECO_BENCH_FROZEN)/obj/bench: $(ECO_BENCH_FROZEN)/build.stamp
	$(call eco_bench_build,$(ECO_BENCH_FROZEN),$(TOP_RTL))

$(ECO_BENCH_PATCHED)/obj/bench: $(ECO_BENCH_PATCHED)/build.stamp
	$(call eco_bench_build,$(ECO_BENCH_PATCHED),$(METAL1_RTL))

# RUNS
# Every run of the design file, side by side, each to its own log with its
# exit code last. A run passes on BENCH PASS with exit 0 and no failure line,
# as in sign-off. The bench ends normally on a failure, so the verdict is
# read from the logs.
define eco_bench_runs
	test -n "$(ECO_BENCH_RUNS)"
	rm -f $(1)/run.*.log
	printf '%s\n' $(ECO_BENCH_RUNS) | xargs -P $(ECO_BENCH_JOBS) -I {} sh -c \
		'$(1)/obj/bench +verilator+seed+1 +test={} +period_ns=$(ECO_BENCH_PERIOD) > $(1)/run.{}.log 2>&1; echo "exit $$?" >> $(1)/run.{}.log'
	grep -H '^BENCH\|walltime' $(1)/run.*.log
endef

define eco_bench_passed
grep -q '^BENCH PASS$$' $(1) && grep -q '^exit 0$$' $(1) && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(1)
endef

# FROZEN RTL UNDER THE BENCH
# Release 2.0 loads P_LATCHED with the powers of the edge at k = -1, so
# command_reset must fail there twice, once after a cfg reset and once over
# the flat levels of an earlier latch, and every other run must pass.
FROZEN_COMMAND_LOG := $(ECO_BENCH_FROZEN)/run.command_reset.log
FROZEN_AFTER_CFG_RESET := ^BENCH FAIL \[command_reset\] edge [0-9]*: k -1: P_LATCHED0\.\.7 read 0564 23f2 313f 4090 4c13 5231 590b 609a after the UPDATE, expected 0000 0000 0000 0000 0000 0000 0000 0000$$
FROZEN_OVER_LATCH := ^BENCH FAIL \[command_reset\] edge [0-9]*: k -1 over an earlier latch: P_LATCHED0\.\.7 read 0564 23f2 313f 4090 4c13 5231 590b 609a after the UPDATE, expected 2000 0bb8 2af8 3e80 5208 6590 80e8 a028 as before it$$

eco-bench-frozen: $(ECO_BENCH_FROZEN)/obj/bench
	$(call eco_bench_runs,$(ECO_BENCH_FROZEN))
	grep -q '$(FROZEN_AFTER_CFG_RESET)' $(FROZEN_COMMAND_LOG)
	grep -q '$(FROZEN_OVER_LATCH)' $(FROZEN_COMMAND_LOG)
	grep -q '^BENCH FAIL \[command_reset\] 2 failures$$' $(FROZEN_COMMAND_LOG)
	grep -q '^exit 0$$' $(FROZEN_COMMAND_LOG)
	test "$$(grep -c 'BENCH FAIL' $(FROZEN_COMMAND_LOG))" -eq 3
	status=0; \
	for run in $(filter-out command_reset,$(ECO_BENCH_RUNS)); do \
		log=$(ECO_BENCH_FROZEN)/run.$$run.log; \
		$(call eco_bench_passed,$$log) || { echo "$$run fails on release 2.0"; status=1; }; \
	done; \
	exit $$status

# PATCHED RTL UNDER THE BENCH
eco-bench-patched: $(ECO_BENCH_PATCHED)/obj/bench
	$(call eco_bench_runs,$(ECO_BENCH_PATCHED))
	status=0; \
	for run in $(ECO_BENCH_RUNS); do \
		log=$(ECO_BENCH_PATCHED)/run.$$run.log; \
		$(call eco_bench_passed,$$log) || { echo "$$run fails"; status=1; }; \
	done; \
	exit $$status
