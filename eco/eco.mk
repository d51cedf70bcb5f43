ECO_SOURCE = build/eco1/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl model tb sim tests/cases
ECO_SOURCE_SUM = $(ECO_SOURCE).sha256

.PHONY: eco-source eco-source-copy eco2-source-copy revc-source-copy revd-source-copy
# the ECO levels of one checkout share the copy, so two that start together take turns; ECO 2's copy is made
# from ECO 1's, revision C's from ECO 2's, and the derivative's from revision C's
eco-source:
	@mkdir -p $(dir $(ECO_SOURCE))
	@flock $(ECO_SOURCE).lock $(MAKE) --no-print-directory eco-source-copy
	$(if $(METAL_ECO_LEVEL)$(REVC_LEVEL)$(REVD_LEVEL),@mkdir -p $(dir $(ECO2_SOURCE)) && flock $(ECO2_SOURCE).lock $(MAKE) --no-print-directory eco2-source-copy)
	$(if $(REVC_LEVEL)$(REVD_LEVEL),@mkdir -p $(dir $(REVC_SOURCE)) && flock $(REVC_SOURCE).lock $(MAKE) --no-print-directory revc-source-copy)
	$(if $(REVD_LEVEL),@mkdir -p $(dir $(REVD_SOURCE)) && flock $(REVD_SOURCE).lock $(MAKE) --no-print-directory revd-source-copy)

# made again when any input's content changes; a file whose content stays keeps its date, so that what is built
# from it stands
eco-source-copy:
	@sum=$$(find $(ECO_COPIED) $(ECO_PATCHES) -type f -not -name '*.pyc' | LC_ALL=C sort | xargs cat | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $(ECO_SOURCE_SUM) 2>/dev/null)" = "$$sum" ] && [ -d $(ECO_SOURCE) ]; then \
	  echo "$(ECO_SOURCE) is up to date"; exit 0; fi; \
	rm -rf $(ECO_SOURCE).new $(ECO_SOURCE_SUM); mkdir -p $(ECO_SOURCE).new/tests; \
	cp -r rtl model tb sim $(ECO_SOURCE).new/ && cp -r tests/cases $(ECO_SOURCE).new/tests/ || exit 1; \
	find $(ECO_SOURCE).new -name __pycache__ -prune -exec rm -rf {} +; \
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SOURCE).new < $$patch || exit 1; \
	done; \
	$(PYTHON) $(ECO_SOURCE).new/model/gen_vectors.py $(ECO_SOURCE).new/tests/cases || exit 1; \
	find $(ECO_SOURCE).new -name __pycache__ -prune -exec rm -rf {} +; \
	mkdir -p $(ECO_SOURCE) && rsync -rc --delete $(ECO_SOURCE).new/ $(ECO_SOURCE)/ && rm -rf $(ECO_SOURCE).new || exit 1; \
	echo $$sum > $(ECO_SOURCE_SUM)

