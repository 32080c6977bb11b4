PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = dpd_lane
export DESIGN_NICKNAME = dpd_lane

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/dpd_lane.v \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane_*.v)) \
                       $(PROJECT_ROOT)/rtl/clock_gate.v \
                       $(PROJECT_ROOT)/rtl/clock_mux.v \
                       $(PROJECT_ROOT)/rtl/sync_2ff.v \
                       $(PROJECT_ROOT)/rtl/reset_sync.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/dpd_lane_func.sdc

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
# The speed script relaxes every path towards the slowest stage of the block,
# folding fast adders into ripple chains where a stage has room. With the lane's
# stages balanced it gave 16% fewer cells and better placed slack than the map
# script (ABC_AREA 1), so the stages are balanced in the RTL instead.
export ABC_AREA = 0

# The stock full and half adder map is slow at the slow corner.
export ADDER_MAP_FILE =

