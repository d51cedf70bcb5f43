SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= laypnr
FLOW_HOME ?= /opt/orfs/flow

# synthesis: slow corner, LVT first, the banks' view last
SYNTH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS = $(foreach group,INVBUF_LVT_SS_nldm_220122.lib.gz AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
  SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib,$(SYNTH_LIB_DIR)/asap7sc7p5t_$(group)) \
  $(SYNTH_LIB_DIR)/fakeram_256x128.lib
SYNTH_EFFORT ?= medium

# arguments: top, its parameters, output folder, hints folder, and the netlist's name if not the top's
synth_env = SYNTH_THREADS=$(FLOW_THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(FLOW_DONT_USE)" \
  SYNTH_RTL="$(abspath $(RTL_FILES))" SYNTH_SDC=$(CURDIR)/constraints/crfd_flow.sdc SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_TOP=$(1) SYNTH_PARAMETERS="$(2)" SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_OUT=$(3)/$(or $(5),$(1)).v SYNTH_REPORT=$(3)/cells.rpt SYNTH_STAGES=$(4)

# an ECO level's netlist has its grade's top under the level's name
$(FLOW_BUILD)/synth/$(LEVEL).v: $(RTL_FILES) tools/synth.tcl constraints/crfd_flow.sdc
	mkdir -p $(dir $@)
	$(call synth_env,$(GRADE),$(LEVEL_PARAMETERS),$(dir $@),$(dir $@)stages,$(LEVEL)) $(SYNTH_EXE) tools/synth.tcl \
	  > $(dir $@)synth.log 2>&1 || { tail -20 $(dir $@)synth.log; exit 1; }
	grep -E '^(cells|registers|area) ' $(dir $@)synth.log

# crfd at another lane count, such as synth-lanes-16; its netlist is not laid out
synth-lanes-%:
	mkdir -p $(FLOW_BUILD)/synth_lanes_$*
	$(call synth_env,crfd,LANES=$*,$(FLOW_BUILD)/synth_lanes_$*,) $(SYNTH_EXE) tools/synth.tcl \
	  > $(FLOW_BUILD)/synth_lanes_$*/synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/synth_lanes_$*/synth.log; exit 1; }
	grep -E '^(cells|registers|area) ' $(FLOW_BUILD)/synth_lanes_$*/synth.log

# layout: the stock flow's stages, run by the layout tool
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) LEVEL=$(or $(FLOW_LEVEL),$(GRADE)) \
  WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(FLOW_VARIANT) OPENROAD_EXE=$(shell command -v $(LAYOUT_EXE)) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# copied only when the content differs, so that an unchanged netlist keeps the layout's stages
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_BUILD)/synth/$(LEVEL).v
	mkdir -p $(dir $@)
	cmp -s $< $@ || cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: constraints/crfd_flow.sdc
	mkdir -p $(dir $@)
	cmp -s $< $@ || cp $< $@

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth

# a DEF beside a stage's database, for the open tools and sign-off; it replaces the old one in one step, and only
# where it differs, so that a run reading it meanwhile never sees a part of it
layout_def = ODB_FILE=$(1).odb DEF_FILE=$(1).def.part $(LAYOUT_EXE) -no_init -threads $(FLOW_THREADS) -exit \
  $(FLOW_HOME)/scripts/write_def.tcl > $(1).def.log 2>&1 || { tail $(1).def.log; exit 1; }; \
  if cmp -s $(1).def.part $(1).def; then rm $(1).def.part; else mv $(1).def.part $(1).def; fi

flow-%:
	$(LAYOUT_FLOW) $*

# timing and utilization of a stage, by a sign-off SDC: make report STAGE=3_place [MODE=func]
STAGE ?= 3_place
MODE ?= func
report:
	mkdir -p $(FLOW_BUILD)/reports
	for corner in slow fast; do STAGE_ODB=$(FLOW_RESULTS)/$(STAGE).odb STAGE_SDC=$(CURDIR)/constraints/crfd_$(MODE).sdc \
	  STAGE_CORNER=$$corner $(LAYOUT_EXE) -no_init -threads $(FLOW_THREADS) -exit flow/report_stage.tcl \
	  > $(FLOW_BUILD)/reports/$(FLOW_VARIANT)_$(STAGE)_$(MODE)_$$corner.txt 2>&1 || exit 1; \
	  grep -E '^(stage|wns|tns|cells|utilization)' $(FLOW_BUILD)/reports/$(FLOW_VARIANT)_$(STAGE)_$(MODE)_$$corner.txt; done
