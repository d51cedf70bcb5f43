VIEWS_DIR = $(CURDIR)/build/views
VIEWS_SOURCE = $(FLOW_RESULTS)
VIEWS_CORNERS = SS TT FF
VIEWS_THREADS = 8
VIEWS_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
views_libs = $(sort $(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT SLVT,\
  $(VIEWS_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))) $(VIEWS_LIB_DIR)/fakeram_256x128.lib

VIEWS = $(addprefix $(VIEWS_DIR)/crfd,.gds .lef .v .spef .sdc $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib))

.PHONY: views check-models check-abutment

# hand-off views of the final layout
views: $(VIEWS)
	ls -l $(VIEWS)

$(VIEWS_DIR)/crfd.gds: $(VIEWS_SOURCE)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/crfd.v: $(VIEWS_SOURCE)/6_final.v
	mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/crfd.spef: $(VIEWS_SOURCE)/6_final.spef
	mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/crfd.sdc: constraints/crfd_func.sdc
	mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/crfd.lef: $(VIEWS_SOURCE)/6_final.odb flow/views_abstract.tcl
	mkdir -p $(dir $@)
	$(call views_session,flow/views_abstract.tcl,VIEWS_LEF=$@.part,$(VIEWS_DIR)/crfd_lef.log)
	mv $@.part $@

# one session a corner, since with several corners loaded every model takes the slow clock-to-output
$(VIEWS_DIR)/crfd_%.lib: $(VIEWS_SOURCE)/6_final.odb $(VIEWS_SOURCE)/6_final.spef constraints/crfd_views.sdc \
    flow/views_model.tcl
	mkdir -p $(dir $@)
	$(call views_session,flow/views_model.tcl,VIEWS_CORNER=$* VIEWS_LIBS="$(call views_libs,$*)" \
	  VIEWS_SPEF=$(VIEWS_SOURCE)/6_final.spef VIEWS_SDC=$(CURDIR)/constraints/crfd_views.sdc VIEWS_LIB=$@.part,\
	  $(VIEWS_DIR)/crfd_$*.log)
	grep -q 'cell *( *"\?crfd"\? *)' $@.part
	mv $@.part $@

# every port arc of the models against the extracted block: make check-models [MODEL_DIR=folder]
MODEL_DIR = $(VIEWS_DIR)
MODEL_CHECK_SLEW = 20
MODEL_CHECK_LOAD = 4
check-models: $(foreach corner,$(VIEWS_CORNERS),$(MODEL_DIR)/crfd_$(corner).lib) $(VIEWS_DIR)/crfd.v $(VIEWS_DIR)/crfd.spef
	mkdir -p $(MODEL_DIR)/check
	$(PYTHON) scripts/model_check.py ports --netlist $(VIEWS_DIR)/crfd.v --spef $(VIEWS_DIR)/crfd.spef \
	  --sdc constraints/crfd_views.sdc \
	  $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) $(MODEL_DIR)/crfd_$(corner).lib $(call views_libs,$(corner))) \
	  --slew $(MODEL_CHECK_SLEW) --load $(MODEL_CHECK_LOAD) --out $(MODEL_DIR)/check --threads $(VIEWS_THREADS) \
	  > $(MODEL_DIR)/check/models.txt; status=$$?; cat $(MODEL_DIR)/check/models.txt; exit $$status

# two abutted copies timed with the models across the chain
ABUTMENT_CORNERS = SS FF
check-abutment: $(foreach corner,$(ABUTMENT_CORNERS),$(MODEL_DIR)/crfd_$(corner).lib)
	mkdir -p $(MODEL_DIR)/abutment
	$(PYTHON) scripts/model_check.py abutment \
	  $(foreach corner,$(ABUTMENT_CORNERS),--corner $(corner) $(MODEL_DIR)/crfd_$(corner).lib) \
	  --slew $(MODEL_CHECK_SLEW) --out $(MODEL_DIR)/abutment --threads $(VIEWS_THREADS) \
	  > $(MODEL_DIR)/abutment/abutment.txt; status=$$?; cat $(MODEL_DIR)/abutment/abutment.txt; exit $$status

include $(dir $(lastword $(MAKEFILE_LIST)))../tools/views.mk
