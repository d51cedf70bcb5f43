PYTHON ?= python3
SIGNOFF ?= signoff

# the level to build: crfd (8 lanes, release 1.0), crfd16 (16 lanes), either grade with ECO 1 (crfd_eco1,
# crfd16_eco1), revision B of crfd16 (crfd16b, the function of crfd16_eco1 laid out anew with spare cells), or
# ECO 2 on revision B in metal alone (crfd16b_eco2), and revision C (crfd16c, the function of crfd16b_eco2 laid
# out anew with its posterior gated), and the derivative crfd16d (revision C's function in a smaller outline, a
# macro of its own name); each builds in build/LEVEL
GRADES = crfd crfd16
ECO_LEVELS = $(addsuffix _eco1,$(GRADES))
REVISIONS = crfd16b crfd16c
METAL_ECO_LEVELS = crfd16b_eco2
DERIVATIVES = crfd16d
LEVELS = $(GRADES) $(ECO_LEVELS) $(REVISIONS) $(METAL_ECO_LEVELS) $(DERIVATIVES)
LEVEL ?= crfd
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is $(LEVEL), not one of $(LEVELS))
endif
# the grade names the top module and every view; an ECO level starts from its grade's released layout
GRADE_crfd16b = crfd16
GRADE_crfd16b_eco2 = crfd16
GRADE_crfd16c = crfd16
GRADE = $(or $(GRADE_$(LEVEL)),$(LEVEL:_eco1=))
ECO_LEVEL = $(filter $(ECO_LEVELS) $(METAL_ECO_LEVELS),$(LEVEL))
METAL_ECO_LEVEL = $(filter $(METAL_ECO_LEVELS),$(LEVEL))
# a level built from revision C's copy of the sources, and one built from the derivative's copy
REVC_LEVEL = $(filter crfd16c,$(LEVEL))
REVD_LEVEL = $(filter $(DERIVATIVES),$(LEVEL))
# the released layout that an ECO starts from, or whose abstract a revision keeps
BASE_crfd16b_eco2 = crfd16b
BASE_crfd16c = crfd16b
BASE_LEVEL = $(or $(BASE_$(LEVEL)),$(GRADE))
BASE_RESULTS = $(CURDIR)/build/$(BASE_LEVEL)/flow/results/asap7/$(GRADE)/base
# levels built from a patched copy of the sources
PATCHED_LEVEL = $(filter $(ECO_LEVELS) $(REVISIONS) $(METAL_ECO_LEVELS) $(DERIVATIVES),$(LEVEL))
LEVEL_BUILD = $(CURDIR)/build/$(LEVEL)
DESIGN_JSON = designs/$(LEVEL).json
SIGNOFF_CONFIG = signoff/$(LEVEL).toml
SIGNOFF_OUT = build/signoff/$(LEVEL)
# synthesis parameters of each level's top
PARAMETERS_crfd = LANES=8
PARAMETERS_crfd16 =
PARAMETERS_crfd16d =
LEVEL_PARAMETERS = $(PARAMETERS_$(GRADE))
RTL_FILES := $(sort $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'))
# the design description's defines, as NAME=VALUE
RTL_DEFINES := $(shell $(PYTHON) -c 'import json; print(" ".join(f"{k}={v}" for k, v in (json.load(open("$(DESIGN_JSON)")).get("defines") or {}).items()))')
SIGNOFF_JOBS ?= 6
rparen := )
# such as --record, or --release
SIGNOFF_ARGS ?=

include eco/eco.mk
include flow/flow.mk
include flow/views.mk
include tests/unit/unit.mk
include tools/checks.mk
include scripts/checks.mk

.PHONY: vectors model-test test bench ci signoff signoff-all own-checks

# Make runs every recipe line that names $(MAKE) even in a dry run, and these recipes start flows and sign-off
# runs, so in a dry run their shell is echo: each such line, and those of the targets they depend on, is printed
# and not run.
ifneq ($(findstring n,$(firstword -$(MAKEFLAGS))),)
signoff signoff-all gds: SHELL = /bin/echo
signoff signoff-all gds: .SHELLFLAGS = dry run:
endif

# model and its vectors
vectors:
	$(PYTHON) model/gen_vectors.py

# the model's tests, at a patched level those of the patched model
MODEL_FILE := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["model"])')
model-test: $(if $(PATCHED_LEVEL),eco-source)
	$(PYTHON) -m pytest -q -p no:cacheprovider $(dir $(MODEL_FILE))test_model.py

# the bench's runs as sign-off runs them, with the model's and units' own tests
bench: $(if $(PATCHED_LEVEL),eco-source)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)-bench

test: model-test unit bench

# every level from a clean checkout to GDS, then the sign-off command, the project's own scripts and the hand-off views
signoff: gds $(if $(filter $(REVISIONS),$(LEVEL)),grade-layout)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT); status=$$?; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  $(MAKE) --no-print-directory views check-lef check-models check-abutment \
	  $(if $(filter-out $(GRADE),$(LEVEL)),check-lef-same) $(if $(VIEWS_REVISION),check-views-revision) \
	  $(if $(JOINT_LEVELS_$(LEVEL)),check-views-joint) || status=1; \
	  $(if $(SPARE_LEVEL),$(MAKE) --no-print-directory power-breakdown || status=1;) \
	  $(if $(METAL_ECO_LEVEL),$(MAKE) --no-print-directory masks eco2-paths || status=1;) exit $$status

