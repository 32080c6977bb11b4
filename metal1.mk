# RELEASE 2.1
# Release 2.0's top with a metal-only ECO on its spares. Release 2.0's RTL and
# scripts stay frozen, so make still builds its databases. The functional
# change is a patch in eco/, applied to a copy of the RTL, and the layout
# change is the wiring file, applied to the final top by metal_eco.mk.
METAL1 := build/redwing_dpd_metal1
comma := ,
METAL1_PATCH := eco/latch_reset.patch
METAL1_WIRING := eco/redwing_dpd_metal1.wiring
METAL1_RTL := $(addprefix $(METAL1)/,$(TOP_RTL))

# metal_eco.mk builds this ECO unless told another.
METAL_ECO ?= redwing_dpd_metal1
METAL_ECO_WIRING ?= $(METAL1_WIRING)
METAL_ECO_BASE_DB ?= $(TOP)/final/6_final.odb

# SIGNED TOP
# The ECO's top is signed off, held to the own checks, listed with its used
# spares and handed off. SIGNED_TOP=$(TOP) takes release 2.0's top instead.
SIGNED_TOP ?= $(METAL1)
SPARES_TOP := $(SIGNED_TOP)
SPARES_TOP_WIRING := $(if $(filter $(METAL1),$(SIGNED_TOP)),$(METAL1_WIRING))
FINAL_redwing_dpd ?= $(SIGNED_TOP)/final
HANDOFF_ECO ?= $(if $(filter $(METAL1),$(SIGNED_TOP)),redwing_dpd_metal1$(comma) metal-only ECO on release 2.0)
HANDOFF_ECO_WIRING ?= $(METAL1_WIRING)

# REGION PICTURE
.PHONY: eco-picture
eco-picture: runs/redwing_dpd_metal1_region.png

runs/redwing_dpd_metal1_region.png: $(METAL1)/final/6_final.odb $(METAL1_WIRING) scripts/eco_picture.tcl scripts/eco_picture.py
	PICTURE_DB=$< PICTURE_WIRING=$(METAL1_WIRING) PICTURE_NETS=$(METAL1)/patch/touched_nets.txt PICTURE_BOXES=$(METAL1)/region_picture.boxes \
		$(OPENROAD) scripts/eco_picture.tcl
	$(PYTHON_EXE) scripts/eco_picture.py $(METAL1)/region_picture.boxes $@ 800

.PHONY: metal1-rtl metal1-synth metal1-sources

metal1-rtl: $(METAL1_RTL)
metal1-synth: $(METAL1)/synth/1_2_yosys.v

# The sources that the ECO's sign-off configuration names.
metal1-sources: $(METAL1_RTL) $(METAL1)/tb/redwing_dpd_tb.sv $(METAL1)/synth/1_2_yosys.v

# PATCHED RTL
$(METAL1)/rtl.stamp: $(TOP_RTL) $(METAL1_PATCH) FORCE
	$(call stamp)

$(METAL1_RTL) &: $(METAL1)/rtl.stamp
	rm -rf $(METAL1)/rtl
	mkdir -p $(METAL1)/rtl
	cp $(TOP_RTL) $(METAL1)/rtl/
	cd $(METAL1) && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$(METAL1_PATCH)

# SYNTHESIS
# The reference netlist of the ECO's sign-off, where equiv proves the wired
# layout against the patched RTL. The generic rule runs ORFS with
# flow/redwing_dpd_metal1/config.mk, which is the top's own on the patched copy.
$(METAL1)/synth.stamp: $(METAL1_RTL) flow/redwing_dpd_metal1/config.mk flow/redwing_dpd/config.mk constraints/redwing_dpd_func.sdc FORCE
	$(call stamp,$(DONT_USE))