# ECO 2's patch set, in a folder of its own so that the levels built from ECO 1's copy stay as released
ECO2_SOURCE = build/eco2/src
ECO2_PATCHES = $(sort $(wildcard eco/eco2/*.patch))
ECO2_SOURCE_SUM = $(ECO2_SOURCE).sha256
eco2-source-copy:
	@sum=$$(find $(ECO_SOURCE) $(ECO2_PATCHES) -type f -not -name '*.pyc' | LC_ALL=C sort | xargs cat | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $(ECO2_SOURCE_SUM) 2>/dev/null)" = "$$sum" ] && [ -d $(ECO2_SOURCE) ]; then \
	  echo "$(ECO2_SOURCE) is up to date"; exit 0; fi; \
	test -n "$(ECO2_PATCHES)" || { echo "no patch in eco/eco2"; exit 1; }; \
	rm -rf $(ECO2_SOURCE).new $(ECO2_SOURCE_SUM); mkdir -p $(ECO2_SOURCE).new; \
	cp -r $(ECO_SOURCE)/. $(ECO2_SOURCE).new/ || exit 1; \
	find $(ECO2_SOURCE).new -name __pycache__ -prune -exec rm -rf {} +; \
	for patch in $(ECO2_PATCHES); do \
	  echo "applying $$patch"; patch -p1 --forward --no-backup-if-mismatch -d $(ECO2_SOURCE).new < $$patch || exit 1; \
	done; \
	$(PYTHON) $(ECO2_SOURCE).new/model/gen_vectors.py $(ECO2_SOURCE).new/tests/cases || exit 1; \
	find $(ECO2_SOURCE).new -name __pycache__ -prune -exec rm -rf {} +; \
	mkdir -p $(ECO2_SOURCE) && rsync -rc --delete $(ECO2_SOURCE).new/ $(ECO2_SOURCE)/ && rm -rf $(ECO2_SOURCE).new || exit 1; \
	echo $$sum > $(ECO2_SOURCE_SUM)

# revision C's patch set, applied to a copy of ECO 2's, so that both ECO copies stay as released
REVC_SOURCE = build/revc/src
REVC_PATCHES = $(sort $(wildcard eco/revc/*.patch))
REVC_SOURCE_SUM = $(REVC_SOURCE).sha256
revc-source-copy:
	@sum=$$(find $(ECO2_SOURCE) $(REVC_PATCHES) -type f -not -name '*.pyc' | LC_ALL=C sort | xargs cat | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $(REVC_SOURCE_SUM) 2>/dev/null)" = "$$sum" ] && [ -d $(REVC_SOURCE) ]; then \
	  echo "$(REVC_SOURCE) is up to date"; exit 0; fi; \
	test -n "$(REVC_PATCHES)" || { echo "no patch in eco/revc"; exit 1; }; \
	rm -rf $(REVC_SOURCE).new $(REVC_SOURCE_SUM); mkdir -p $(REVC_SOURCE).new; \
	cp -r $(ECO2_SOURCE)/. $(REVC_SOURCE).new/ || exit 1; \
	find $(REVC_SOURCE).new -name __pycache__ -prune -exec rm -rf {} +; \
	for patch in $(REVC_PATCHES); do \
	  echo "applying $$patch"; patch -p1 --forward --no-backup-if-mismatch -d $(REVC_SOURCE).new < $$patch || exit 1; \
	done; \
	$(PYTHON) $(REVC_SOURCE).new/model/gen_vectors.py $(REVC_SOURCE).new/tests/cases || exit 1; \
	find $(REVC_SOURCE).new -name __pycache__ -prune -exec rm -rf {} +; \
	mkdir -p $(REVC_SOURCE) && rsync -rc --delete $(REVC_SOURCE).new/ $(REVC_SOURCE)/ && rm -rf $(REVC_SOURCE).new || exit 1; \
	echo $$sum > $(REVC_SOURCE_SUM)

# the derivative's patch set, which adds its own top module, applied to a copy of revision C's
REVD_SOURCE = build/revd/src
REVD_PATCHES = $(sort $(wildcard eco/revd/*.patch))
REVD_SOURCE_SUM = $(REVD_SOURCE).sha256
revd-source-copy:
	@sum=$$(find $(REVC_SOURCE) $(REVD_PATCHES) -type f -not -name '*.pyc' | LC_ALL=C sort | xargs cat | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $(REVD_SOURCE_SUM) 2>/dev/null)" = "$$sum" ] && [ -d $(REVD_SOURCE) ]; then \
	  echo "$(REVD_SOURCE) is up to date"; exit 0; fi; \
	test -n "$(REVD_PATCHES)" || { echo "no patch in eco/revd"; exit 1; }; \
	rm -rf $(REVD_SOURCE).new $(REVD_SOURCE_SUM); mkdir -p $(REVD_SOURCE).new; \
	cp -r $(REVC_SOURCE)/. $(REVD_SOURCE).new/ || exit 1; \
	find $(REVD_SOURCE).new -name __pycache__ -prune -exec rm -rf {} +; \
	for patch in $(REVD_PATCHES); do \
	  echo "applying $$patch"; patch -p1 --forward --no-backup-if-mismatch -d $(REVD_SOURCE).new < $$patch || exit 1; \
	done; \
	$(PYTHON) $(REVD_SOURCE).new/model/gen_vectors.py $(REVD_SOURCE).new/tests/cases || exit 1; \
	find $(REVD_SOURCE).new -name __pycache__ -prune -exec rm -rf {} +; \
	mkdir -p $(REVD_SOURCE) && rsync -rc --delete $(REVD_SOURCE).new/ $(REVD_SOURCE)/ && rm -rf $(REVD_SOURCE).new || exit 1; \
	echo $$sum > $(REVD_SOURCE_SUM)
