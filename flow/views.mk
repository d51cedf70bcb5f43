VIEWS_DIR = $(LEVEL_BUILD)/views
VIEWS_SOURCE = $(FLOW_RESULTS)
VIEWS_CORNERS = SS TT FF
VIEWS_THREADS = 8
VIEWS_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
views_libs = $(sort $(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT SLVT,\
  $(VIEWS_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))) $(VIEWS_LIB_DIR)/fakeram_256x128.lib

# every view, Liberty cell and LEF macro carries the name of its grade's top, also at an ECO level, and a level
# with spare cells hands off their map too
VIEWS = $(addprefix $(VIEWS_DIR)/$(GRADE),.gds .lef .v .spef .sdc $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib)) \
  $(if $(SPARE_LEVEL),$(VIEWS_DIR)/$(GRADE)_spares.csv)

# revision stamp
# Four layouts are named crfd16, so the views of a revision name it wherever their format has a place for it, and
# the derivative's views carry its own name with the stamp. A level without a revision keeps its views byte for
# byte.
VIEWS_REVISION_crfd16b = B
VIEWS_REVISION_crfd16b_eco2 = B1
VIEWS_REVISION_crfd16c = C0
VIEWS_REVISION_crfd16d = D0
VIEWS_REVISION = $(VIEWS_REVISION_$(LEVEL))
VIEWS_STAMP = $(GRADE) revision $(VIEWS_REVISION)
VIEWS_PYTHON = $(or $(PYTHON_EXE),$(PYTHON))
VIEWS_STAMPER = $(if $(VIEWS_REVISION),scripts/views_revision.py)
views_stamp = $(if $(VIEWS_REVISION),$(VIEWS_PYTHON) scripts/views_revision.py stamp --kind $(1) --top $(GRADE) \
  --stamp '$(VIEWS_STAMP)' $(2) $(3)$(if $(filter mv,$(4)), && rm $(2)),$(4) $(2) $(3))

.PHONY: views check-models check-abutment check-views-revision

# hand-off views of the final layout
views: $(VIEWS)
	ls -l $(VIEWS)

$(VIEWS_DIR)/$(GRADE).gds: $(VIEWS_SOURCE)/6_final.gds $(VIEWS_STAMPER)
	mkdir -p $(dir $@)
	$(call views_stamp,gds,$<,$@,cp)

$(VIEWS_DIR)/$(GRADE).v: $(VIEWS_SOURCE)/6_final.v $(VIEWS_STAMPER)
	mkdir -p $(dir $@)
	$(call views_stamp,v,$<,$@,cp)

$(VIEWS_DIR)/$(GRADE).spef: $(VIEWS_SOURCE)/6_final.spef $(VIEWS_STAMPER)
	mkdir -p $(dir $@)
	$(call views_stamp,spef,$<,$@,cp)

# plain SDC for the integrator, with the budgets' reference measured on the final tree at each corner
$(VIEWS_DIR)/$(GRADE).sdc: constraints/crfd_handoff.sdc flow/views_sdc.tcl \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/arrival/$(GRADE)_$(corner).tcl) $(VIEWS_STAMPER)
	tclsh flow/views_sdc.tcl $< $(VIEWS_SOURCE)/6_final.odb $@.part $(filter $(VIEWS_DIR)/arrival/%,$^)
	$(call views_stamp,sdc,$@.part,$@,mv)

$(VIEWS_DIR)/arrival/$(GRADE)_%.tcl: $(VIEWS_SOURCE)/6_final.odb $(VIEWS_SOURCE)/6_final.spef constraints/crfd_handoff.sdc \
    flow/views_arrival.tcl
	mkdir -p $(dir $@)
	$(call views_session,flow/views_arrival.tcl,VIEWS_CORNER=$* VIEWS_LIBS="$(call views_libs,$*)" \
	  VIEWS_SPEF=$(VIEWS_SOURCE)/6_final.spef VIEWS_SDC=$(CURDIR)/constraints/crfd_handoff.sdc VIEWS_ARRIVAL=$@.part,\
	  $(VIEWS_DIR)/arrival/$(GRADE)_$*.log)
	mv $@.part $@

# the abstract blocks M1 to M7 whole, then each pin with its layer's spacing is cut out for access
$(VIEWS_DIR)/$(GRADE).lef: $(VIEWS_SOURCE)/6_final.odb flow/views_abstract.tcl scripts/lef_pin_access.py \
    $(VIEWS_STAMPER)
	mkdir -p $(dir $@)
	$(call views_session,flow/views_abstract.tcl,VIEWS_LEF=$@.whole,$(VIEWS_DIR)/$(GRADE)_lef.log)
	$(PYTHON) scripts/lef_pin_access.py --lef $@.whole --tech-lef $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef --out $@.part
	$(call views_stamp,lef,$@.part,$@,mv)

