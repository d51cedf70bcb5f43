PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 6
# such as --record, or --release
SIGNOFF_ARGS ?=

include flow/flow.mk
include flow/views.mk
include tests/unit/unit.mk
include tools/checks.mk
include scripts/checks.mk

.PHONY: vectors model-test test bench ci signoff own-checks

# model and its vectors
vectors:
	$(PYTHON) model/gen_vectors.py

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# the bench's runs as sign-off runs them, with the model's and units' own tests
bench:
	$(SIGNOFF) run signoff/crfd.toml --only lock,design,bench --out build/signoff/bench

test: model-test unit bench

# every level from a clean checkout to GDS, then the sign-off command, the project's own scripts and the hand-off views
signoff: gds
	$(SIGNOFF) run signoff/crfd.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/crfd; status=$$?; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  $(MAKE) --no-print-directory views check-lef check-models check-abutment || status=1; exit $$status

# the layout picture of the README, from the final layout: make picture [PICTURE_SOURCE=folder] [PICTURE_PNG=file]
PICTURE_SOURCE = $(FLOW_RESULTS)
PICTURE_DEF = $(PICTURE_SOURCE)/6_final.def
PICTURE_PNG = $(CURDIR)/doc/crfd_layout.png
PICTURE_LOG = $(CURDIR)/build/picture.log
PICTURE_PYTHON = $(or $(PYTHON_EXE),$(PYTHON))
picture:
	mkdir -p $(dir $(PICTURE_PNG)) $(dir $(PICTURE_LOG))
	$(PICTURE_PYTHON) flow/picture.py --def $(PICTURE_DEF) --lef $(CHECK_LEFS) --out $(PICTURE_PNG) \
	  > $(PICTURE_LOG) 2>&1 || { tail $(PICTURE_LOG); exit 1; }
	cat $(PICTURE_LOG)
