# HAND-OFF VIEWS
# The views that chip integration takes of each level, built from the final
# folder that the flow leaves, with a manifest in each level's folder.
HANDOFF_DIR ?= build/handoff
RUN ?= unrecorded
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# The final folders may be pointed at a copy. They are named by absolute
# path, which no rule of the flow matches, so that make takes the final
# databases as they are and never runs a stage of the flow for them.
FINAL_dpd_lane ?= $(LANE)/final
FINAL_redwing_dpd ?= $(TOP)/final
handoff_final = $(abspath $(FINAL_$(1)))

# A top patched by a functional or metal-only ECO is handed off from the ECO
# level's final folder, and the manifest names the ECO:
#   make handoff FINAL_redwing_dpd=build/LEVEL/final HANDOFF_ECO='LEVEL, metal-only ECO on release 2.2' HANDOFF_ECO_WIRING=FILE
HANDOFF_ECO ?=
HANDOFF_ECO_WIRING ?=
HANDOFF_ECO_redwing_dpd = $(HANDOFF_ECO)

# The spare lists are taken from the final folders as they are, like the
# databases, so make spare-lists writes them before the hand-off. The
# manifest names their generator.
SPARE_LIST_GENERATOR ?= scripts/spare_list.tcl

# Forwarded clock outputs, given one combinational arc from core_clk each.
FORWARDED_CLOCK_ARC ?= scripts/forwarded_clock_arc.py
FORWARDED_CLOCKS_dpd_lane := $(FORWARDED_CLOCK)
FORWARDED_CLOCKS_redwing_dpd := $(foreach lane,0 1 2 3 4 5 6 7,tx$(lane)_clk)

# The top's sessions read the lane's hand-off views as the lane's library.
HANDOFF_BLOCK_redwing_dpd := dpd_lane

HANDOFF_TCL := flow/libraries.tcl flow/wires.tcl flow/constraints.tcl

handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.odb .gds .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc _$(mode)_exceptions.txt) _spares.csv \
	$(if $(HANDOFF_ECO_$(1)),_eco_wiring.txt _eco_nets.txt))

# Every file is checked once it is written, and a missing or empty one fails.
handoff_check = for file in $(1); do test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done

handoff_session = mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs && \
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) INPUT_DB=$(call handoff_final,$(1))/6_final.odb SPEF=$(call handoff_final,$(1))/6_final.spef \
	VIEWS_DIR=$(HANDOFF_DIR)/$(1) $(if $(HANDOFF_BLOCK_$(1)),LANE_VIEWS=$(HANDOFF_DIR)/$(HANDOFF_BLOCK_$(1))) $(2) \
	$(OPENROAD) $(3) 2>&1 | tee $(HANDOFF_DIR)/logs/$(notdir $(basename $@)).log

.PHONY: handoff
handoff: $(HANDOFF_DIR)/dpd_lane/manifest.txt $(HANDOFF_DIR)/redwing_dpd/manifest.txt

define handoff_level
# FINAL DATABASES
$(addprefix $(call handoff_final,$(1))/6_final.,odb gds v spef):
	@echo "handoff: $$@ is missing, so the flow has not finished $(1)"
	@exit 1

$(call handoff_final,$(1))/$(1)_spares.csv:
	@echo "handoff: $$@ is missing, and make spare-lists writes it"
	@exit 1

# COPIES
$(addprefix $(HANDOFF_DIR)/$(1)/$(1).,odb gds v): $(HANDOFF_DIR)/$(1)/$(1).%: $(call handoff_final,$(1))/6_final.%
	mkdir -p $$(@D)
	cp $$< $$@
	$$(call handoff_check,$$@)

$(HANDOFF_DIR)/$(1)/$(1)_spares.csv: $(call handoff_final,$(1))/$(1)_spares.csv
	mkdir -p $$(@D)
	cp $$< $$@
	$$(call handoff_check,$$@)

# The kit's extraction rules hold one RC corner, so its SPEF is given each
# corner's name. The rule stops if the rules file ever holds more than one.
$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(call handoff_final,$(1))/6_final.spef
	test "$$$$(grep -c '^DensityModel' $(PLATFORM_DIR)/rcx_patterns.rules)" -eq 1
	mkdir -p $$(@D)
	cp $$< $$@
	$$(call handoff_check,$$@)

