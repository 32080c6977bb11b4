PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = redwing_dpd
export DESIGN_NICKNAME = redwing_dpd

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/redwing_dpd_func.sdc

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

# The lane is hardened on its own and placed from its abstract.
export SYNTH_BLACKBOXES = dpd_lane


export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
