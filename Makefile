PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 6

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
	$(SIGNOFF) run signoff/crfd.toml -j $(SIGNOFF_JOBS) --out build/signoff/crfd; status=$$?; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  $(MAKE) --no-print-directory views check-models check-abutment || status=1; exit $$status

# the layout picture of the README, from the final DEF
picture:
	PICTURE_DEF=$(FLOW_RESULTS)/6_final.def PICTURE_PNG=$(CURDIR)/doc/crfd_layout.png PICTURE_RESOLUTION=0.4 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > build/picture.log 2>&1 || { tail build/picture.log; exit 1; }
