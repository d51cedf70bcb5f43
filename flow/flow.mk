FLOW_BUILD = $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/crfd/$(FLOW_VARIANT)
FLOW_THREADS = 8

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
LANES ?= 8

# the platform's list, and DFFHQx4, which has no scan twin
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: synth place route gds report

synth: $(FLOW_RESULTS)/1_synth.odb

place: $(FLOW_RESULTS)/1_synth.odb
	$(LAYOUT_FLOW) place
	for stage in 2_floorplan 3_1_place_gp_skip_io 3_place; do $(call layout_def,$(FLOW_RESULTS)/$$stage); done

route: place
	$(LAYOUT_FLOW) route
	for stage in 4_cts 5_route; do $(call layout_def,$(FLOW_RESULTS)/$$stage); done

gds: route
	$(LAYOUT_FLOW) finish
	$(call layout_def,$(FLOW_RESULTS)/6_final)
include $(dir $(lastword $(MAKEFILE_LIST)))../tools/tools.mk