# a revision's sign-off holds its outline and pins to its grade's final layout, which is built where it is
# missing; one that stands is not remade, since another level's run may be reading it
.PHONY: grade-layout
grade-layout:
	test -f build/$(GRADE)/flow/results/asap7/$(GRADE)/base/6_final.def || $(MAKE) --no-print-directory LEVEL=$(GRADE) gds

# every level in two streams of sign-off runs side by side, since two runs use most of the machine's memory, then
# the views of both grades read together, released and with ECO 1 (the later levels' own runs read their views
# beside those of crfd_eco1 or revision C). A level waits for the levels whose layout or views it reads, and no two
# runs build one layout: ECO 1 builds its grade's, revision B and C read crfd_eco1's views, revision C revision B's
# abstract, ECO 2 revision B's layout, and the derivative revision C's views. Each run's exit status goes to
# build/signoff-all/.
SIGNOFF_STREAM_16 = crfd16 crfd16b crfd16c crfd16d
SIGNOFF_STREAM_ECO = crfd_eco1 crfd crfd16_eco1 crfd16b_eco2
SIGNOFF_AFTER_crfd = crfd_eco1
SIGNOFF_AFTER_crfd16_eco1 = crfd16
SIGNOFF_AFTER_crfd16b = crfd16 crfd_eco1
SIGNOFF_AFTER_crfd16c = crfd16b crfd_eco1
SIGNOFF_AFTER_crfd16b_eco2 = crfd16b crfd_eco1
SIGNOFF_AFTER_crfd16d = crfd16c
SIGNOFF_ALL = build/signoff-all
signoff-all:
	rm -rf $(SIGNOFF_ALL)
	mkdir -p $(SIGNOFF_ALL)
	@run() { \
	  for level in $$*; do \
	    for before in $$(case $$level in $(foreach level,$(LEVELS),$(level)$(rparen) echo $(SIGNOFF_AFTER_$(level));;) esac); do \
	      until [ -f $(SIGNOFF_ALL)/$$before.status ]; do sleep 30; done; \
	    done; \
	    start=$$(date +%s); echo "$$level starts $$(date -u +%H:%M)"; \
	    $(MAKE) --no-print-directory LEVEL=$$level signoff > $(SIGNOFF_ALL)/$$level.log 2>&1; \
	    echo $$? > $(SIGNOFF_ALL)/$$level.status; \
	    echo "$$level ends with exit $$(cat $(SIGNOFF_ALL)/$$level.status) after $$(($$(date +%s) - start)) s"; \
	  done; \
	}; \
	run $(SIGNOFF_STREAM_16) & run $(SIGNOFF_STREAM_ECO) & wait
	@status=0; \
	for level in crfd crfd_eco1; do \
	  $(MAKE) --no-print-directory LEVEL=$$level check-views-joint > $(SIGNOFF_ALL)/joint-$$level.log 2>&1; \
	  echo $$? > $(SIGNOFF_ALL)/joint-$$level.status; \
	done; \
	for level in $(LEVELS); do \
	  result=$$(cat $(SIGNOFF_ALL)/$$level.status 2>/dev/null || echo none); \
	  echo "$$level: exit $$result, $$(grep -h -o 'SIGNOFF [A-Z]*' $(SIGNOFF_ALL)/$$level.log | tail -1)"; \
	  [ "$$result" = 0 ] || status=1; \
	done; \
	for level in crfd crfd_eco1; do \
	  result=$$(cat $(SIGNOFF_ALL)/joint-$$level.status); echo "joint views at $$level: exit $$result"; \
	  [ "$$result" = 0 ] || status=1; \
	done; \
	exit $$status

# a picture of the level's final layout in its build folder: make picture [PICTURE_SOURCE=folder] [PICTURE_PNG=file]
PICTURE_SOURCE = $(FLOW_RESULTS)
PICTURE_DEF = $(PICTURE_SOURCE)/6_final.def
PICTURE_PNG = $(LEVEL_BUILD)/picture/$(LEVEL)_layout.png
PICTURE_WIDTH = 1500
PICTURE_LOG = $(LEVEL_BUILD)/picture.log
PICTURE_PYTHON = $(or $(PYTHON_EXE),$(PYTHON))
.PHONY: picture readme-picture
picture:
	mkdir -p $(dir $(PICTURE_PNG)) $(dir $(PICTURE_LOG))
	$(PICTURE_PYTHON) flow/picture.py --def $(PICTURE_DEF) --lef $(CHECK_LEFS) --out $(PICTURE_PNG) --width $(PICTURE_WIDTH) \
	  $(if $(SPARE_LEVEL),--spares $(PICTURE_SOURCE)/6_final_spares.csv) \
	  > $(PICTURE_LOG) 2>&1 || { tail $(PICTURE_LOG); exit 1; }
	cat $(PICTURE_LOG)

# the README's picture, the final layout of the newest base revision at 800 pixels
README_LEVEL = crfd16c
readme-picture:
	$(MAKE) --no-print-directory LEVEL=$(README_LEVEL) picture PICTURE_PNG=$(CURDIR)/doc/$(README_LEVEL)_layout.png PICTURE_WIDTH=800
