GRADE_RESULTS = $(CURDIR)/build/$(GRADE)/flow/results/asap7/$(GRADE)/base
ECO_BUILD = $(LEVEL_BUILD)/eco
ECO_PATCH = $(ECO_BUILD)/patch.tcl
ECO_LIBERTY = $(foreach group,AO OA SIMPLE INVBUF,$(foreach vt,LVT SLVT,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)))
ECO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
ECO_CONSTRAINTS = constraints/crfd_flow.sdc constraints/crfd_func.sdc constraints/crfd_shift.sdc

# arguments: script, stage, the script's settings
eco_step = mkdir -p $(FLOW_BUILD)/logs/asap7/$(GRADE)/$(FLOW_VARIANT) $(FLOW_BUILD)/reports/asap7/$(GRADE)/$(FLOW_VARIANT) && \
  env $(3) $(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(2)

.PHONY: synth gds eco1-stages

synth: eco-source
	$(MAKE) --no-print-directory $(FLOW_BUILD)/synth/$(LEVEL).v

# the grade's own build first, then the ECO's stages
gds:
	$(MAKE) --no-print-directory LEVEL=$(GRADE) gds
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory eco1-stages

eco1-stages: $(FLOW_RESULTS)/6_final.def

$(ECO_PATCH): $(FLOW_BUILD)/synth/$(LEVEL).v $(GRADE_RESULTS)/6_final.v scripts/eco_patch.py
	mkdir -p $(ECO_BUILD)
	$(PYTHON) scripts/eco_patch.py --new $(FLOW_BUILD)/synth/$(LEVEL).v \
	  --final $(GRADE_RESULTS)/6_final.v --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) \
	  --out $@.part --report $(ECO_BUILD)/patch.txt > $(ECO_BUILD)/patch.log 2>&1 || { tail $(ECO_BUILD)/patch.log; exit 1; }
	mv $@.part $@

# the released database and its SDC
$(FLOW_RESULTS)/eco1_0_start.odb: $(GRADE_RESULTS)/6_final.odb $(GRADE_RESULTS)/6_final.sdc
	mkdir -p $(FLOW_RESULTS)
	cp $(GRADE_RESULTS)/6_final.sdc $(FLOW_RESULTS)/eco1_0_start.sdc
	cp $(GRADE_RESULTS)/6_final.sdc $(FLOW_RESULTS)/5_route.sdc
	cp $< $@

# new cones in, dead gates out, clock leaves and scan links
$(FLOW_RESULTS)/eco1_1_patch.odb: $(FLOW_RESULTS)/eco1_0_start.odb $(ECO_PATCH) flow/eco1_patch.tcl flow/eco1_sites.tcl
	$(call eco_step,eco1_patch,eco1_1_patch,ECO_PATCH=$(ECO_PATCH))

# the start's SPEF without the nets that the patch changed
$(FLOW_RESULTS)/eco1_1_patch.spef: $(FLOW_RESULTS)/eco1_1_patch.odb scripts/spef_drop.py
	$(PYTHON) scripts/spef_drop.py --spef $(GRADE_RESULTS)/6_final.spef --nets $(FLOW_RESULTS)/eco1_touched.txt --out $@

# repair on placement parasitics, then incremental routing
$(FLOW_RESULTS)/eco1_2_route.odb: $(FLOW_RESULTS)/eco1_1_patch.odb $(FLOW_RESULTS)/eco1_1_patch.spef flow/eco1_route.tcl \
  flow/eco1_sites.tcl $(ECO_CONSTRAINTS)
	$(call eco_step,eco1_route,eco1_2_route,ECO_INPUT=eco1_1_patch ECO_PARASITICS=placement \
	  ECO_START_SPEF=$(FLOW_RESULTS)/eco1_1_patch.spef)

# repair on extracted parasitics, then routing again
$(FLOW_RESULTS)/eco1_3_route.odb: $(FLOW_RESULTS)/eco1_2_route.odb flow/eco1_route.tcl flow/eco1_sites.tcl $(ECO_CONSTRAINTS)
	$(call eco_step,eco1_route,eco1_3_route,ECO_INPUT=eco1_2_route ECO_PARASITICS=extracted)

# fill and supplies, then the stock final report and GDS
$(FLOW_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/eco1_3_route.odb flow/eco1_fill.tcl
	$(call eco_step,eco1_fill,6_1_fill,ECO_INPUT=eco1_3_route)
	cp $(FLOW_RESULTS)/eco1_0_start.sdc $(FLOW_RESULTS)/6_1_fill.sdc

$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/6_1_fill.odb
	$(LAYOUT_FLOW) do-6_final.sdc do-6_report do-gds
	$(call layout_def,$(FLOW_RESULTS)/6_final)

# worst paths through the ECO's cells at SS and FF: make eco1-paths [MODE=func]
ECO_RECORDS = $(addprefix $(FLOW_BUILD)/reports/asap7/$(GRADE)/$(FLOW_VARIANT)/,eco1_patch.txt eco1_2_route.txt eco1_3_route.txt)
.PHONY: eco1-paths
eco1-paths:
	mkdir -p $(ECO_BUILD)
	for corner in slow fast; do STAGE_ODB=$(FLOW_RESULTS)/6_final.odb STAGE_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  STAGE_SDC=$(CURDIR)/constraints/crfd_$(MODE).sdc STAGE_CORNER=$$corner ECO_CELLS="$(ECO_RECORDS)" \
	  $(LAYOUT_EXE) -no_init -threads $(FLOW_THREADS) -exit flow/eco1_paths.tcl \
	  > $(ECO_BUILD)/paths_$(MODE)_$$corner.txt 2>&1 || { tail $(ECO_BUILD)/paths_$(MODE)_$$corner.txt; exit 1; }; \
	  sed -n '/^corner/,$$p' $(ECO_BUILD)/paths_$(MODE)_$$corner.txt | grep -E '^corner|slack|^Startpoint|^Endpoint' | head -12; done