# ECO
# A top with a metal-only ECO is handed off with its wiring file and the nets
# and layers that it rewired.
$(HANDOFF_DIR)/$(1)/$(1)_eco_wiring.txt: $(HANDOFF_ECO_WIRING)
	mkdir -p $$(@D)
	cp $$< $$@
	$$(call handoff_check,$$@)

$(HANDOFF_DIR)/$(1)/$(1)_eco_nets.txt: $(call handoff_final,$(1))/../reports/rerouted_nets.rpt
	mkdir -p $$(@D)
	grep -q '^RESULT rerouted_nets [0-9]*$$$$' $$<
	cp $$< $$@
	$$(call handoff_check,$$@)

# TIMING VIEWS
# One session for each corner, as with several corners loaded every view
# gets the slow corner's clock to output. The SS session writes the LEF too.
$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(call handoff_final,$(1))/6_final.odb $(call handoff_final,$(1))/6_final.spef flow/handoff_views.tcl \
		flow/$(1)/settings.tcl constraints/$(1)_func.sdc $(FORWARDED_CLOCK_ARC) $(HANDOFF_TCL) \
		$(if $(HANDOFF_BLOCK_$(1)),$(HANDOFF_DIR)/$(HANDOFF_BLOCK_$(1))/$(HANDOFF_BLOCK_$(1))_%.lib)
	$$(call handoff_session,$(1),CORNER=$$* FORWARDED_CLOCKS='$(FORWARDED_CLOCKS_$(1))',flow/handoff_views.tcl)
	python3 $(FORWARDED_CLOCK_ARC) $$@ $(FORWARDED_CLOCKS_$(1))
	$$(call handoff_check,$$@ $$(if $$(filter SS,$$*),$(HANDOFF_DIR)/$(1)/$(1).lef))

$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_DIR)/$(1)/$(1)_SS.lib
	$$(call handoff_check,$$@)

# CONSTRAINTS
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(call handoff_final,$(1))/6_final.odb $(call handoff_final,$(1))/6_final.spef flow/handoff_sdc.tcl \
		flow/$(1)/settings.tcl constraints/$(1)_%.sdc $(HANDOFF_TCL) \
		$(if $(HANDOFF_BLOCK_$(1)),$(HANDOFF_DIR)/$(HANDOFF_BLOCK_$(1))/$(HANDOFF_BLOCK_$(1))_SS.lib)
	$$(call handoff_session,$(1),MODE=$$*,flow/handoff_sdc.tcl)
	$$(call handoff_check,$$@)

# write_sdc keeps no comments, so each mode's exceptions are listed with their
# reasons from the source constraints, and an exception without one stops the
# hand-off. The notes are written on every build, as the files that the
# constraints source are found only by reading them.
$(HANDOFF_DIR)/$(1)/$(1)_%_exceptions.txt: constraints/$(1)_%.sdc scripts/handoff_exceptions.py FORCE
	mkdir -p $$(@D)
	python3 scripts/handoff_exceptions.py $$< $$@
	$$(call handoff_check,$$@)

# MANIFEST
# It is written on every build, as the commit and the run are not files that
# make can follow.
$(HANDOFF_DIR)/$(1)/manifest.txt: $(call handoff_views,$(1)) scripts/handoff_manifest.py FORCE
	$$(call handoff_check,$$(call handoff_views,$(1)))
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR)/$(1) $(1) --run '$(RUN)' \
		--forwarded-clocks '$(FORWARDED_CLOCKS_$(1))' $(if $(HANDOFF_BLOCK_$(1)),--block $(HANDOFF_BLOCK_$(1))) \
		--spare-list '$(SPARE_LIST_GENERATOR)' $(if $(HANDOFF_ECO_$(1)),--eco '$(HANDOFF_ECO_$(1))')
	$$(call handoff_check,$$@)
endef

$(foreach level,dpd_lane redwing_dpd,$(eval $(call handoff_level,$(level))))