# one session a corner, since with several corners loaded every model takes the slow clock-to-output
$(VIEWS_DIR)/$(GRADE)_%.lib: $(VIEWS_SOURCE)/6_final.odb $(VIEWS_SOURCE)/6_final.spef constraints/crfd_views.sdc \
    flow/views_model.tcl $(VIEWS_STAMPER)
	mkdir -p $(dir $@)
	$(call views_session,flow/views_model.tcl,VIEWS_CORNER=$* VIEWS_LIBS="$(call views_libs,$*)" \
	  VIEWS_SPEF=$(VIEWS_SOURCE)/6_final.spef VIEWS_SDC=$(CURDIR)/constraints/crfd_views.sdc VIEWS_CELL=$(GRADE) \
	  VIEWS_LIB=$@.part,$(VIEWS_DIR)/$(GRADE)_$*.log)
	grep -q 'cell *( *"\?$(GRADE)"\? *)' $@.part
	$(call views_stamp,lib,$@.part,$@,mv)

$(VIEWS_DIR)/$(GRADE)_spares.csv: $(VIEWS_SOURCE)/6_final_spares.csv $(VIEWS_STAMPER)
	mkdir -p $(dir $@)
	$(call views_stamp,csv,$<,$@,cp)

# the stamp of every view against the level's revision
check-views-revision: $(VIEWS)
	test -n "$(VIEWS_REVISION)"
	$(VIEWS_PYTHON) scripts/views_revision.py check --stamp '$(VIEWS_STAMP)' --top $(GRADE) $(VIEWS) \
	  > $(VIEWS_DIR)/revision.txt; status=$$?; cat $(VIEWS_DIR)/revision.txt; exit $$status

# every port arc of the models against the extracted block: make check-models [MODEL_DIR=folder]
MODEL_DIR = $(VIEWS_DIR)
MODEL_CHECK_SLEW = 20
MODEL_CHECK_LOAD = 4
# modes: name, period in ps, the block's SDC and the ports held
MODEL_CHECK_MODES = --mode func 1000 constraints/crfd_views.sdc scan_en=0 \
  --mode shift 10000 constraints/crfd_views_shift.sdc
# the chip's drivers and loads, and the neighbour's port that each chain and scan output drives
MODEL_CHECK_CHIP = --drive BUFx4_ASAP7_75t_L clk 'score_*' --drive BUFx2_ASAP7_75t_L 'chain_*' rst_n 'scan_*' \
  --chip-load 10 score_tready --chip-load 4 'chain_*' 'scan_out*' \
  --link chain_out_data chain_in_data --link chain_out_valid chain_in_valid \
  --link chain_in_credit chain_out_credit --link scan_out scan_in --open 'chain_in_credit*'
check-models: $(foreach corner,$(VIEWS_CORNERS),$(MODEL_DIR)/$(GRADE)_$(corner).lib) $(VIEWS_DIR)/$(GRADE).v \
    $(VIEWS_DIR)/$(GRADE).spef
	mkdir -p $(MODEL_DIR)/check
	$(PYTHON) scripts/model_check.py ports --top $(GRADE) --netlist $(VIEWS_DIR)/$(GRADE).v \
	  --spef $(VIEWS_DIR)/$(GRADE).spef $(MODEL_CHECK_MODES) $(MODEL_CHECK_CHIP) \
	  $(foreach corner,$(VIEWS_CORNERS),\
	    --corner $(corner) $(MODEL_DIR)/$(GRADE)_$(corner).lib $(call views_libs,$(corner))) \
	  --slew $(MODEL_CHECK_SLEW) --load $(MODEL_CHECK_LOAD) --out $(MODEL_DIR)/check --threads $(VIEWS_THREADS) \
	  > $(MODEL_DIR)/check/models.txt; status=$$?; cat $(MODEL_DIR)/check/models.txt; exit $$status

# two abutted copies timed with the models across the chain
ABUTMENT_CORNERS = SS FF
check-abutment: $(foreach corner,$(ABUTMENT_CORNERS),$(MODEL_DIR)/$(GRADE)_$(corner).lib)
	mkdir -p $(MODEL_DIR)/abutment
	$(PYTHON) scripts/model_check.py abutment --top $(GRADE) \
	  $(foreach corner,$(ABUTMENT_CORNERS),--corner $(corner) $(MODEL_DIR)/$(GRADE)_$(corner).lib) \
	  --slew $(MODEL_CHECK_SLEW) --out $(MODEL_DIR)/abutment --threads $(VIEWS_THREADS) \
	  > $(MODEL_DIR)/abutment/abutment.txt; status=$$?; cat $(MODEL_DIR)/abutment/abutment.txt; exit $$status

include $(dir $(lastword $(MAKEFILE_LIST)))../tools/views.mk

# every view in a fresh timing session with the kit's files alone: the block, then its model and abstract in a
# one-cell top, at each corner
VIEWS_KIT_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)
.PHONY: check-views-load check-lef
views: check-views-load
check-views-load: $(VIEWS)
	mkdir -p $(VIEWS_DIR)/load
	$(PYTHON) scripts/views_load.py --name $(GRADE) --views $(VIEWS_DIR) --lef $(VIEWS_KIT_LEFS) \
	  $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) $(call views_libs,$(corner))) \
	  --out $(VIEWS_DIR)/load --threads $(VIEWS_THREADS) \
	  > $(VIEWS_DIR)/load/load.txt; status=$$?; cat $(VIEWS_DIR)/load/load.txt; exit $$status

