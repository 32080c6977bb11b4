include $(dir $(lastword $(MAKEFILE_LIST)))../redwing_dpd/config.mk

# Release 2.0's top synthesis on the patched copy of the RTL.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/build/redwing_dpd_metal1/rtl/*.v))
