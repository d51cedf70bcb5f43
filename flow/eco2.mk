ECO_BUILD = $(LEVEL_BUILD)/eco
ECO2_LIST = eco/eco2/spares.txt

# arguments: script, stage, the script's settings
eco_step = mkdir -p $(FLOW_BUILD)/logs/asap7/$(GRADE)/$(FLOW_VARIANT) $(FLOW_BUILD)/reports/asap7/$(GRADE)/$(FLOW_VARIANT) && \
  env $(3) $(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(2)

.PHONY: synth gds eco2-stages

# the patched RTL's netlist, which the sign-off's equivalence compares with the final one; it is not laid out
synth: eco-source
	$(MAKE) --no-print-directory $(FLOW_BUILD)/synth/$(LEVEL).v

# the base revision's final layout, built where it is missing (one that stands is not remade, since its own
# sign-off may be reading it), then the ECO's stages
gds:
	test -f $(BASE_RESULTS)/6_final.def || $(MAKE) --no-print-directory LEVEL=$(BASE_LEVEL) gds
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory eco2-stages

eco2-stages: $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final_spares.csv

# the released routed and filled database, its SDC and its chains, which the ECO keeps
BASE_REPORTS = $(CURDIR)/build/$(BASE_LEVEL)/flow/reports/asap7/$(GRADE)/base
$(FLOW_RESULTS)/eco2_0_start.odb: $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.sdc
	mkdir -p $(FLOW_RESULTS) $(FLOW_BUILD)/reports/asap7/$(GRADE)/$(FLOW_VARIANT)
	cp $(BASE_REPORTS)/scan_chains.txt $(FLOW_BUILD)/reports/asap7/$(GRADE)/$(FLOW_VARIANT)/scan_chains.txt
	cp $(BASE_RESULTS)/6_final.sdc $(FLOW_RESULTS)/eco2_0_start.sdc
	cp $(BASE_RESULTS)/6_final.sdc $(FLOW_RESULTS)/5_route.sdc
	cp $< $@

# the gate list on the spares, then the changed nets routed alone
$(FLOW_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/eco2_0_start.odb $(ECO2_LIST) flow/eco2_spares.tcl
	$(call eco_step,eco2_spares,eco2_1_spares,ECO_LIST=$(CURDIR)/$(ECO2_LIST))
	cp $(FLOW_RESULTS)/eco2_0_start.sdc $(FLOW_RESULTS)/6_1_fill.sdc

$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/6_1_fill.odb
	$(LAYOUT_FLOW) do-6_final.sdc do-6_report do-gds
	$(call layout_def,$(FLOW_RESULTS)/6_final)

# worst path through each used spare and cut pin at SS and FF: make eco2-paths [MODE=func]
.PHONY: eco2-paths
eco2-paths:
	mkdir -p $(ECO_BUILD)
	for corner in slow fast; do STAGE_ODB=$(FLOW_RESULTS)/6_final.odb STAGE_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  STAGE_SDC=$(CURDIR)/constraints/crfd_$(MODE).sdc STAGE_CORNER=$$corner ECO_LIST=$(CURDIR)/$(ECO2_LIST) \
	  $(LAYOUT_EXE) -no_init -threads $(FLOW_THREADS) -exit flow/eco2_paths.tcl \
	  > $(ECO_BUILD)/paths_$(MODE)_$$corner.txt 2>&1 || { tail $(ECO_BUILD)/paths_$(MODE)_$$corner.txt; exit 1; }; \
	  sed -n '/^corner/,/^Startpoint/p' $(ECO_BUILD)/paths_$(MODE)_$$corner.txt | grep -v '^Startpoint'; done
