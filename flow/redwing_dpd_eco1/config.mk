include $(dir $(lastword $(MAKEFILE_LIST)))../redwing_dpd/config.mk

# The release's top synthesis on the patched copy of the RTL.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/build/redwing_dpd_eco1/rtl/*.v))