# the abstract against the final DEF and the frozen die, whose width and height come from the level's outline
VIEWS_DIE = $(shell sed -n 's/^ *export *DIE_AREA *= *//p' flow/$(GRADE).mk | \
  awk 'NF == 4 {print $$3 - $$1, $$4 - $$2}')
check-lef: $(VIEWS_DIR)/$(GRADE).lef $(VIEWS_SOURCE)/6_final.def
	$(PYTHON) scripts/lef_check.py --macro $(GRADE) --lef $< --def $(VIEWS_SOURCE)/6_final.def --die $(VIEWS_DIE) \
	  --tech-lef $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
	  > $(VIEWS_DIR)/lef_check.txt; status=$$?; cat $(VIEWS_DIR)/lef_check.txt; exit $$status

# the abstract of an ECO level or a revision against the released one of the layout it starts from (its grade's,
# or revision B's at ECO 2 and revision C), by size and pins, which leave out the revision's property
# The released abstract, and the final layout that it is made from, are made only where they are missing, because
# a fresh checkout dates the view scripts after them and a remade reference would not be the one handed off.
BASE_FINAL = build/$(BASE_LEVEL)/flow/results/asap7/$(GRADE)/base/6_final.odb
.PHONY: check-lef-same
check-lef-same: $(VIEWS_DIR)/$(GRADE).lef
	test "$(LEVEL)" != "$(GRADE)"
	test -f build/$(BASE_LEVEL)/views/$(GRADE).lef || test -f $(BASE_FINAL) || \
	  $(MAKE) --no-print-directory LEVEL=$(BASE_LEVEL) gds
	test -f build/$(BASE_LEVEL)/views/$(GRADE).lef || $(MAKE) --no-print-directory LEVEL=$(BASE_LEVEL) \
	  VIEWS_REVISION=$(VIEWS_REVISION_$(BASE_LEVEL)) $(CURDIR)/build/$(BASE_LEVEL)/views/$(GRADE).lef
	$(PYTHON) scripts/lef_same.py --macro $(GRADE) --lef $< --reference build/$(BASE_LEVEL)/views/$(GRADE).lef \
	  > $(VIEWS_DIR)/lef_same.txt; status=$$?; cat $(VIEWS_DIR)/lef_same.txt; exit $$status

# the views of both grades read together, in one session a corner for the models and one for the netlists;
# at an ECO level, both grades' ECO views, at revision B, crfd_eco1's beside its own, and at the derivative, revision
# C's beside its own
JOINT_LEVELS_crfd16b = crfd_eco1 crfd16b
JOINT_LEVELS_crfd16b_eco2 = crfd_eco1 crfd16b_eco2
JOINT_LEVELS_crfd16c = crfd_eco1 crfd16c
JOINT_LEVELS_crfd16d = crfd16c crfd16d
JOINT_LEVELS = $(or $(JOINT_LEVELS_$(LEVEL)),$(if $(ECO_LEVEL),$(ECO_LEVELS),$(GRADES)))
JOINT_CORNERS = SS FF
JOINT_DIR = $(LEVEL_BUILD)/views-joint
joint_grade = $(or $(GRADE_$(1)),$(1:_eco1=))
joint_views = $(addprefix $(CURDIR)/build/$(1)/views/$(call joint_grade,$(1)),.lef .v .spef .sdc \
  $(foreach corner,$(JOINT_CORNERS),_$(corner).lib))
# A level whose final layout is missing is built first, as in a clone that signs off one level alone; one that
# stands is not remade, since another level's run may be reading it.
.PHONY: check-views-joint joint-layout
joint-layout:
	test -f $(VIEWS_SOURCE)/6_final.odb || $(MAKE) --no-print-directory gds
check-views-joint:
	$(foreach level,$(JOINT_LEVELS),$(MAKE) --no-print-directory LEVEL=$(level) joint-layout && \
	  $(MAKE) --no-print-directory LEVEL=$(level) \
	  VIEWS_REVISION=$(VIEWS_REVISION_$(level)) $(call joint_views,$(level)) &&) true
	mkdir -p $(JOINT_DIR)
	$(PYTHON) scripts/views_joint.py \
	  $(foreach level,$(JOINT_LEVELS),--grade $(call joint_grade,$(level)) $(CURDIR)/build/$(level)/views) \
	  --lef $(VIEWS_KIT_LEFS) $(foreach corner,$(JOINT_CORNERS),--corner $(corner) $(call views_libs,$(corner))) \
	  --out $(JOINT_DIR) --threads $(VIEWS_THREADS) \
	  > $(JOINT_DIR)/joint.txt; status=$$?; cat $(JOINT_DIR)/joint.txt; exit $$status
