FLOW_BUILD = $(LEVEL_BUILD)/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/$(GRADE)/$(FLOW_VARIANT)
FLOW_THREADS = 8
# the stock flow's settings of the level: the shared ones with the grade's, or a revision's on top of them
FLOW_CONFIG_crfd16b = flow/crfd16b.mk
FLOW_CONFIG_crfd16b_eco2 = flow/crfd16b.mk
FLOW_CONFIG_crfd16c = flow/crfd16c.mk
FLOW_CONFIG_crfd16d = flow/crfd16d.mk
FLOW_CONFIG = $(or $(FLOW_CONFIG_$(LEVEL)),flow/config.mk)
# the grade whose settings the shared ones include; the derivative takes crfd16's and names its design itself
FLOW_LEVEL_crfd16d = crfd16
FLOW_LEVEL = $(or $(FLOW_LEVEL_$(LEVEL)),$(GRADE))

# the platform's list, and DFFHQx4, which has no scan twin
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: synth place route eco gds report paths

ifeq ($(ECO_LEVEL),)
synth: $(if $(PATCHED_LEVEL),eco-source)
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/1_synth.odb

# the stock stages follow file dates alone, so a change in the settings, hooks or flow SDC redoes the layout
# from the floorplan
FLOW_HOOKS = banks.tcl fastroute.tcl grid.tcl pdn.tcl pins.tcl place_padding.tcl place_repair.tcl post_cts.tcl \
  pre_cts.tcl regions.tcl scan_stitch.tcl scan_swap.tcl
FLOW_INPUTS = flow/config.mk flow/$(GRADE).mk $(addprefix flow/,$(FLOW_HOOKS)) constraints/crfd_flow.sdc \
  $(FLOW_INPUTS_$(LEVEL))
FLOW_INPUTS_crfd16 = flow/clock_trunk.tcl
FLOW_INPUTS_crfd16b = flow/crfd16b.mk flow/spares.tcl flow/spares_stitch.tcl flow/spares_lock.tcl flow/clock_trunk.tcl
FLOW_INPUTS_crfd16c = $(FLOW_INPUTS_crfd16b) flow/crfd16c.mk
FLOW_INPUTS_crfd16d = flow/crfd16.mk $(FLOW_INPUTS_crfd16c)
FLOW_INPUTS_SUM = $(FLOW_RESULTS)/flow_inputs.sha256
.PHONY: flow-inputs
flow-inputs:
	mkdir -p $(FLOW_RESULTS)
	sum=$$(cat $(FLOW_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $(FLOW_INPUTS_SUM) 2>/dev/null)" != "$$sum" ]; then \
	  echo "flow inputs changed: the layout is redone from the floorplan"; \
	  rm -f $(FLOW_RESULTS)/[2-6]_*; echo $$sum > $(FLOW_INPUTS_SUM); \
	fi

place: synth flow-inputs
	$(LAYOUT_FLOW) place
	for stage in 2_floorplan 3_1_place_gp_skip_io 3_place; do $(call layout_def,$(FLOW_RESULTS)/$$stage); done

route: place
	$(LAYOUT_FLOW) route
	for stage in 4_cts 5_route; do $(call layout_def,$(FLOW_RESULTS)/$$stage); done

# repair on extracted parasitics and reroute what changed, for the finish stage to read as 5_route.odb; at the
# derivative, a stage of its own then sizes the port drivers that the repair left at their pins (port_drivers.tcl)
ECO_STAGE_crfd16d = 5_5_ports
ECO_STAGE = $(or $(ECO_STAGE_$(LEVEL)),5_4_eco)
eco: route
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/$(ECO_STAGE).odb

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_3_fillcell.odb flow/eco.tcl \
  constraints/crfd_flow.sdc constraints/crfd_func.sdc constraints/crfd_shift.sdc
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $@ $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_5_ports.odb: $(FLOW_RESULTS)/5_4_eco.odb flow/port_drivers.tcl \
  constraints/crfd_flow.sdc constraints/crfd_func.sdc constraints/crfd_shift.sdc
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/port_drivers.tcl RUN_LOG_NAME_STEM=5_5_ports
	cp $@ $(FLOW_RESULTS)/5_route.odb

gds: eco
	$(LAYOUT_FLOW) finish
	$(call layout_def,$(FLOW_RESULTS)/6_final)
	$(if $(SPARE_LEVEL),$(MAKE) --no-print-directory $(FLOW_RESULTS)/6_final_spares.csv)
else ifneq ($(METAL_ECO_LEVEL),)
include $(dir $(lastword $(MAKEFILE_LIST)))eco2.mk
else
include $(dir $(lastword $(MAKEFILE_LIST)))eco1.mk
endif

# worst paths by unit and loop stage at SS and FF, with the clock at the registers once the tree is built:
# make paths STAGE=4_cts [MODE=func] [PATHS_SPEF=6_final.spef]
PATHS_REPORT = $(FLOW_BUILD)/reports/$(FLOW_VARIANT)_$(STAGE)_$(MODE)
paths:
	mkdir -p $(FLOW_BUILD)/reports
	for corner in slow fast; do STAGE_ODB=$(FLOW_RESULTS)/$(STAGE).odb STAGE_SDC=$(CURDIR)/constraints/crfd_$(MODE).sdc \
	  STAGE_CORNER=$$corner STAGE_SPEF=$(if $(PATHS_SPEF),$(FLOW_RESULTS)/$(PATHS_SPEF)) \
	  $(LAYOUT_EXE) -no_init -threads $(FLOW_THREADS) -exit flow/report_paths.tcl \
	  > $(PATHS_REPORT)_$${corner}_paths.txt 2>&1 || exit 1; \
	  sed -n '/^stage/,$$p' $(PATHS_REPORT)_$${corner}_paths.txt; done
	case $(STAGE) in 4_*|5_*|6_*) STAGE_ODB=$(FLOW_RESULTS)/$(STAGE).odb STAGE_SDC=$(CURDIR)/constraints/crfd_$(MODE).sdc \
	  STAGE_CORNER=slow $(LAYOUT_EXE) -no_init -threads $(FLOW_THREADS) -exit flow/report_clock.tcl \
	  > $(PATHS_REPORT)_slow_clock.txt 2>&1 && sed -n '/^corner/,$$p' $(PATHS_REPORT)_slow_clock.txt;; esac

include $(dir $(lastword $(MAKEFILE_LIST)))../tools/tools.mk

# every spare cell of a stage with its master, group and place, such as 6_final_spares.csv beside the final layout;
# at an ECO on the spares, each spare that its gate list takes is marked with the ECO
SPARE_LEVEL = $(filter crfd16b crfd16b_eco2 crfd16c crfd16d,$(LEVEL))
SPARE_USED_crfd16b_eco2 = eco2 $(CURDIR)/eco/eco2/spares.txt
SPARE_USED = $(SPARE_USED_$(LEVEL))
$(FLOW_RESULTS)/%_spares.csv: $(FLOW_RESULTS)/%.odb flow/spare_map.tcl $(lastword $(SPARE_USED))
	SPARE_ODB=$< SPARE_MAP=$@ SPARE_USED="$(SPARE_USED)" \
	  $(LAYOUT_EXE) -no_init -threads $(FLOW_THREADS) -exit flow/spare_map.tcl > $@.log 2>&1 \
	  || { tail $@.log; exit 1; }
	tail -1 $@.log
