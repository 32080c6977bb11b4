# ECO BENCH
# The bench copy is release 1.1's bench with the command_reset run added.
$(ECO)/bench.stamp: tb/redwing_dpd_tb.sv eco/command_reset_bench.patch FORCE
	$(call stamp)

# GNU patch will not write through a symbolic link, which build/ may be, so
# the copy goes through standard output.
$(ECO)/tb/redwing_dpd_tb.sv: $(ECO)/bench.stamp
	mkdir -p $(@D)
	patch --quiet --fuzz=0 --no-backup-if-mismatch --reject-file=- --output=- tb/redwing_dpd_tb.sv eco/command_reset_bench.patch > $@

# FROZEN RTL UNDER THE ECO BENCH
# Release 1.1 answers OKAY for a command that the core reset drops on edge
# C+1, so the command_reset run must fail there, for UPDATE and for CAPTURE,
# and nowhere else.
ECO_BENCH_FROZEN := build/eco_bench_frozen
ECO_BENCH_JOBS ?= 3
ECO_BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	-Wno-TIMESCALEMOD -Wno-ZERODLY --top-module redwing_dpd_tb --x-initial unique --x-assign unique
FROZEN_BENCH_LOG := $(ECO_BENCH_FROZEN)/command_reset.log

.PHONY: eco-bench-frozen

$(ECO_BENCH_FROZEN)/build.stamp: $(ECO)/tb/redwing_dpd_tb.sv $(TOP_RTL) tb/fakeram_256x64.v tb/fakeram_256x128.v FORCE
	$(call stamp,$(ECO_BENCH_FLAGS))

# The clock gate is the kit's cell, so it gets a model of its latch here.
$(ECO_BENCH_FROZEN)/obj/bench: $(ECO_BENCH_FROZEN)/build.stamp
	rm -rf $(ECO_BENCH_FROZEN)/obj
	printf '%s\n' '`timescale 1ns/1ps' \
		'module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);' \
		'  logic state; always_latch if (!CLK) state = ENA | SE;' \
		'  assign GCLK = CLK & state;' \
		'endmodule' > $(ECO_BENCH_FROZEN)/models.sv
	verilator $(ECO_BENCH_FLAGS) -j $(ECO_BENCH_JOBS) --Mdir $(ECO_BENCH_FROZEN)/obj -o bench \
		$(ECO_BENCH_FROZEN)/models.sv tb/fakeram_256x64.v tb/fakeram_256x128.v $(TOP_RTL) $(ECO)/tb/redwing_dpd_tb.sv \
		> $(ECO_BENCH_FROZEN)/build.log 2>&1 || { tail -30 $(ECO_BENCH_FROZEN)/build.log; exit 1; }

# The bench ends normally on a failure, so the verdict is read from its lines:
# the two answers at k = -1 and the closing count, with no other failure.
eco-bench-frozen: $(ECO_BENCH_FROZEN)/obj/bench
	$< +test=command_reset +period_ns=0.90422 > $(FROZEN_BENCH_LOG) 2>&1
	grep 'BENCH' $(FROZEN_BENCH_LOG)
	grep -q '^BENCH FAIL \[command_reset\] edge [0-9]*: k -1: CAPTURE answers OKAY on edge C+2, expected SLVERR on edge C+2$$' $(FROZEN_BENCH_LOG)
	grep -q '^BENCH FAIL \[command_reset\] edge [0-9]*: k -1: UPDATE answers OKAY on edge C+2, expected SLVERR on edge C+2$$' $(FROZEN_BENCH_LOG)
	grep -q '^BENCH FAIL \[command_reset\] 2 failures$$' $(FROZEN_BENCH_LOG)
	test "$$(grep -c 'BENCH FAIL' $(FROZEN_BENCH_LOG))" -eq 3
